# cell list, synthesis of each level and equivalence of the slice

# content stamps, as the main Makefile defines them
ifndef hashed
hashed = $(patsubst %,build/hash/%.md5,$(1))
build/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
.PHONY: FORCE
FORCE:
endif

SYNTH_THREADS ?= 8
EQCHECK_WALL_S ?= 3600

CELL_DIR := build/cells
SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck

SYNTH_EMPTY :=
SYNTH_SPACE := $(SYNTH_EMPTY) $(SYNTH_EMPTY)
SYNTH_COMMA := ,

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_FAMILIES := AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                  INVBUF_%_SS_nldm_220122.lib.gz SEQ_%_SS_nldm_220123.lib
ASAP7_SS_LIBS = $(foreach flavor,RVT LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavor),$(ASAP7_FAMILIES))))
REGFILE_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

RTL_FILES = rtl/dqe_pkg.sv $(filter-out rtl/dqe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: cells check-cells check-cells-bad synth synth-slice synth-top synth-eco synth-slice-queues equivalence-slice

# cell list
cells: $(CELL_DIR)/excluded.txt

$(CELL_DIR)/excluded.txt: $(call hashed,scripts/cell_list.tcl)
	tclsh scripts/cell_list.tcl $(CELL_DIR)

check-cells: $(CELL_DIR)/excluded.txt
	@test -n "$(NETLIST)" || { echo "check-cells: give NETLIST=FILE"; exit 1; }
	tclsh scripts/check_cells.tcl $(NETLIST) $(CELL_DIR)/excluded.txt

# the check must fail on the bad netlist, naming both excluded instances
check-cells-bad: $(CELL_DIR)/excluded.txt
	status=0; tclsh scripts/check_cells.tcl tests/cases/cells/bad_netlist.v $(CELL_DIR)/excluded.txt \
	  > $(CELL_DIR)/bad_netlist.log || status=$$?; cat $(CELL_DIR)/bad_netlist.log; \
	test $$status -eq 1 && \
	grep -q 'excluded cell AOI31xp67_ASAP7_75t_R in instance u_aoi ' $(CELL_DIR)/bad_netlist.log && \
	grep -q 'excluded cell FAx1_ASAP7_75t_R in instance u_adder ' $(CELL_DIR)/bad_netlist.log && \
	! grep -q 'u_nand\|u_flop' $(CELL_DIR)/bad_netlist.log

# synthesis, one level at a time; the top holds the slice as a black box
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/dqe_slice/synth.v
synth-top: $(SYNTH_DIR)/dqe_top/synth.v

$(SYNTH_DIR)/%/synth.v: $(call hashed,tools/synth.tcl constraints/%.func.sdc $(RTL_FILES)) $(CELL_DIR)/excluded.txt
	rm -rf $(SYNTH_DIR)/$*
	mkdir -p $(SYNTH_DIR)/$*
	gatesyn tools/synth.tcl $* $(SYNTH_DIR)/$* cells=$(CELL_DIR) threads=$(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/$*/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/$*/synth.log; exit 1; }
	grep 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/$*/synth.log
	tclsh scripts/check_cells.tcl $@ $(CELL_DIR)/excluded.txt

# the ECO level's top from the patched copy, with the top's script and
# settings, so that its registers keep the names of the routed top's
ECO_SYNTH := build/eco/synth/dqe_top/synth.v

synth-eco: $(ECO_SYNTH)

$(ECO_SYNTH): $(call hashed,tools/synth.tcl constraints/dqe_top.func.sdc) build/eco/design.json $(CELL_DIR)/excluded.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl dqe_top $(@D) cells=$(CELL_DIR) rtl=build/eco/rtl threads=$(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040\|PROOF-001' $(@D)/synth.log
	tclsh scripts/check_cells.tcl $@ $(CELL_DIR)/excluded.txt

# the slice at another QUEUES_PER_SLICE, from a copy of the package in the build folder
synth-slice-queues: $(CELL_DIR)/excluded.txt
	@test -n "$(QUEUES)" || { echo "synth-slice-queues: give QUEUES=N"; exit 1; }
	rm -rf $(SYNTH_DIR)/queues$(QUEUES)
	mkdir -p $(SYNTH_DIR)/queues$(QUEUES)
	sed 's/\(QUEUES_PER_SLICE *= *\)[0-9]*;/\1$(QUEUES);/' rtl/dqe_pkg.sv > $(SYNTH_DIR)/queues$(QUEUES)/dqe_pkg.sv
	grep -q 'QUEUES_PER_SLICE = $(QUEUES);' $(SYNTH_DIR)/queues$(QUEUES)/dqe_pkg.sv
	gatesyn tools/synth.tcl dqe_slice $(SYNTH_DIR)/queues$(QUEUES)/dqe_slice cells=$(CELL_DIR) \
	  package=$(SYNTH_DIR)/queues$(QUEUES)/dqe_pkg.sv threads=$(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/queues$(QUEUES)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/queues$(QUEUES)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/queues$(QUEUES)/synth.log

# Equivalence of a slice netlist with the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the resolved
# build folder with its inputs in in/. Scan outputs are taken off both sides,
# and the physical cells of a placed netlist are ignored.
EQCHECK_NETLIST = $(or $(NETLIST),$(SYNTH_DIR)/dqe_slice/synth.v)

equivalence-slice: $(CELL_DIR)/excluded.txt
	@test -f $(EQCHECK_NETLIST) || { echo "equivalence-slice: no netlist $(EQCHECK_NETLIST)"; exit 1; }
	@test -d $(SYNTH_DIR)/dqe_slice/stages || { echo "equivalence-slice: no synthesis stages, run make synth-slice"; exit 1; }
	mkdir -p $(EQCHECK_DIR)
	set -e; dir=$$(realpath $(EQCHECK_DIR))/dqe_slice; \
	rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top dqe_slice $(addprefix --lib ,$(ASAP7_SS_LIBS) $(REGFILE_LIBS)) --remove-port scan_out \
	  --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(RTL_FILES) 2> $$dir/ref.log; \
	if grep -q '^stop' $$dir/in/ref.findings; then cat $$dir/in/ref.findings; exit 1; fi; \
	golden_x=free; if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $$dir/in/ref.findings; then golden_x=dont_care; fi; \
	tclsh tools/eqcheck/remove_ports.tcl $(EQCHECK_NETLIST) $$dir/in/net.v dqe_slice scan_out; \
	cp -r $(SYNTH_DIR)/dqe_slice/stages $$dir/in/stages; \
	physical=$$(grep -o '^\s*\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $$dir/in/net.v | sort -u | tr -d ' ' | paste -sd, -); \
	sed -e "s|@LIBRARIES@|$(subst $(SYNTH_SPACE),$(SYNTH_COMMA)$(SYNTH_SPACE),$(foreach lib,$(ASAP7_SS_LIBS) $(REGFILE_LIBS),'$(lib)'))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/eqcheck/dqe_slice.yaml > $$dir/job.yaml; \
	if [ -n "$$physical" ]; then echo "ignored_cells: [$$physical]" >> $$dir/job.yaml; fi; \
	status=0; cd $$dir && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	echo "equivalence-slice: $(EQCHECK_NETLIST) exit $$status"; test $$status -eq 0
