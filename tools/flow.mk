# SYNTHESIS AND LAYOUT
# Synthesis is gatesyn and place and route is laypnr, which takes OpenROAD's commands.
# Every stage reads and writes plain files: Verilog, .odb and DEF.
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -exit -no_splash

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
# LVT comes first, since the first library sets the units and is preferred. The SRAM's view
# comes last.
SYNTH_LIBS := $(call LIB_FILES,LVT) $(call LIB_FILES,SLVT) $(call LIB_FILES,RVT) $(LIB_DIR)/fakeregfile_64x64.lib

# synth LEVEL RTL SDC [BLACKBOX]
define synth
@mkdir -p $(@D)
@echo "synthesis of $(1)"
@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE="$(call setting,$(1),dont_use)" THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
endef

# pnr LEVEL SCRIPT LOG [CORNER]
PNR_HOOKS := tools/hooks.tcl
define pnr
@echo "$(1): $(3)"
@LEVEL=$(1) CORNER=$(4) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
  $(PNR) -log build/$(1)/$(3).log $(2) > /dev/null 2>&1 \
  || { grep -m 20 'ERROR\|Error' build/$(1)/$(3).log; exit 1; }
endef

# extract LEVEL STAGE
# OpenROAD's extractor reads the stage's DEF as sign-off does (flow/extract.tcl).
EXTRACT := openroad -threads $(THREADS) -exit -no_splash
define extract
@echo "$(1): $(2) parasitics"
@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=build/$(1)/$(2).def EXTRACT_SPEF=build/$(1)/$(2).spef \
  $(EXTRACT) -log build/$(1)/$(2)_spef.log flow/extract.tcl > /dev/null 2>&1 \
  || { grep -m 20 'ERROR\|Error' build/$(1)/$(2)_spef.log; exit 1; }
endef

# TILE
build/$(TILE)/synth.v: build/$(TILE)/synth.key
	$(call synth,$(TILE),$(TILE_RTL),constraints/$(TILE).func.sdc)

build/$(TILE)/floorplan.odb: build/$(TILE)/floorplan.key
	$(call pnr,$(TILE),flow/floorplan_tile.tcl,floorplan)

build/$(TILE)/scan.odb: build/$(TILE)/scan.key
	$(call pnr,$(TILE),flow/scan_swap.tcl,scan)

build/$(TILE)/place.odb: build/$(TILE)/place.key
	$(call pnr,$(TILE),flow/place.tcl,place)

build/$(TILE)/cts.odb: build/$(TILE)/cts.key
	$(call pnr,$(TILE),flow/cts.tcl,cts)

build/$(TILE)/grt.odb: build/$(TILE)/grt.key
	$(call pnr,$(TILE),flow/grt.tcl,grt)

build/$(TILE)/route.odb: build/$(TILE)/route.key
	$(call pnr,$(TILE),flow/route.tcl,route)

build/$(TILE)/recover.odb: build/$(TILE)/recover.key
	$(call pnr,$(TILE),flow/recover.tcl,recover)

build/$(TILE)/final.odb: build/$(TILE)/final.key
	$(call pnr,$(TILE),flow/final.tcl,final)

build/$(TILE)/route.spef: build/$(TILE)/route_spef.key
	$(call extract,$(TILE),route)

build/$(TILE)/final.spef: build/$(TILE)/final_spef.key
	$(call extract,$(TILE),final)

build/$(TILE)/final_report.txt: build/$(TILE)/final_report.key
	$(call pnr,$(TILE),flow/final_report.tcl,final_report)
	@cp build/$(TILE)/reports/final_summary.txt $@

build/$(TILE)/congestion.rpt: build/$(TILE)/congestion.key
	$(call pnr,$(TILE),flow/congestion.tcl,congestion)
	@python3 flow/strip_usage.py --level $(TILE) --guide build/$(TILE)/route.guide \
	  --overflow build/$(TILE)/congestion_overflow.rpt --out $@

# One session a corner, so that each view has its own corner's delays. The typical view
# serves the top's typical corner, without which the tile counts as typical-only there.
$(TILE_VIEWS) &: build/$(TILE)/views.key
	$(call pnr,$(TILE),flow/views.tcl,views_ss,SS)
	$(call pnr,$(TILE),flow/views.tcl,views_tt,TT)
	$(call pnr,$(TILE),flow/views.tcl,views_ff,FF)

# TOP
build/$(TOP)/synth.v: build/$(TOP)/synth.key
	$(call synth,$(TOP),$(TOP_RTL),constraints/$(TOP).func.sdc,$(TILE))

build/$(TOP)/floorplan.odb: build/$(TOP)/floorplan.key
	$(call pnr,$(TOP),flow/floorplan_top.tcl,floorplan)

build/$(TOP)/scan.odb: build/$(TOP)/scan.key
	$(call pnr,$(TOP),flow/scan_swap.tcl,scan)

build/$(TOP)/place.odb: build/$(TOP)/place.key
	$(call pnr,$(TOP),flow/place.tcl,place)

build/$(TOP)/cts.odb: build/$(TOP)/cts.key
	$(call pnr,$(TOP),flow/cts.tcl,cts)

build/$(TOP)/grt.odb: build/$(TOP)/grt.key
	$(call pnr,$(TOP),flow/grt.tcl,grt)

build/$(TOP)/route.odb: build/$(TOP)/route.key
	$(call pnr,$(TOP),flow/route.tcl,route)

build/$(TOP)/recover.odb: build/$(TOP)/recover.key
	$(call pnr,$(TOP),flow/recover.tcl,recover)

build/$(TOP)/final.odb: build/$(TOP)/final.key
	$(call pnr,$(TOP),flow/final.tcl,final)

build/$(TOP)/route.spef: build/$(TOP)/route_spef.key
	$(call extract,$(TOP),route)

build/$(TOP)/final.spef: build/$(TOP)/final_spef.key
	$(call extract,$(TOP),final)

build/$(TOP)/final_report.txt: build/$(TOP)/final_report.key
	$(call pnr,$(TOP),flow/final_report.tcl,final_report)
	@cp build/$(TOP)/reports/final_summary.txt $@

$(TOP_VIEWS) &: build/$(TOP)/views.key
	$(call pnr,$(TOP),flow/views.tcl,views_ss,SS)
	$(call pnr,$(TOP),flow/views.tcl,views_tt,TT)
	$(call pnr,$(TOP),flow/views.tcl,views_ff,FF)

build/$(TOP)/congestion.rpt: build/$(TOP)/congestion.key
	$(call pnr,$(TOP),flow/congestion.tcl,congestion)
	@python3 flow/strip_usage.py --level $(TOP) --guide build/$(TOP)/route.guide \
	  --overflow build/$(TOP)/congestion_overflow.rpt --out $@
