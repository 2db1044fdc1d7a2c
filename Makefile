FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
export PLATFORM_DIR

TILE := dtf_tile
TOP := rainy_dtf
TILE_RTL := $(shell python3 flow/rtl_files.py $(TILE) 2>/dev/null)
TOP_RTL := $(shell python3 flow/rtl_files.py $(TOP) --stop $(TILE) 2>/dev/null)
TILE_VIEWS := build/$(TILE)/$(TILE).lef build/$(TILE)/$(TILE)_ss.lib build/$(TILE)/$(TILE)_tt.lib \
              build/$(TILE)/$(TILE)_ff.lib build/$(TILE)/$(TILE)_ss_clock.txt build/$(TILE)/$(TILE)_tt_clock.txt \
              build/$(TILE)/$(TILE)_ff_clock.txt
TOP_VIEWS := build/$(TOP)/$(TOP).lef build/$(TOP)/$(TOP)_ss.lib build/$(TOP)/$(TOP)_tt.lib \
             build/$(TOP)/$(TOP)_ff.lib build/$(TOP)/$(TOP)_ss_clock.txt build/$(TOP)/$(TOP)_tt_clock.txt \
             build/$(TOP)/$(TOP)_ff_clock.txt
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_LAYOUTS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STAMP := python3 flow/stamp.py

# A value of a level's settings file, such as its dont_use list
setting = $(shell sed -n 's/^set $(2) {\{0,1\}\([^}]*\)}\{0,1\}$$/\1/p' flow/$(1)_settings.tcl)

.DELETE_ON_ERROR:

.PHONY: all views signoff tile top synth-tile floorplan-tile scan-tile place-tile cts-tile grt-tile route-tile recover-tile final-tile \
        gds-tile views-tile congestion-tile synth-top floorplan-top scan-top place-top cts-top grt-top \
        route-top recover-top final-top gds-top views-top congestion-top outline-tile outline-top pins check-floorplan \
        check-chains early-tile early-top pictures routed-pictures strip-picture test clean-flow FORCE

all: tile top

tile: gds-tile views-tile final-tile
top: gds-top views-top final-top

synth-tile: build/$(TILE)/synth.v
floorplan-tile: build/$(TILE)/floorplan.odb
scan-tile: build/$(TILE)/scan.odb
place-tile: build/$(TILE)/place.odb
cts-tile: build/$(TILE)/cts.odb
grt-tile: build/$(TILE)/grt.odb
route-tile: build/$(TILE)/route.odb
recover-tile: build/$(TILE)/recover.odb
final-tile: build/$(TILE)/final_report.txt
gds-tile: build/$(TILE)/final.gds
views-tile: $(TILE_VIEWS)
congestion-tile: build/$(TILE)/congestion.rpt

synth-top: build/$(TOP)/synth.v
floorplan-top: build/$(TOP)/floorplan.odb
scan-top: build/$(TOP)/scan.odb
place-top: build/$(TOP)/place.odb
cts-top: build/$(TOP)/cts.odb
grt-top: build/$(TOP)/grt.odb
route-top: build/$(TOP)/route.odb
recover-top: build/$(TOP)/recover.odb
final-top: build/$(TOP)/final_report.txt
gds-top: build/$(TOP)/final.gds
views-top: $(TOP_VIEWS)
congestion-top: build/$(TOP)/congestion.rpt

# STAGE KEYS
# A stage runs again when the content of what it reads changes, not its date: each key is a
# hash of the stage's inputs, rewritten only when that hash moves.
FLOW_COMMON := flow/setup.tcl flow/constraints.tcl flow/register_arrival.tcl flow/stamp.py tools/flow.mk tools/hooks.tcl
TILE_SDC := constraints/$(TILE).func.sdc constraints/$(TILE).ports.sdc
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).ports.sdc
REPORTS := flow/report_stage.tcl flow/report_clock.tcl

build/$(TILE)/synth.key: FORCE
	@test -n "$(TILE_RTL)" || { python3 flow/rtl_files.py $(TILE); exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(TILE_SDC) $(TILE_RTL) "DONT_USE=$(call setting,$(TILE),dont_use)" THREADS=$(THREADS)
build/$(TILE)/floorplan.key: build/$(TILE)/synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan_tile.tcl flow/pdn_tile.tcl flow/$(TILE)_settings.tcl \
	  flow/$(TILE)_outline.tcl flow/$(TILE).pins $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/scan.key: build/$(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/place.key: build/$(TILE)/scan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_place.tcl flow/$(TILE)_settings.tcl \
	  $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/cts.key: build/$(TILE)/place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(REPORTS) flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/grt.key: build/$(TILE)/cts.odb FORCE
	@$(STAMP) $@ $< flow/grt.tcl $(REPORTS) flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/route.key: build/$(TILE)/grt.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/route_spef.key: build/$(TILE)/route.odb FORCE
	@$(STAMP) $@ build/$(TILE)/route.def flow/extract.tcl flow/$(TILE)_settings.tcl
build/$(TILE)/recover.key: build/$(TILE)/route.odb build/$(TILE)/route.spef FORCE
	@$(STAMP) $@ $< build/$(TILE)/route.spef flow/recover.tcl $(REPORTS) flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/final.key: build/$(TILE)/recover.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/final_spef.key: build/$(TILE)/final.odb FORCE
	@$(STAMP) $@ build/$(TILE)/final.def flow/extract.tcl flow/$(TILE)_settings.tcl
build/$(TILE)/final_report.key: build/$(TILE)/final.odb build/$(TILE)/final.spef FORCE
	@$(STAMP) $@ $< build/$(TILE)/final.spef flow/final_report.tcl $(REPORTS) flow/$(TILE)_settings.tcl $(TILE_SDC) $(FLOW_COMMON) \
	  $(wildcard signoff/pending)
build/$(TILE)/gds.key: build/$(TILE)/final.def FORCE
	@$(STAMP) $@ $< flow/gds.py $(CELL_LAYOUTS) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS)
build/$(TILE)/views.key: build/$(TILE)/final.odb build/$(TILE)/final.spef FORCE
	@$(STAMP) $@ build/$(TILE)/final.odb build/$(TILE)/final.spef flow/views.tcl flow/register_arrival.tcl $(TILE_SDC) $(FLOW_COMMON)
build/$(TILE)/congestion.key: build/$(TILE)/place.odb FORCE
	@$(STAMP) $@ $< flow/congestion.tcl flow/strip_usage.py flow/$(TILE)_settings.tcl $(FLOW_COMMON)

build/$(TOP)/synth.key: FORCE
	@test -n "$(TOP_RTL)" || { python3 flow/rtl_files.py $(TOP) --stop $(TILE); exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(TOP_SDC) $(TOP_RTL) "DONT_USE=$(call setting,$(TOP),dont_use)" THREADS=$(THREADS)
build/$(TOP)/floorplan.key: build/$(TOP)/synth.v $(TILE_VIEWS) FORCE
	@$(STAMP) $@ build/$(TOP)/synth.v $(TILE_VIEWS) flow/floorplan_top.tcl flow/pdn_top.tcl \
	  flow/$(TOP)_settings.tcl flow/$(TILE)_outline.tcl flow/$(TOP)_outline.tcl flow/$(TOP).pins \
	  $(TOP_SDC) $(FLOW_COMMON)
# The tile's views are read by every stage of the top, so they are part of each key.
build/$(TOP)/scan.key: build/$(TOP)/floorplan.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/scan_swap.tcl flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/place.key: build/$(TOP)/scan.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_place.tcl flow/$(TOP)_settings.tcl \
	  $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/congestion.key: build/$(TOP)/place.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/congestion.tcl flow/strip_usage.py flow/$(TOP)_settings.tcl flow/$(TOP)_outline.tcl $(FLOW_COMMON)
build/$(TOP)/cts.key: build/$(TOP)/place.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/cts.tcl flow/clock_groups.tcl $(REPORTS) flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/grt.key: build/$(TOP)/cts.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/grt.tcl $(REPORTS) flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/route.key: build/$(TOP)/grt.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/route.tcl flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/route_spef.key: build/$(TOP)/route.odb build/$(TILE)/$(TILE).lef FORCE
	@$(STAMP) $@ build/$(TOP)/route.def build/$(TILE)/$(TILE).lef flow/extract.tcl flow/$(TOP)_settings.tcl
build/$(TOP)/recover.key: build/$(TOP)/route.odb build/$(TOP)/route.spef $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< build/$(TOP)/route.spef $(TILE_VIEWS) flow/recover.tcl $(REPORTS) flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/final.key: build/$(TOP)/recover.odb $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS) flow/final.tcl flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON)
build/$(TOP)/final_spef.key: build/$(TOP)/final.odb build/$(TILE)/$(TILE).lef FORCE
	@$(STAMP) $@ build/$(TOP)/final.def build/$(TILE)/$(TILE).lef flow/extract.tcl flow/$(TOP)_settings.tcl
build/$(TOP)/final_report.key: build/$(TOP)/final.odb build/$(TOP)/final.spef $(TILE_VIEWS) FORCE
	@$(STAMP) $@ $< build/$(TOP)/final.spef $(TILE_VIEWS) flow/final_report.tcl $(REPORTS) flow/$(TOP)_settings.tcl $(TOP_SDC) $(FLOW_COMMON) \
	  $(wildcard signoff/pending)
# The top's GDS takes the tile's whole, so the tile's layout is part of its key.
build/$(TOP)/gds.key: build/$(TOP)/final.def build/$(TILE)/final.gds build/$(TILE)/$(TILE).lef FORCE
	@$(STAMP) $@ build/$(TOP)/final.def build/$(TILE)/final.gds build/$(TILE)/$(TILE).lef flow/gds.py \
	  $(CELL_LAYOUTS) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS)
build/$(TOP)/views.key: build/$(TOP)/final.odb build/$(TOP)/final.spef $(TILE_VIEWS) FORCE
	@$(STAMP) $@ build/$(TOP)/final.odb build/$(TOP)/final.spef $(TILE_VIEWS) flow/views.tcl flow/register_arrival.tcl $(TOP_SDC) $(FLOW_COMMON)

# OUTLINE AND PINS
# The tile's outline is derived once from its first synthesis and then kept, and the die
# follows from it and the top's synthesis. Both files and the pin orders are committed.
outline-tile: build/$(TILE)/synth.v
	python3 flow/outline.py --level $(TILE) --netlist $< --lef $(CELL_LEFS)
outline-top: build/$(TOP)/synth.v build/$(TILE)/$(TILE).lef
	python3 flow/outline.py --level $(TOP) --netlist $< --lef $(CELL_LEFS) build/$(TILE)/$(TILE).lef
pins: build/$(TILE)/synth.v build/$(TOP)/synth.v
	python3 flow/pin_order.py --level $(TILE) --netlist build/$(TILE)/synth.v --out flow/$(TILE).pins
	python3 flow/pin_order.py --level $(TOP) --netlist build/$(TOP)/synth.v --out flow/$(TOP).pins

# DOCUMENT TABLES
# Both tables read the layouts and views already in build/ and never start the flow, so they
# are run after the views are built.
.PHONY: pin-table port-table

pin-table:
	python3 scripts/pin_table.py --out doc/pin_order.rst

port-table:
	python3 scripts/port_timing_table.py --out doc/port_timing.rst

# CHECKS
check-floorplan: build/$(TILE)/place.def build/$(TOP)/place.def
	python3 scripts/check_floorplan.py --level $(TILE) --def build/$(TILE)/place.def
	python3 scripts/check_floorplan.py --level $(TOP) --def build/$(TOP)/place.def

build/%/place.def: build/%/place.odb ;
build/%/final.def build/%/final.v build/%/final.sdc: build/%/final.odb ;
build/%/route.def: build/%/route.odb ;

# GDS
# KLayout streams the routed DEF with the kit's layer map and takes every cell's layout from
# the GDS files by name. The SRAM is a black box with no layout of its own.
define gds
@echo "$(1): gds"
@python3 flow/gds.py --def build/$(1)/final.def --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(3) \
  --gds $(CELL_LAYOUTS) $(2) --allow-empty 'fakeregfile_.*' --out $@ > build/$(1)/gds.log 2>&1 \
  || { tail -n 5 build/$(1)/gds.log; exit 1; }
endef

build/$(TILE)/final.gds: build/$(TILE)/gds.key
	$(call gds,$(TILE))
build/$(TOP)/final.gds: build/$(TOP)/gds.key
	$(call gds,$(TOP),build/$(TILE)/final.gds,build/$(TILE)/$(TILE).lef)

# SCAN CHAINS AFTER THE TREE
check-chains: build/$(TILE)/final.def build/$(TOP)/final.def
	python3 scripts/check_scan.py --level $(TILE) --def build/$(TILE)/final.def
	python3 scripts/check_scan.py --level $(TOP) --def build/$(TOP)/final.def

# The sign-off command's early run holds each level's constraints and taps to the
# specification on the placed DEF. Each run gets a folder of its own, which it empties.
early-tile: build/$(TILE)/place.def
	signoff run signoff/$(TILE).toml --early $< --out build/$(TILE)/signoff-early
early-top: build/$(TOP)/place.def
	signoff run signoff/$(TOP).toml --early $< --out build/$(TOP)/signoff-early

# PICTURES
PICTURE_RESOLUTION_$(TILE) := 0.15
PICTURE_RESOLUTION_$(TOP) := 0.5
pictures: build/$(TILE)/place.png build/$(TOP)/place.png

build/%/place.png: build/%/place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$* PICTURE_DEF=build/$*/place.def PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) openroad -threads 4 -exit -no_splash flow/picture.tcl > build/$*/picture.log 2>&1

# The routed pictures are kept with the run records, so they are drawn small.
ROUTED_RESOLUTION_$(TILE) := 0.3
ROUTED_RESOLUTION_$(TOP) := 0.6
routed-pictures: runs/$(TILE)_routed.png runs/$(TOP)_routed.png

# The strip's picture colours the top's cells by unit.
strip-picture: runs/$(TOP)_strip.png

runs/$(TOP)_strip.png: build/$(TOP)/final.def build/$(TOP)/final.v
	$(PYTHON_EXE) flow/strip_picture.py --def build/$(TOP)/final.def --netlist build/$(TOP)/final.v --top $(TOP) \
	  --lef $(CELL_LEFS) build/$(TILE)/$(TILE).lef --strip-height $$(sed -n 's/^set strip_height //p' flow/$(TOP)_outline.tcl) \
	  --out $@

runs/%_routed.png: build/%/final.def
	QT_QPA_PLATFORM=offscreen LEVEL=$* PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(ROUTED_RESOLUTION_$*) openroad -threads 4 -exit -no_splash flow/picture.tcl > build/$*/routed_picture.log 2>&1

test:
	bash scripts/run_tests.sh

# HAND-OFF AND SIGN-OFF
# A whole sign-off run empties its own folder, so the two levels run one after the other,
# the tile first because the top's run needs the tile's verdict.
views: views-tile views-top mode-sdcs handoff-views

# Each mode's constraints, written back from the routed level with the budgets' reference
# resolved, one session a mode and corner as sign-off times them: the register nearest the
# mean clock arrival at one corner can lie several picoseconds off it at another.
MODES := func shift
MODE_CORNERS := SS TT FF
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
MODE_SDCS := $(foreach level,$(TILE) $(TOP),$(foreach mode,$(MODES),$(foreach corner,$(MODE_CORNERS),\
  build/$(level)/$(level)_$(mode)_$(call lower,$(corner)).sdc)))
.PHONY: mode-sdcs
mode-sdcs: $(MODE_SDCS)

define mode_sdc
build/$(1)/$(1)_$(2)_$(call lower,$(3)).sdc: export MODE := $(2)
build/$(1)/$(1)_$(2)_$(call lower,$(3)).sdc: build/$(1)/final.odb build/$(1)/final.spef constraints/$(1).$(2).sdc flow/mode_sdc.tcl
	$$(call pnr,$(1),flow/mode_sdc.tcl,sdc_$(2)_$(call lower,$(3)),$(3))
endef
$(foreach level,$(TILE) $(TOP),$(foreach mode,$(MODES),$(foreach corner,$(MODE_CORNERS),\
  $(eval $(call mode_sdc,$(level),$(mode),$(corner))))))

# INPUT TRANSITION LIMIT
# The largest transition at the data inputs at which every input budget holds, found on the
# routed level as the views time it, at SS for setup and at FF for hold. No layout stage reads it.
# It goes into hand-off copies of the views under build/LEVEL/handoff.
LIMIT_CORNERS := SS FF
input_limits = $(foreach corner,$(LIMIT_CORNERS),build/$(1)/input_transition_$(call lower,$(corner)).txt)
level_libs = $(foreach corner,ss tt ff,build/$(1)/$(1)_$(corner).lib)
handoff_libs = $(foreach corner,ss tt ff,build/$(1)/handoff/$(1)_$(corner).lib)
limit_views = python3 scripts/input_transition.py --level $(1) --views $(call level_libs,$(1)) --out-dir $(2)

# LIMITED_VIEWS names the levels whose own views carry the limit too, written into them after
# each views session. The top's layout reads the tile's views, so naming the tile there lays
# the top out again against its limit. A level taken out of it again keeps the limit in its
# views until they are written afresh, so remove them then.
LIMITED_VIEWS ?=
limited_stamp = $(if $(filter $(1),$(LIMITED_VIEWS)),build/$(1)/limited_views.txt)

.PHONY: input-limits handoff-views
input-limits: $(call input_limits,$(TILE)) $(call input_limits,$(TOP))
handoff-views: $(call handoff_libs,$(TILE)) $(call handoff_libs,$(TOP))

define input_limit
build/$(1)/input_transition_$(call lower,$(2)).txt: build/$(1)/final.odb build/$(1)/final.spef flow/input_transition.tcl \
  flow/$(1)_settings.tcl $(3) $(FLOW_COMMON)
	$$(call pnr,$(1),flow/input_transition.tcl,input_transition_$(call lower,$(2)),$(2))
endef
$(foreach corner,$(LIMIT_CORNERS),$(eval $(call input_limit,$(TILE),$(corner),$(TILE_SDC))))
$(foreach corner,$(LIMIT_CORNERS),$(eval $(call input_limit,$(TOP),$(corner),$(TOP_SDC) $(TILE_VIEWS) \
  $(call limited_stamp,$(TILE)))))

$(call handoff_libs,$(TILE)) &: $(call input_limits,$(TILE)) $(call level_libs,$(TILE)) $(call limited_stamp,$(TILE)) \
  scripts/input_transition.py
	$(call limit_views,$(TILE),build/$(TILE)/handoff)
# The top's hand-off also holds the top's worst transition at the tiles' inputs to the tile's limit.
$(call handoff_libs,$(TOP)) &: $(call input_limits,$(TOP)) $(call input_limits,$(TILE)) $(call level_libs,$(TOP)) \
  $(call limited_stamp,$(TOP)) scripts/input_transition.py
	$(call limit_views,$(TOP),build/$(TOP)/handoff)

define limited_views
build/$(1)/limited_views.txt: $(call input_limits,$(1)) $(call level_libs,$(1)) scripts/input_transition.py
	$(call limit_views,$(1),build/$(1)) > $$@.tmp
	@mv -f $$@.tmp $$@ && touch $$@
endef
$(foreach level,$(TILE) $(TOP),$(eval $(call limited_views,$(level))))
views: $(call limited_stamp,$(TILE)) $(call limited_stamp,$(TOP))
$(foreach stage,floorplan scan place congestion cts grt route recover final final_report views,build/$(TOP)/$(stage).key): \
  $(call limited_stamp,$(TILE))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv once a change has moved the figures.
SIGNOFF_FLAGS ?=

signoff: all
	signoff run signoff/$(TILE).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks CHECK_STAGE=final

clean-flow:
	rm -rf build/$(TILE) build/$(TOP)

include tools/flow.mk
include tools/sim.mk
include mk/checks.mk
include mk/proofs.mk
include tools/equivalence.mk
