# EQUIVALENCE
# eqcheck proves each level's routed netlist against its RTL. It works in one folder a level
# under build/equivalence and wants its inputs one folder below that.
EQUIVALENCE_DIR := build/equivalence
EQUIVALENCE_THREADS ?= 4
# The budget is kept well above 1,050 s, below which eqcheck skips its hunt for a relation
# between the registers and the tile ends with no answer. Above it the tile passes in half a minute.
EQUIVALENCE_BUDGET_S ?= 1500
EQUIVALENCE_JOB := tools/equivalence.yaml

.PHONY: equivalence equivalence-tile equivalence-top

equivalence: equivalence-tile equivalence-top

equivalence-tile: build/$(TILE)/final.v
	$(call equivalence,$(TILE),$(TILE_RTL))

# The tiles are black boxes at the top, so they and their SRAMs are compared at their pins.
equivalence-top: build/$(TOP)/final.v
	$(call equivalence,$(TOP),$(TOP_RTL),$(TILE))

# JOB VALUES
# Every clock of the functional constraints is listed.
equivalence_clocks = $(shell sed -n 's/^create_clock .*get_ports \([A-Za-z0-9_]*\)\].*/\1/p' constraints/$(1).func.sdc)
equivalence_comma := ,
equivalence_space := $(subst ,, )
equivalence_list = [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(patsubst %,"%",$(1))))]

# equivalence LEVEL RTL [BLACKBOX]
# The scan outputs come off the reference and a copy of the netlist, and the tap cells, which
# have no pins and no library view, off the copy. eqcheck refuses a path through a symbolic
# link, so it runs in the real folder, and timeout backs up its own budget.
define equivalence
@rm -rf $(EQUIVALENCE_DIR)/$(1)
@mkdir -p $(EQUIVALENCE_DIR)/$(1)/inputs
@echo "$(1): equivalence"
@python3 tools/strip_netlist.py build/$(1)/final.v --top $(1) --ports scan_out \
  --cells $(call setting,$(1),tap_master) --out $(EQUIVALENCE_DIR)/$(1)/inputs/netlist.v \
  > $(EQUIVALENCE_DIR)/$(1)/netlist.log
@gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(3)) \
  --remove-port scan_out --threads $(EQUIVALENCE_THREADS) -o $(EQUIVALENCE_DIR)/$(1)/inputs/reference.v \
  --findings $(EQUIVALENCE_DIR)/$(1)/reference.findings $(2) > $(EQUIVALENCE_DIR)/$(1)/reference.log 2>&1 \
  || { tail -n 20 $(EQUIVALENCE_DIR)/$(1)/reference.log; exit 1; }
@sed -e 's|@LEVEL@|$(1)|' -e 's|@LIBERTY@|$(call equivalence_list,$(SYNTH_LIBS))|' \
  -e 's|@CLOCKS@|$(call equivalence_list,$(call equivalence_clocks,$(1)))|' \
  -e 's|@CONTROL_RULE@|$(if $(word 2,$(call equivalence_clocks,$(1))),off,on)|' \
  -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' \
  $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/$(1)/job.yaml
@cd "$$(readlink -f $(EQUIVALENCE_DIR)/$(1))" || exit 1; \
start=$$(date +%s); \
timeout $$(( $(EQUIVALENCE_BUDGET_S) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then \
  echo "$(1): equivalence PASS in $$seconds s"; \
else \
  echo "$(1): equivalence FAIL, exit $$status in $$seconds s, see $(EQUIVALENCE_DIR)/$(1)/eqcheck.out"; \
  grep 'Verdict' eqcheck.out; \
  grep -m 6 'Found difference\|diagnosis' eqcheck.out; \
  exit 1; \
fi
endef
