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

# One wrapper's read gate is held open, so its read clock runs in cycles
# without a read; the checker must stop the run on that.
$(RF_BAD_RTL_DIR)/dqe_rf_64x64.sv: $(SIM_RTL)
	rm -rf $(RF_BAD_RTL_DIR)
	mkdir -p $(RF_BAD_RTL_DIR)
	cp -r rtl/. $(RF_BAD_RTL_DIR)/
	sed -i '/u_read_gate/,/);/ s/(read_enable)/(1'"'"'b1)/' $@
	grep -A3 u_read_gate $@ | grep -q "(1'b1)" || { echo "rf-activity-bad: read gate enable not found in $@"; rm -f $@; exit 1; }

$(RF_ACTIVITY_DIR)/bad/verilator/Vdqe_tb: $(RF_BAD_RTL_DIR)/dqe_rf_64x64.sv $(SIM_TB) $(RF_ACTIVITY_TB)
	$(call rf_activity_bench,$(RF_ACTIVITY_DIR)/bad,$(RF_BAD_RTL))

rf-activity-bad: $(RF_ACTIVITY_DIR)/bad/verilator/Vdqe_tb
	@log=$(RF_ACTIVITY_DIR)/bad/workload.log; \
	$< $(RF_ACTIVITY_ARGS) > $$log 2>&1; status=$$?; \
	grep -m 3 'RF_GATING' $$log; \
	if [ $$status -ne 0 ] && grep -q 'RF_GATING .*: [0-9]* rclk edges in a cycle with read_enable 0' $$log; then \
	  echo "rf-activity-bad: the held-open read gate failed the check as it must"; \
	else \
	  echo "rf-activity-bad: FAIL, exit $$status, the held-open read gate was not caught, see $$log"; exit 1; \
	fi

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
