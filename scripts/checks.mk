CHECK_DIR := build/checks
EXCLUDED_CELLS := build/cells/excluded.txt
SLVT_LIMIT_PCT := 32
IR_LIMIT_PCT := 2.5
IR_MACRO_MW := 3
IR_REPORT_dqe_slice ?= build/signoff/dqe_slice/report.json
IR_REPORT_dqe_top ?= build/signoff/dqe_top/report.json
IR_REPORT_dqe_top_eco2 ?= build/signoff/dqe_top_eco2/report.json
IR_INSTANCES_dqe_slice ?= build/signoff/dqe_slice/power/instances.tsv
IR_INSTANCES_dqe_top ?= build/signoff/dqe_top/power/instances.tsv
IR_INSTANCES_dqe_top_eco2 ?= build/signoff/dqe_top_eco2/power/instances.tsv
CHECK_IR := python3 scripts/check_ir.py --limit $(IR_LIMIT_PCT) --macro-mw $(IR_MACRO_MW)

.PHONY: check-cells-all check-cells-all-bad \
        check-vt check-vt-bad check-ir check-ir-bad check-feeds check-feeds-bad

# The inputs are read, never made, because they come from the sign-off build
# and runs; a missing one fails the check instead of starting a rebuild.

# cell list
# The placed DEFs stand for the placed netlists, which the sign-off build
# does not write, and the final DEFs also hold the cells that were added
# after the last netlist was written.
CELL_FILES_dqe_slice := build/synth/dqe_slice/synth.v build/flow/dqe_slice/3_3_detail_place.def \
                        build/flow/dqe_slice/final.v build/flow/dqe_slice/final.def build/views/dqe_slice/dqe_slice.v
CELL_FILES_dqe_top := build/synth/dqe_top/synth.v build/flow/dqe_top/3_3_detail_place.def \
                      build/flow/dqe_top/final.v build/flow/dqe_top/final.def
# the ECO is made on the routed top, so it has no placed stage of its own
CELL_FILES_dqe_top_eco2 := build/eco/synth/dqe_top/synth.v build/flow/dqe_top_eco2/final.v \
                           build/flow/dqe_top_eco2/final.def

# a DEF's components as a netlist, failing unless all of COMPONENTS were read
DEF_COMPONENTS = awk '/^COMPONENTS [0-9]+ ;/ { expected = $$2; inside = 1; print "module components ();"; next } \
  /^END COMPONENTS/ { inside = 0; print "endmodule"; next } \
  inside && $$1 == "-" { print "  " $$3 " \\" $$2 " ();"; found++ } \
  END { if (expected == 0 || found != expected) { print "read " found + 0 " of " expected + 0 " components" > "/dev/stderr"; exit 1 } }'

# $(1) name, $(2) files; one line a level, the full report in its log
define check_cells_files
	mkdir -p $(CHECK_DIR)/cells; \
	log=$(CHECK_DIR)/cells/$(1).log; : > $$log; \
	test -r $(EXCLUDED_CELLS) || { echo "check-cells-all: $(1): FAIL, cannot read $(EXCLUDED_CELLS)"; exit 1; }; \
	status=0; figures=; \
	for file in $(2); do \
	  netlist=$$file; \
	  case $$file in *.def) \
	    netlist=$(CHECK_DIR)/cells/$(1).$$(basename $$file).v; \
	    if ! $(DEF_COMPONENTS) $$file > $$netlist 2>> $$log; then \
	      echo "check_cells: $$file: components unread" >> $$log; \
	      status=1; figures="$$figures, $$(basename $$file) unread"; continue; \
	    fi ;; \
	  esac; \
	  tclsh scripts/check_cells.tcl $$netlist $(EXCLUDED_CELLS) >> $$log 2>&1 || status=1; \
	  instances=$$(sed -n "s|^check_cells: $$netlist: \([0-9]*\) instances .*|\1|p" $$log); \
	  figures="$$figures, $$(basename $$file) $${instances:-unread}"; \
	done; \
	excluded=$$(grep -c '^check_cells: excluded cell' $$log); \
	verdict=PASS; \
	if [ $$status -ne 0 ]; then verdict=FAIL; grep -v 'instances of\|: PASS' $$log; fi; \
	echo "check-cells-all: $(1): $$verdict, $$excluded excluded instances in $(words $(2)) files (instances: $${figures#, })"; \
	exit $$status
endef

check-cells-all:
	@status=0; \
	( $(call check_cells_files,dqe_slice,$(CELL_FILES_dqe_slice)) ) || status=1; \
	( $(call check_cells_files,dqe_top,$(CELL_FILES_dqe_top)) ) || status=1; \
	( $(call check_cells_files,dqe_top_eco2,$(CELL_FILES_dqe_top_eco2)) ) || status=1; \
	exit $$status

# Both excluded cells of the bad netlist must be named, the majority cell
# placed after the netlist must be found in its DEF, and a DEF cut short
# must fail as unread.
check-cells-all-bad:
	@mkdir -p $(CHECK_DIR)/cells; status=0; \
	( $(call check_cells_files,bad,tests/cases/cells/bad_netlist.v tests/cases/vt/excluded_cells.def \
	  tests/cases/vt/short_components.def) ) > $(CHECK_DIR)/cells/bad.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/cells/bad.out; \
	test $$status -ne 0 && \
	grep -q 'excluded cell AOI31xp67_ASAP7_75t_R in instance u_aoi ' $(CHECK_DIR)/cells/bad.out && \
	grep -q 'excluded cell FAx1_ASAP7_75t_R in instance u_adder ' $(CHECK_DIR)/cells/bad.out && \
	grep -q 'excluded cell MAJx2_ASAP7_75t_SL in instance \\u_majority ' $(CHECK_DIR)/cells/bad.out && \
	grep -q 'read 2 of 3 components' $(CHECK_DIR)/cells/bad.out && \
	grep -q '^check-cells-all: bad: FAIL, 3 excluded instances in 3 files' $(CHECK_DIR)/cells/bad.out

# Vt mix of each level's final netlist; the macros are left out, and the
# netlists of the top and of its ECO level hold the slices as macros
VT_MACROS_dqe_slice := fakeregfile_64x64 fakeregfile_128x64
VT_MACROS_dqe_top := fakeregfile_128x64 dqe_slice

check-vt:
	@status=0; \
	for level in dqe_slice dqe_top dqe_top_eco2; do \
	  case $$level in \
	    dqe_slice) macros="$(VT_MACROS_dqe_slice)" ;; \
	    dqe_top*) macros="$(VT_MACROS_dqe_top)" ;; \
	  esac; \
	  tclsh scripts/check_vt.tcl $$level build/flow/$$level/final.v $(SLVT_LIMIT_PCT) $$macros || status=1; \
	done; \
	exit $$status

# over the limit among the logic cells though under it with the taps, and
# a cell that is no ASAP7 cell
check-vt-bad:
	@mkdir -p $(CHECK_DIR)/vt; status=0; \
	tclsh scripts/check_vt.tcl over_limit tests/cases/vt/over_limit.v $(SLVT_LIMIT_PCT) \
	  > $(CHECK_DIR)/vt/over_limit.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/vt/over_limit.out; \
	test $$status -eq 1 && \
	grep -q 'SLVT 30.00% of all and 37.50% of logic cells, limit 32%: FAIL' $(CHECK_DIR)/vt/over_limit.out || exit 1; \
	status=0; \
	tclsh scripts/check_vt.tcl unknown_cell tests/cases/vt/unknown_cell.v $(SLVT_LIMIT_PCT) \
	  > $(CHECK_DIR)/vt/unknown_cell.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/vt/unknown_cell.out; \
	test $$status -eq 1 && \
	grep -q 'unrecognised cell sky130_fd_sc_hd__inv_2 ' $(CHECK_DIR)/vt/unknown_cell.out && \
	grep -q 'unknown_cell: FAIL' $(CHECK_DIR)/vt/unknown_cell.out

# drop of the slice and the top added, per rail, from each level's ir check
# in its sign-off run, and the ECO level in the top's place in a second sum;
# each level's power must be its instance table's with 3 mW added to each
# register file, and each report of the level named
check-ir:
	@status=0; \
	for top in dqe_top dqe_top_eco2; do \
	  case $$top in \
	    dqe_top) files="$(IR_INSTANCES_dqe_top) $(IR_REPORT_dqe_top)" ;; \
	    dqe_top_eco2) files="$(IR_INSTANCES_dqe_top_eco2) $(IR_REPORT_dqe_top_eco2)" ;; \
	  esac; \
	  set -- $$files; \
	  echo "check_ir: dqe_slice and $$top"; \
	  $(CHECK_IR) --names dqe_slice $$top --instances $(IR_INSTANCES_dqe_slice) $$1 \
	    $(IR_REPORT_dqe_slice) $$2 || status=1; \
	done; \
	exit $$status

IR_CASES := tests/cases/ir
IR_CASE_INSTANCES := --instances $(IR_CASES)/slice_instances.tsv $(IR_CASES)/top_instances.tsv
IR_CASE_GATED := --instances $(IR_CASES)/slice_instances.tsv $(IR_CASES)/top_gated_instances.tsv

# drops over the limit; a report without VSS and with a stale input; an ir
# check that ended in an error with an unparsed item; drops that pass with
# instance tables that are missing or cut short; a tag table with its clocks
# stopped, which passes with its 3 mW and fails when sign-off's power lacks
# them; the two reports given in each other's places; and the top's report
# given for the ECO level's
check-ir-bad:
	@mkdir -p $(CHECK_DIR)/ir; status=0; \
	$(CHECK_IR) $(IR_CASE_INSTANCES) $(IR_CASES)/slice_report.json $(IR_CASES)/top_report.json \
	  > $(CHECK_DIR)/ir/over_limit.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/over_limit.out; \
	test $$status -eq 1 && \
	grep -q 'VSS: 1.000% + 1.600% = 2.600% (18.20 mV), limit 2.5%: FAIL' $(CHECK_DIR)/ir/over_limit.out && \
	grep -q 'VDD: 0.900% + 1.400% = 2.300% (16.10 mV), limit 2.5%: PASS' $(CHECK_DIR)/ir/over_limit.out || exit 1; \
	status=0; \
	$(CHECK_IR) $(IR_CASE_INSTANCES) $(IR_CASES)/slice_report.json $(IR_CASES)/top_no_vss.json \
	  > $(CHECK_DIR)/ir/no_vss.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/no_vss.out; \
	test $$status -eq 1 && \
	grep -q 'dqe_top: $(IR_CASES)/top_no_vss.json has no drop of VSS' $(CHECK_DIR)/ir/no_vss.out && \
	grep -q 'top_no_vss.json is stale, $(IR_CASES)/top_instances.tsv has changed' $(CHECK_DIR)/ir/no_vss.out || exit 1; \
	status=0; \
	$(CHECK_IR) $(IR_CASE_INSTANCES) $(IR_CASES)/slice_report.json $(IR_CASES)/top_ir_error.json \
	  > $(CHECK_DIR)/ir/error.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/error.out; \
	test $$status -eq 1 && \
	grep -q "dqe_top: the ir check in $(IR_CASES)/top_ir_error.json ended 'error'" $(CHECK_DIR)/ir/error.out && \
	grep -q "unparsed item drop/VSS 'the analysis did not finish'" $(CHECK_DIR)/ir/error.out || exit 1; \
	status=0; \
	$(CHECK_IR) --instances $(IR_CASES)/missing_instances.tsv $(IR_CASES)/top_idle_macro.tsv \
	  $(IR_CASES)/slice_report.json $(IR_CASES)/top_gated.json \
	  > $(CHECK_DIR)/ir/instances.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/instances.out; \
	test $$status -eq 1 && \
	grep -q 'dqe_slice: cannot read $(IR_CASES)/missing_instances.tsv' $(CHECK_DIR)/ir/instances.out && \
	grep -q 'dqe_top: $(IR_CASES)/top_idle_macro.tsv:2: unparsed line' $(CHECK_DIR)/ir/instances.out && \
	grep -q 'VSS: 1.000% + 1.300% = 2.300% (16.10 mV), limit 2.5%: PASS' $(CHECK_DIR)/ir/instances.out && \
	grep -q '^check_ir: FAIL' $(CHECK_DIR)/ir/instances.out || exit 1; \
	status=0; \
	$(CHECK_IR) $(IR_CASE_GATED) $(IR_CASES)/slice_report.json $(IR_CASES)/top_gated.json \
	  > $(CHECK_DIR)/ir/gated.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/gated.out; \
	test $$status -eq 0 && \
	grep -q 'dqe_top: 2 register files at 5.107 mW of Liberty power (least 0.129 mW) and 6.000 mW added, 1 dqe_slice at 15.954 mW each: 27.062 mW against sign-off.s 27.062 mW' \
	  $(CHECK_DIR)/ir/gated.out && \
	grep -q '^check_ir: PASS' $(CHECK_DIR)/ir/gated.out || exit 1; \
	status=0; \
	$(CHECK_IR) $(IR_CASE_GATED) $(IR_CASES)/slice_report.json $(IR_CASES)/top_without_macro_mw.json \
	  > $(CHECK_DIR)/ir/without_macro_mw.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/without_macro_mw.out; \
	test $$status -eq 1 && \
	grep -q "dqe_top: sign-off's power is 24.062 mW, 3.000 mW under the 27.062 mW of $(IR_CASES)/top_gated_instances.tsv with 3 mW added to each of its 2 register files and each dqe_slice at 15.954 mW" \
	  $(CHECK_DIR)/ir/without_macro_mw.out && \
	grep -q '^check_ir: FAIL' $(CHECK_DIR)/ir/without_macro_mw.out || exit 1; \
	status=0; \
	$(CHECK_IR) --names dqe_slice dqe_top $(IR_CASE_INSTANCES) $(IR_CASES)/top_gated.json \
	  $(IR_CASES)/slice_report.json > $(CHECK_DIR)/ir/names.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/names.out; \
	test $$status -eq 1 && \
	grep -q '$(IR_CASES)/top_gated.json is of dqe_top, expected dqe_slice' $(CHECK_DIR)/ir/names.out && \
	grep -q '$(IR_CASES)/slice_report.json is of dqe_slice, expected dqe_top' $(CHECK_DIR)/ir/names.out && \
	grep -q '^check_ir: FAIL' $(CHECK_DIR)/ir/names.out || exit 1; \
	status=0; \
	$(CHECK_IR) --names dqe_slice dqe_top_eco2 $(IR_CASE_GATED) $(IR_CASES)/slice_report.json \
	  $(IR_CASES)/top_gated.json > $(CHECK_DIR)/ir/eco_names.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/ir/eco_names.out; \
	test $$status -eq 1 && \
	grep -q '$(IR_CASES)/top_gated.json is of dqe_top, expected dqe_top_eco2' $(CHECK_DIR)/ir/eco_names.out && \
	grep -q '^check_ir: FAIL' $(CHECK_DIR)/ir/eco_names.out

# the drop analysis of the top and of its ECO level, whose grid is the
# top's, fed where the grid stage put the feed points
check-feeds:
	@status=0; \
	for config in signoff/dqe_top.toml signoff/$(ECO_LEVEL).toml; do \
	  python3 scripts/check_feeds.py $$config build/flow/dqe_top/feed_points.txt || status=1; \
	done; \
	exit $$status

check-feeds-bad:
	@mkdir -p $(CHECK_DIR)/feeds; status=0; \
	python3 scripts/check_feeds.py tests/cases/feeds/bad_sources.toml tests/cases/feeds/feed_points.txt \
	  > $(CHECK_DIR)/feeds/bad.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/feeds/bad.out; \
	test $$status -eq 1 && \
	grep -q 'VDD M9 61.560 23.751 written by the grid stage, missing from the sources' $(CHECK_DIR)/feeds/bad.out && \
	grep -q 'VDD M9 61.650 23.751 in the sources, not written by the grid stage' $(CHECK_DIR)/feeds/bad.out && \
	grep -q 'VSS M9 50.760 66.951 written by the grid stage, missing from the sources' $(CHECK_DIR)/feeds/bad.out && \
	grep -q 'FAIL, 3 differences' $(CHECK_DIR)/feeds/bad.out
