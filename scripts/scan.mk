# scan shift simulation of the routed netlists of both levels and of the ECO level

SCAN_DIR := build/scan
SCAN_CPUS ?= 8-10
SCAN_TIMEOUT ?= 1800
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SCAN_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
SCAN_SLICE := build/flow/dqe_slice
SCAN_TOP := build/flow/dqe_top
SCAN_ECO := build/flow/dqe_top_eco2

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-eco scan-shift-models scan-shift-bad

# The routed netlists and chain reports are read, never made, because they
# come from the sign-off build; a missing one fails the check.

scan-shift: scan-shift-slice scan-shift-top scan-shift-eco

# cell models from the Liberty functions, the clock gates from the project's
# model; $(1) models file, $(2) netlists
define scan_models
	@mkdir -p $(dir $(1))
	@taskset -c $(SCAN_CPUS) python3 scripts/scan_shift.py models --output $(1) \
	  $(addprefix --netlist ,$(2)) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	  $(addprefix --model ,$(SCAN_MODELS) $(SCAN_SLICE)/final.v) > $(basename $(1)).log 2>&1 \
	  || { cat $(basename $(1)).log; echo "scan-shift: FAIL, no cell models"; exit 1; }
endef

scan-shift-models:
	$(call scan_models,$(SCAN_DIR)/cells.v,$(SCAN_SLICE)/final.v $(SCAN_TOP)/final.v)

# $(1) level, $(2) folder, $(3) netlists, $(4) bench options, $(5) cell
# models; one line a level, the chains that miss above it
define scan_shift_run
	@mkdir -p $(2); rm -f $(2)/scan_out.txt; \
	start=$$(date +%s); \
	python3 scripts/scan_shift.py bench --folder $(2) --name $(1) $(4) > $(2)/bench.log 2>&1 \
	  || { cat $(2)/bench.log; echo "scan-shift: $(1): FAIL, no bench"; exit 1; }; \
	printf '%s\n' $(5) $(SCAN_MODELS) $(3) $(2)/scan_tb.sv > $(2)/files.f; \
	timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) $(call scan_simulate,$(2)/files.f) > $(2)/simulation.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN BENCH DONE' $(2)/simulation.log; then \
	  tail -20 $(2)/simulation.log; echo "scan-shift: $(1): FAIL, the simulation ended with status $$status"; exit 1; \
	fi; \
	python3 scripts/scan_shift.py check --folder $(2) --seconds $$(( $$(date +%s) - start ))
endef

scan-shift-slice: scan-shift-models
	$(call scan_shift_run,dqe_slice,$(SCAN_DIR)/dqe_slice,$(SCAN_SLICE)/final.v,\
	  --top dqe_slice --netlist $(SCAN_SLICE)/final.v --chains $(SCAN_SLICE)/scan_chains.txt,$(SCAN_DIR)/cells.v)

scan-shift-top: scan-shift-models
	$(call scan_shift_run,dqe_top,$(SCAN_DIR)/dqe_top,$(SCAN_SLICE)/final.v $(SCAN_TOP)/final.v,\
	  --top dqe_top --netlist $(SCAN_TOP)/final.v --chains $(SCAN_TOP)/scan_chains.txt \
	  --block dqe_slice --block-chains $(SCAN_SLICE)/scan_chains.txt --block-netlist $(SCAN_SLICE)/final.v,\
	  $(SCAN_DIR)/cells.v)

# The ECO level's netlist has models of its own, since the change may use
# cells that the top does not. A spare flip-flop that the change takes stays
# on its chain, so every chain keeps the length of the level's chain report.
scan-shift-eco:
	$(call scan_models,$(SCAN_DIR)/dqe_top_eco2/cells.v,$(SCAN_SLICE)/final.v $(SCAN_ECO)/final.v)
	$(call scan_shift_run,dqe_top_eco2,$(SCAN_DIR)/dqe_top_eco2,$(SCAN_SLICE)/final.v $(SCAN_ECO)/final.v,\
	  --top dqe_top --name dqe_top_eco2 --netlist $(SCAN_ECO)/final.v --chains $(SCAN_ECO)/scan_chains.txt \
	  --block dqe_slice --block-chains $(SCAN_SLICE)/scan_chains.txt --block-netlist $(SCAN_SLICE)/final.v,\
	  $(SCAN_DIR)/dqe_top_eco2/cells.v)

# the same check on a slice whose chain 3 skips a flop and whose chain 6 is
# cut, and on a chain report that leaves out chain 5; each must fail with its
# own message
SCAN_BAD := $(SCAN_DIR)/bad

scan-shift-bad: scan-shift-models
	@mkdir -p $(SCAN_BAD)
	@python3 tests/cases/scan/break_chains.py $(SCAN_SLICE)/final.v $(SCAN_SLICE)/scan_chains.txt $(SCAN_BAD)/final.v
	@grep -v '^chain 5 ' $(SCAN_SLICE)/scan_chains.txt > $(SCAN_BAD)/scan_chains_without_5.txt
	@if python3 scripts/scan_shift.py bench --folder $(SCAN_BAD)/report --top dqe_slice --netlist $(SCAN_SLICE)/final.v \
	  --chains $(SCAN_BAD)/scan_chains_without_5.txt > $(SCAN_BAD)/report.log 2>&1; then \
	  echo "scan-shift-bad: the bench was written for a report without chain 5"; exit 1; fi
	@grep -q 'scan_out bits \[5\] have no chain' $(SCAN_BAD)/report.log \
	  || { cat $(SCAN_BAD)/report.log; echo "scan-shift-bad: no report of scan_out[5] without a chain"; exit 1; }
	@$(MAKE) --no-print-directory scan-shift-broken > $(SCAN_BAD)/check.log 2>&1 || true
	@grep -v '^make' $(SCAN_BAD)/check.log
	@length=$$(awk '$$2 == 3 { sub(":", "", $$4); print $$4 }' $(SCAN_SLICE)/scan_chains.txt); \
	grep -q "chain 3 (dqe_slice, core_clk) expected $$length flops.*, measured $$((length - 1)) flops" $(SCAN_BAD)/check.log \
	  || { echo "scan-shift-bad: chain 3 was not measured one flop short"; exit 1; }
	@grep -q 'chain 6 (dqe_slice, core_clk) expected .*, stays at [01]' $(SCAN_BAD)/check.log \
	  || { echo "scan-shift-bad: chain 6 was not seen stuck"; exit 1; }
	@grep -q '^scan-shift: dqe_slice: FAIL, 6 of 8 chains' $(SCAN_BAD)/check.log \
	  || { echo "scan-shift-bad: the check did not fail on exactly two chains"; exit 1; }
	@echo "scan-shift-bad: failed as it must, on the missing chain 5, the short chain 3 and the cut chain 6"

.PHONY: scan-shift-broken
scan-shift-broken:
	$(call scan_shift_run,dqe_slice,$(SCAN_BAD)/netlist,$(SCAN_BAD)/final.v,\
	  --top dqe_slice --netlist $(SCAN_BAD)/final.v --chains $(SCAN_SLICE)/scan_chains.txt,$(SCAN_DIR)/cells.v)
