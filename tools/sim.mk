# testbench runs: every run in Verilator as sign-off runs them, the same runs
# in Poppy, and the short four-state run that looks for unknown control
# outputs after reset

SIM_DIR := build/tb
SIM_JOBS ?= 2
# the four-state simulator keeps a helper busy beside its own threads, so one
# thread of each kind stays within two cores
POPPY_THREADS ?= 1
SIM_PERIOD_NS ?= 1.111

SIM_RTL = rtl/dqe_pkg.sv $(filter-out rtl/dqe_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
SIM_TB = tb/dqe_tb_pkg.sv tb/dqe_tb_memory.sv tb/dqe_reference_queue.sv tb/dqe_reference.sv \
         tb/dqe_tb_host.sv tb/dqe_tb_consumer.sv tb/dqe_tb_cfg.sv tb/dqe_tb_pbuf.sv tb/dqe_tb.sv

# one word a run, its plusargs joined by '@'; the resets run starts from a
# random state (Verilator's random reset at run time, Poppy's random two-state
# start)
BENCH_RUNS := \
  +test=workload \
  +test=latency,stalled_port_holdings \
  +test=drain \
  +test=resets,error_record_reset@+seed=3@+verilator+rand+reset+2@+verilator+seed+3 \
  +test=core_reset_traffic,reg_reset_slice_access@+seed=4 \
  +test=reg_handshake_reset@+seed=5 \
  +test=port_binding,stalled_port,slow_port_fairness,two_stalled_ports,stalled_in_turn,full_receive_buffer,three_ready_ports,slow_port_turns,stalled_port_rates@+seed=6 \
  +test=ar_backpressure,pending_disable,fetch_wait,stray_beat,fetch_neighbour_turns@+seed=7 \
  +test=count_wrap,register_map,error_record_clear,error_record_collision@+seed=8 \
  +test=all_queues,error_response@+seed=9 \
  +test=reinit_outstanding,disable_in_flight,control_port_change,slice_collision,slow_port_neighbours@+seed=10 \
  +test=event_burst,late_link,slow_ports_turns@+seed=11

VERILATOR_BENCH := $(SIM_DIR)/verilator/Vdqe_tb

.PHONY: bench bench-build bench-poppy xcheck xcheck-case

bench-build: $(VERILATOR_BENCH)

$(VERILATOR_BENCH): $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	  -Mdir $(SIM_DIR)/verilator --top-module dqe_tb $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/verilator_build.log; exit 1; }

# each run from the project's root with +period_ns last; a run passes when
# its last line is BENCH PASS
bench: $(VERILATOR_BENCH)
	@mkdir -p $(SIM_DIR)/runs
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr @ ' ') +period_ns=$(SIM_PERIOD_NS)"; \
	  name=$$(echo $$run | tr @ , | sed 's/+//g; s/[^A-Za-z0-9_=,.]/_/g'); \
	  log=$(SIM_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BENCH) $$args > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$${last%% *}" = "BENCH" ] && echo "$$last" | grep -q '^BENCH PASS' \
	     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %6.2f s  %s\n' $$verdict $$seconds "$$args"; \
	  grep '^FIGURE' $$log | sed 's/^/         /'; \
	  if [ $$verdict = FAIL ]; then grep 'BENCH FAIL\|%Error' $$log | head -5 | sed 's/^/         /'; fi; \
	done; \
	printf 'all runs: %.2f s\n' $$total; \
	exit $$failed

bench-poppy:
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr @ ' ' | sed 's/+verilator+[^ ]*//g') +period_ns=$(SIM_PERIOD_NS)"; \
	  name=$$(echo $$run | tr @ , | sed 's/+//g; s/[^A-Za-z0-9_=,.]/_/g'); \
	  log=$(SIM_DIR)/poppy/$$name.log; \
	  start=$$(date +%s); \
	  if echo "$$run" | grep -q 'rand+reset'; then random="--two-state=random:3 --two-state-module dqe_top"; else random=""; fi; \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top dqe_tb --seed 1 --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) $$random $$args > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %5d s  %s %s\n' $$verdict $$(( $$(date +%s) - start )) "$$random" "$$args"; \
	  grep '^FIGURE' $$log | sed 's/^/         /'; \
	  if [ $$verdict = FAIL ]; then grep 'BENCH FAIL\|rror' $$log | head -5 | sed 's/^/         /'; fi; \
	done; \
	exit $$failed

# four states from the start: no control output may be unknown once its
# domain has been reset. The ECO level runs the patched copy, its RTL and
# testbench as its design description lists them, with the copy's models.
ECO_DESIGN := build/eco/design.json
ECO_FILE_LIST := import glob, json, sys; design = json.load(open(sys.argv[1])); \
  print(*design["files"], *sorted(glob.glob("build/eco/rtl/models/*.sv")), *design["bench"]["files"], sep="\n")

xcheck: $(ECO_DESIGN)
	@mkdir -p $(SIM_DIR)/xcheck/dqe_top_eco2
	@printf '%s\n' $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/xcheck/files.f
	@python3 -c '$(ECO_FILE_LIST)' $(ECO_DESIGN) > $(SIM_DIR)/xcheck/dqe_top_eco2/files.f \
	  || { echo "xcheck: dqe_top_eco2: FAIL, no file list from $(ECO_DESIGN)"; exit 1; }
	@status=0; \
	for run in dqe_top:$(SIM_DIR)/xcheck dqe_top_eco2:$(SIM_DIR)/xcheck/dqe_top_eco2; do \
	  level=$${run%%:*}; folder=$${run#*:}; \
	  poppy sim -f $$folder/files.f --top dqe_tb --seed 1 --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	    +test=xcheck +period_ns=$(SIM_PERIOD_NS) > $$folder/xcheck.log 2>&1; \
	  result=$$?; grep 'BENCH\|unknown' $$folder/xcheck.log | head -20; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$folder/xcheck.log; then \
	    echo "xcheck: $$level: PASS, from $$folder/files.f"; \
	  else \
	    echo "xcheck: $$level: FAIL, exit $$result, see $$folder/xcheck.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# the same check on a bad input, the outputs before any reset, must fail
xcheck-case:
	@mkdir -p $(SIM_DIR)/xcheck
	@printf '%s\n' $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/xcheck/files.f
	@if poppy sim -f $(SIM_DIR)/xcheck/files.f --top dqe_tb --seed 1 --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	  -f tests/cases/bench/xcheck_before_reset.f +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/xcheck/case.log 2>&1; \
	  then echo "xcheck-case: the check passed on outputs before reset"; exit 1; \
	  else grep -m 3 'unknown' $(SIM_DIR)/xcheck/case.log; echo "xcheck-case: failed as it must"; fi

# scan shift runs of the routed netlists: four states, no timing, from the
# file list $(1)
SCAN_SIM_THREADS ?= 3
scan_simulate = poppy sim -f $(1) --top scan_tb --timescale 1ns/1ps -nospecify --seed 1 \
  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)
