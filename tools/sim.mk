# SETTINGS
SIM ?= verilator
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.7127
SIM_THREADS ?= 4
SIM_DIR ?= build/sim
FLOW_HOME ?= /opt/orfs/flow

BENCH_TOP := rainy_dtf_tb
BENCH_LIST := tb/bench.f
BENCH_RUNS := workload full partial idle ties random review framing core_reset config_update ring_reset close_events reset_commit recommit
BENCH_SOURCES = $(shell grep -v '^[[:space:]]*\(//\|$$\)' $(BENCH_LIST))

# CLOCK GATE MODEL
# The kit models its clock gates only with RVT names, so a copy renamed to the LVT cells that
# the RTL instantiates is made at run time and never kept in the repository.
SIM_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELLS := $(SIM_DIR)/asap7sc7p5t_SEQ_L.v

$(SIM_CELLS): $(SIM_CELL_SOURCE)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# VERILATOR
VERILATOR_BIN := $(SIM_DIR)/verilator/V$(BENCH_TOP)

$(VERILATOR_BIN): $(BENCH_LIST) $(BENCH_SOURCES) $(SIM_CELLS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) \
	  -o V$(BENCH_TOP) -f $(BENCH_LIST) $(SIM_CELLS) > $(SIM_DIR)/verilator-build.log 2>&1 \
	  || { grep -A 4 '%Error' $(SIM_DIR)/verilator-build.log | head -n 40; exit 1; }

bench_build_verilator := $(VERILATOR_BIN)
bench_command_verilator := $(VERILATOR_BIN)

# POPPY
# Poppy compiles and runs in one call, and keeps its work in the cache folder between runs.
bench_build_poppy := $(SIM_CELLS)
bench_command_poppy := poppy sim -f $(BENCH_LIST) $(SIM_CELLS) --top $(BENCH_TOP) --timescale 1ns/1ps \
  --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache

# RUNS
# A run passes when it exits cleanly, its last line of its own is BENCH PASS and no line says
# BENCH FAIL. Lines that start with "- " are the simulator's closing report.
define bench_one
log=$(SIM_DIR)/$(SIM)/$$run.log; \
start=$$(date +%s%N); \
$(bench_command_$(SIM)) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
status=$$?; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
  printf '%-8s %-14s pass %7d ms\n' $(SIM) $$run $$ms; \
  grep '^FIGURE' $$log || true; \
else \
  printf '%-8s %-14s FAIL %7d ms  %s\n' $(SIM) $$run $$ms $$log; \
  grep -m 12 'BENCH FAIL\|Error\|ERROR' $$log; \
  failed=$$((failed + 1)); \
fi
endef

.PHONY: unit bench bench-clean $(addprefix bench-,$(BENCH_RUNS))

bench: $(bench_build_$(SIM))
	@mkdir -p $(SIM_DIR)/$(SIM); \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(bench_one); \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed of $(words $(BENCH_RUNS)) runs failed in $(SIM)"; exit 1; fi

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(bench_build_$(SIM))
	@mkdir -p $(SIM_DIR)/$(SIM); \
	failed=0; \
	run=$*; \
	$(bench_one); \
	[ $$failed -eq 0 ]

bench-clean:
	rm -rf $(SIM_DIR)/verilator $(SIM_DIR)/poppy $(SIM_CELLS) $(SIM_DIR)/verilator-build.log

# UNIT BENCHES
# Each unit bench is built on its own with Verilator and passes on a last line of BENCH PASS
# (SMOKE PASS for the top's smoke bench). The tile bench runs once for each vector file and
# passes when it ends on a count of jets with none failed.
UNIT_DIR := $(SIM_DIR)/unit
UNIT_RTL := $(shell grep '^rtl/' $(BENCH_LIST))
UNIT_BENCHES := dtf_multiplier_tb dtf_divider_tb dtf_merge_tb dtf_tests_tb dtf_tile_tb rainy_dtf_smoke_tb
UNIT_TILE_CASES := small ties review full config random late_broadcast reset_broadcast

$(UNIT_DIR)/%/sim: tb/unit/%.sv $(UNIT_RTL) $(SIM_CELLS)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $* --Mdir $(@D) -j $(SIM_THREADS) -o sim \
	  $(UNIT_RTL) tb/models/fakeregfile_64x64.sv $(SIM_CELLS) $< > $(@D)/build.log 2>&1 \
	  || { grep -A 4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/sim)
	@failed=0; \
	for bench in dtf_multiplier_tb dtf_divider_tb dtf_merge_tb dtf_tests_tb rainy_dtf_smoke_tb; do \
	  $(UNIT_DIR)/$$bench/sim > $(UNIT_DIR)/$$bench.log 2>&1; \
	  if grep -v '^- ' $(UNIT_DIR)/$$bench.log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -q 'PASS$$'; then \
	    echo "pass  $$bench"; else echo "FAIL  $$bench  $(UNIT_DIR)/$$bench.log"; failed=$$((failed + 1)); fi; \
	done; \
	for case in $(UNIT_TILE_CASES); do \
	  $(UNIT_DIR)/dtf_tile_tb/sim +vectors=tests/cases/tile_$$case.hex > $(UNIT_DIR)/tile_$$case.log 2>&1; \
	  if grep -v '^- ' $(UNIT_DIR)/tile_$$case.log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -q '^[1-9][0-9]* passed, 0 failed$$'; then \
	    echo "pass  dtf_tile_tb $$case"; else echo "FAIL  dtf_tile_tb $$case  $(UNIT_DIR)/tile_$$case.log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
