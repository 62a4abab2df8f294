# clock gating of the register files, its check and the power it gives

RF_ACTIVITY_DIR := build/rf_activity
RF_ACTIVITY_TB := tb/dqe_tb_rf_activity.sv
RF_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# the sign-off run whose power report gives the logic other than the register
# files, a folder holding dqe_slice/ and dqe_top/
RF_POWER_BASE ?= $(SIGNOFF_OUT)

# the workload as sign-off's power analysis runs it
RF_ACTIVITY_ARGS := +verilator+seed+1 +test=workload +period_ns=$(SIM_PERIOD_NS)

RF_BAD_RTL_DIR := $(RF_ACTIVITY_DIR)/bad/rtl
RF_BAD_RTL := $(patsubst rtl/%,$(RF_BAD_RTL_DIR)/%,$(SIM_RTL))

.PHONY: rf-activity rf-activity-bad

# $(1) folder, $(2) RTL
define rf_activity_bench
	@mkdir -p $(1)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	  -Mdir $(1)/verilator --top-module dqe_tb $(2) $(SIM_TB) $(RF_ACTIVITY_TB) > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; exit 1; }
endef

$(RF_ACTIVITY_DIR)/good/verilator/Vdqe_tb: $(SIM_RTL) $(SIM_TB) $(RF_ACTIVITY_TB)
	$(call rf_activity_bench,$(RF_ACTIVITY_DIR)/good,$(SIM_RTL))

# The run passes like a bench run, and every one of the 42 register files
# must have printed its counts.
rf-activity: $(RF_ACTIVITY_DIR)/good/verilator/Vdqe_tb
	@log=$(RF_ACTIVITY_DIR)/good/workload.log; \
	$< $(RF_ACTIVITY_ARGS) > $$log 2>&1; status=$$?; \
	grep 'RF_GATING\|BENCH' $$log | head -10; \
	macros=$$(grep -c '^RF_ACCESS ' $$log); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log \
	   || [ $$macros -ne 42 ]; then \
	  echo "rf-activity: FAIL, exit $$status, $$macros register files counted, see $$log"; exit 1; \
	fi; \
	echo "rf-activity: PASS, gating held on 42 register files over $(RF_ACTIVITY_ARGS)"; \
	python3 scripts/rf_power.py --counts $$log --release $(RF_POWER_BASE) $(addprefix --liberty ,$(RF_LIBERTY)) \
	  > $(RF_ACTIVITY_DIR)/power.txt; status=$$?; \
	cat $(RF_ACTIVITY_DIR)/power.txt; \
	exit $$status

# One broken copy of the RTL serves every case, each fault armed by its own
# plusarg (+rf_fault=NAME), so the cases share one build. In the 64x64
# wrappers the read or the write gate is held open, so its port clock runs in
# cycles without an access, or the macro's read data follows each write while
# the read port is idle.
RF_BAD_CASES := tests/cases/bench/rf_gate_faults.sed tests/cases/bench/rf_read_data_fault.sed

$(RF_BAD_RTL_DIR)/dqe_rf_64x64.sv: $(SIM_RTL) $(RF_BAD_CASES)
	rm -rf $(RF_BAD_RTL_DIR)
	mkdir -p $(RF_BAD_RTL_DIR)
	cp -r rtl/. $(RF_BAD_RTL_DIR)/
	sed -i -f tests/cases/bench/rf_read_data_fault.sed $(RF_BAD_RTL_DIR)/models/fakeregfile_64x64.sv
	sed -i -f tests/cases/bench/rf_gate_faults.sed $@
	test $$(cat $@ $(RF_BAD_RTL_DIR)/models/fakeregfile_64x64.sv | grep -c 'rf_fault=') -eq 3 \
	  || { echo "rf-activity-bad: the faults did not all go into $(RF_BAD_RTL_DIR)"; rm -f $@; exit 1; }

$(RF_ACTIVITY_DIR)/bad/verilator/Vdqe_tb: $(RF_BAD_RTL_DIR)/dqe_rf_64x64.sv $(SIM_TB) $(RF_ACTIVITY_TB)
	$(call rf_activity_bench,$(RF_ACTIVITY_DIR)/bad,$(RF_BAD_RTL))

# A case passes when its run stops on the message given and on no other
# error of the checker, the simulator or the bench.
# $(1) fault, $(2) message
define rf_activity_case
	@log=$(RF_ACTIVITY_DIR)/bad/$(1).log; \
	$< $(RF_ACTIVITY_ARGS) +rf_fault=$(1) > $$log 2>&1; status=$$?; \
	grep -m 3 'RF_GATING' $$log; \
	others=$$(grep 'RF_GATING\|%Error\|BENCH' $$log | grep -v 'RF_GATING .*: $(2)\|Verilog \$$stop'); \
	if [ $$status -ne 0 ] && grep -q 'RF_GATING .*: $(2)' $$log && [ -z "$$others" ]; then \
	  echo "rf-activity-bad: $(1): failed on its own assertion as it must"; \
	else \
	  echo "rf-activity-bad: $(1): FAIL, exit $$status, not stopped by its own assertion alone, see $$log"; \
	  echo "$$others" | head -5; exit 1; \
	fi
endef

rf-activity-bad: $(RF_ACTIVITY_DIR)/bad/verilator/Vdqe_tb
	$(call rf_activity_case,read_gate,[0-9]* rclk edges in a cycle with read_enable 0)
	$(call rf_activity_case,write_gate,[0-9]* wclk edges in a cycle with write_enable 0)
	$(call rf_activity_case,read_data,read_data changed from [0-9a-f]* to [0-9a-f]* with the read port idle)

# register file power of the block from sign-off's power reports of the
# slice and the top, each slice copy at the slice's own figure as sign-off
# counts it, and again with the ECO level in the top's place
RF_POWER_MAX_MW := 30
RF_POWER_REPORTS := $(SIGNOFF_OUT)/dqe_slice/power/instances.tsv $(SIGNOFF_OUT)/dqe_top/power/instances.tsv
RF_POWER_TOPS := dqe_top dqe_top_eco2
CHECK_RF_POWER = python3 scripts/check_rf_power.py --max-mw $(RF_POWER_MAX_MW)

.PHONY: check-rf-power check-rf-power-bad

check-rf-power:
	@status=0; \
	for top in $(RF_POWER_TOPS); do \
	  echo "check-rf-power: dqe_slice and $$top"; \
	  $(CHECK_RF_POWER) --slice $(word 1,$(RF_POWER_REPORTS)) --top $(SIGNOFF_OUT)/$$top/power/instances.tsv || status=1; \
	done; \
	exit $$status

# a slice report whose first register file draws 10 mW more, and one that
# has lost a register file, must both fail
check-rf-power-bad:
	@mkdir -p $(RF_ACTIVITY_DIR)/power_bad
	@awk -F'\t' 'BEGIN { OFS = "\t" } /fakeregfile_/ && !done { $$6 += 0.010; done = 1 } { print }' \
	  $(word 1,$(RF_POWER_REPORTS)) > $(RF_ACTIVITY_DIR)/power_bad/hot.tsv
	@awk -F'\t' '/fakeregfile_/ && !done { done = 1; next } { print }' \
	  $(word 1,$(RF_POWER_REPORTS)) > $(RF_ACTIVITY_DIR)/power_bad/short.tsv
	@for case in hot short; do \
	  if $(CHECK_RF_POWER) --slice $(RF_ACTIVITY_DIR)/power_bad/$$case.tsv --top $(word 2,$(RF_POWER_REPORTS)) \
	       > $(RF_ACTIVITY_DIR)/power_bad/$$case.out 2>&1; then \
	    echo "check-rf-power-bad: FAIL, the $$case report passed"; exit 1; \
	  fi; \
	  tail -1 $(RF_ACTIVITY_DIR)/power_bad/$$case.out; \
	done; \
	echo "check-rf-power-bad: both broken reports failed as they must"
