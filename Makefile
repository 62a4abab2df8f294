# sevan-dqe: build, test and sign-off of dqe_slice, dqe_top and its ECO level dqe_top_eco2
# The commands of the team's tools are in tools/; see tools/README.rst.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

SIGNOFF_CORES ?= 6
SIGNOFF_OUT := build/signoff

# content stamps: a stage depends on build/hash/FILE.md5, which is rewritten
# only when the file's content changes, so a checkout or a touch that keeps
# the content rebuilds nothing
hashed = $(patsubst %,build/hash/%.md5,$(1))

build/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

include tools/tools.mk
include scripts/rf_activity.mk
include model/model.mk
include scripts/scan.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/reports.mk
include scripts/eco.mk
include scripts/eco_layout.mk

.PHONY: test ci ci-steps function-slice function-top function-eco early-slice early-top equivalence-place \
        check-cells-place signoff signoff-slice signoff-top signoff-eco signoff-scripts feed-sources

# the continuous-integration suite, which is the project's test command; the
# function checks of both levels and of the ECO level's patched copy run
# beside synthesis and the placed slice
CI_JOBS ?= 4

test ci:
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@echo "ci: every step passed"

ci-steps: function-top function-slice function-eco check-cells-bad synth-slice synth-top ci-place \
          check-cells-place equivalence-place early-slice early-top

# sign-off's function checks on the RTL and its bench; the three levels run
# side by side in CI, so each takes a third of the machine
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 5

function-slice:
	signoff run signoff/dqe_slice.toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function/dqe_slice

function-top:
	signoff run signoff/dqe_top.toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function/dqe_top

function-eco: $(ECO_DIR)/design.json
	signoff run signoff/$(ECO_LEVEL).toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function/$(ECO_LEVEL)

# the placed slice against the approved cell list and the RTL
PLACED_SLICE := build/flow/dqe_slice/3_3_detail_place.v

check-cells-place: $(PLACED_SLICE)
	$(MAKE) check-cells NETLIST=$(PLACED_SLICE)

equivalence-place: $(PLACED_SLICE) synth-slice
	$(MAKE) equivalence-slice NETLIST=$(PLACED_SLICE)

# constraints and taps before routing: the placed slice, the synthesized top
early-slice: build/flow/dqe_slice/3_3_detail_place.odb
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES) --early $(<:.odb=.def) --out $(SIGNOFF_OUT)/early/dqe_slice

early-top: build/synth/dqe_top/synth.v
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early/dqe_top

# every level from the RTL to GDS and views, then the whole sign-off of each,
# the slice first because the top is built and judged on its views and the
# ECO level last because it is made on the routed top, then the hand-off
# views, the project's own checks and the reports; a failing verdict or check
# does not stop the others, and the target fails at the end if any failed
SIGNOFF_SCRIPTS := xcheck xcheck-case check-floorplan check-floorplan-top check-floorplan-bad \
                   check-cells-all check-cells-all-bad check-vt check-vt-bad check-feeds check-feeds-bad \
                   scan-shift scan-shift-bad flat-timing flat-timing-bad clock-report clock-report-bad \
                   check-ir check-ir-bad check-rf-power check-rf-power-bad rf-activity rf-activity-bad spare-list-bad spare-list-used \
                   eco-clock-arrivals eco-clock-arrivals-bad \
                   check-handoff-pins check-handoff-pins-bad check-handoff-sdc-bad

# the hand-off SDC reads run four at a time on the flow's cores
HANDOFF_JOBS ?= 4

# SIGNOFF_ARGS=--record writes the runs' figures into runs/signoff.csv
SIGNOFF_ARGS ?=

# The top and its ECO level run side by side once the slice has passed,
# since most of each run is a single-threaded timing audit. The ECO level
# starts SIGNOFF_STAGGER seconds later, so that the two runs never write
# runs/signoff.csv at the same moment.
SIGNOFF_STAGGER ?= 300

signoff: signoff-build
	@rc=0; \
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || rc=1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/run_dqe_top.log 2>&1 & top=$$!; \
	sleep $(SIGNOFF_STAGGER); \
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/run_$(ECO_LEVEL).log 2>&1 || rc=1; \
	wait $$top || rc=1; \
	cat $(SIGNOFF_OUT)/run_dqe_top.log $(SIGNOFF_OUT)/run_$(ECO_LEVEL).log; \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff || rc=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || rc=1; \
	$(MAKE) --no-print-directory reports || rc=1; \
	exit $$rc

# the own checks alone, on the last build and sign-off runs; each line of the
# summary is one check, and a check that cannot run fails
signoff-scripts:
	@rc=0; mkdir -p $(SIGNOFF_OUT); : > $(SIGNOFF_OUT)/scripts.txt; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/script_$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; rc=1; fi; \
	  printf '%-4s %-20s %4d s  %s\n' $$verdict $$check $$(( $$(date +%s) - start )) $(SIGNOFF_OUT)/script_$$check.log | tee -a $(SIGNOFF_OUT)/scripts.txt; \
	done; \
	exit $$rc

signoff-slice: signoff-build
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-build
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES)

signoff-eco: signoff-build
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_CORES)

# the drop-analysis sources of the top and of its ECO level, whose grid is
# the top's, written into their sign-off configurations from the feed points
# of the grid stage; check-feeds keeps them equal
feed-sources: build/flow/dqe_top/2_2_grid.odb
	python3 scripts/feed_sources.py signoff/dqe_top.toml build/flow/dqe_top/feed_points.txt
	python3 scripts/feed_sources.py signoff/$(ECO_LEVEL).toml build/flow/dqe_top/feed_points.txt
