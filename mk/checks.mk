# CHECKS OF OUR OWN
# Each target prints a PASS or FAIL line with its figure, and fails when the check fails or
# can't run. Work files go to build/checks.
CHECK_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS := $(TILE) $(TOP)

.PHONY: flat-clock-arrival checks check-scan check-four-state check-power check-gating-vt check-flat-timing check-ir \
        $(addprefix check-scan-,$(CHECK_LEVELS))

checks: check-scan check-four-state check-gating-vt check-flat-timing check-power check-ir

# NETLISTS AND PARASITICS
# The placed netlists with parasitics estimated from the placement, and ideal clocks, until both
# levels are routed. CHECK_STAGE=final takes the routed netlists with their extracted SPEF.
# CHECK_BUILD can point at a copy of the flow's results, taken while the flow runs on.
CHECK_BUILD ?= build
CHECK_STAGE ?= place
check_netlist = $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).v
ifeq ($(CHECK_STAGE),place)
check_spef = $(CHECK_DIR)/parasitics/$(notdir $(CHECK_BUILD))/$(1).spef
CHECK_CLOCKS := --ideal-clocks
else
check_spef = $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).spef
CHECK_CLOCKS :=
endif

$(CHECK_DIR)/parasitics/$(notdir $(CHECK_BUILD))/%.spef: $(CHECK_BUILD)/%/place.odb
	@mkdir -p $(@D)
	@LEVEL=$* SPEF_DATABASE=$< SPEF_OUT=$@ $(CHECK_PNR) scripts/estimate_spef.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }

# CELL MODELS
# The kit models its cells only with RVT names. Copies for the RVT, LVT and SLVT cells of the
# netlists are made at run time and never kept in the repository. The RVT copy keeps the kit's
# names, and a netlist without RVT cells leaves it unused.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_SOURCES := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
CHECK_MODELS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v) tb/models/fakeregfile_64x64.sv

$(CHECK_DIR)/cells/cells_%.v: $(CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
# At the top the tiles are stubs of one register a chain, so that their chains' wiring is shifted too.
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

check-scan-$(TILE): $(CHECK_MODELS)
	python3 scripts/scan_shift_check.py --level $(TILE) --netlist $(call check_netlist,$(TILE)) \
	  --models $(CHECK_MODELS) --simulator "$(call check_simulate,scan_bench)" --work $(CHECK_DIR)/scan/$(TILE)

check-scan-$(TOP): $(CHECK_MODELS)
	python3 scripts/scan_shift_check.py --level $(TOP) --netlist $(call check_netlist,$(TOP)) \
	  --block $(call check_netlist,$(TILE)) --models $(CHECK_MODELS) \
	  --simulator "$(call check_simulate,scan_bench)" --work $(CHECK_DIR)/scan/$(TOP)

# FOUR-STATE RESET
CHECK_RTL := $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_RTL))

check-four-state: $(CHECK_MODELS) $(CHECK_BUILD)/$(TILE)/synth.v $(CHECK_BUILD)/$(TOP)/synth.v
	python3 scripts/four_state_check.py --rtl $(CHECK_RTL) \
	  --netlist $(CHECK_BUILD)/$(TILE)/synth.v $(CHECK_BUILD)/$(TOP)/synth.v --models $(CHECK_MODELS) \
	  --simulator "$(call check_simulate,four_state_bench)" --work $(CHECK_DIR)/four_state

# GATING AND THRESHOLDS
check-gating-vt:
	python3 scripts/gating_and_vt_check.py --tile $(call check_netlist,$(TILE)) --top $(call check_netlist,$(TOP))

# FLAT TIMING
# OpenSTA, the timer that sign-off uses, times the flat macro.
FLAT_TIMER := sta -threads $(CHECK_THREADS) -no_splash -exit

check-flat-timing: $(call check_spef,$(TILE)) $(call check_spef,$(TOP))
	python3 scripts/flat_timing.py \
	  --tile-netlist $(call check_netlist,$(TILE)) --top-netlist $(call check_netlist,$(TOP)) \
	  --tile-spef $(call check_spef,$(TILE)) --top-spef $(call check_spef,$(TOP)) \
	  --sdc constraints/$(TOP).func.sdc $(CHECK_CLOCKS) --timer "$(FLAT_TIMER)" --work $(CHECK_DIR)/flat_timing

# The flat macro's mean clock arrival, for comparison with the flow's figure for the stream
# inputs' budget (doc/floorplan.rst, The top's clock groups). A report, not a check.
flat-clock-arrival: $(call check_spef,$(TILE)) $(call check_spef,$(TOP))
	FLAT_CORNER=SS FLAT_BUILD=$(CHECK_BUILD) $(FLAT_TIMER) scripts/flat_clock_arrival.tcl | grep '^CLOCK'

# POWER
# Power is taken over a window of paced event periods at full, partial and idle load. Each load
# is simulated once and its activity read at every corner. The first corner is judged and the
# others are reported beside it. A miss stands as open while signoff/pending lists its key
# (power_partial, power_idle). The breakdowns by unit and by threshold voltage go to breakdown.csv
# and leakage_vt.csv in the work folder.
CHECK_POWER_PERIODS ?= 6
CHECK_POWER_CORNERS ?= SS TT
CHECK_PENDING ?= signoff/pending

check-power: $(CHECK_MODELS) $(call check_spef,$(TILE)) $(call check_spef,$(TOP))
	python3 scripts/power_report.py \
	  --tile-netlist $(call check_netlist,$(TILE)) --top-netlist $(call check_netlist,$(TOP)) \
	  --tile-spef $(call check_spef,$(TILE)) --top-spef $(call check_spef,$(TOP)) \
	  --sdc constraints/$(TOP).func.sdc --corners $(CHECK_POWER_CORNERS) --pending $(CHECK_PENDING) \
	  --periods $(CHECK_POWER_PERIODS) \
	  --rtl $(CHECK_RTL) tb/rainy_dtf_tb.sv \
	  --models $(CHECK_MODELS) --bench tb/rainy_dtf_tb.sv --simulator "$(call check_simulate,rainy_dtf_tb)" \
	  --activity "$(CHECK_ACTIVITY)" --timer "$(CHECK_PNR)" --work $(CHECK_DIR)/power

# STATIC IR DROP
# Sign-off judges each level's own drop at the typical corner (0.7 V). Their sum is held here.
check-ir:
	python3 scripts/ir_drop_check.py --tile build/signoff/$(TILE)/ir --top build/signoff/$(TOP)/ir --supply 0.7

include tools/checks.mk
