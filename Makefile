# sevan-dqe: build, test and sign-off of dqe_slice and dqe_top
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
include model/model.mk
include scripts/scan.mk
include scripts/checks.mk

.PHONY: test ci function-slice function-top early-slice early-top equivalence-place \
        check-cells-place signoff signoff-slice signoff-top

# the continuous-integration suite, which is the project's test command
test ci: function-top function-slice check-cells-bad synth-slice synth-top ci-place \
         check-cells-place equivalence-place early-slice early-top
	@echo "ci: every step passed"

# sign-off's function checks on the RTL and its bench
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-slice:
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function/dqe_slice

function-top:
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function/dqe_top

# the placed slice against the approved cell list and the RTL
PLACED_SLICE := build/flow/dqe_slice/3_3_detail_place.v

check-cells-place: $(PLACED_SLICE)
	$(MAKE) check-cells NETLIST=$(PLACED_SLICE)

equivalence-place: $(PLACED_SLICE) synth-slice
	$(MAKE) equivalence-slice NETLIST=$(PLACED_SLICE)

# constraints and taps before routing: the placed slice, the synthesized top
early-slice: build/flow/dqe_slice/3_3_detail_place.def
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early/dqe_slice

early-top: build/synth/dqe_top/synth.v
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early/dqe_top

# every level from the RTL to GDS and views, then the whole sign-off of each,
# the slice first because the top is built and judged on its views; a failing
# verdict of one level does not stop the other's run, and the target fails at
# the end if either failed
signoff: signoff-build
	@rc=0; \
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES) || rc=1; \
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES) || rc=1; \
	exit $$rc

signoff-slice: signoff-build
	signoff run signoff/dqe_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-build
	signoff run signoff/dqe_top.toml -j $(SIGNOFF_CORES)
