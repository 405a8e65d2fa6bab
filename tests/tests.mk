# Unit benches outside the sign-off bench, each in the four-state simulator

UNIT_BUILD ?= $(abspath $(or $(BUILD),build))/tests
XBAR_SEEDS ?= 1 2 3
XBAR_FILES ?= tests/xbar.f
BANK_JOBS_SEEDS ?= 1 2
BANK_JOBS_FILES ?= tests/bank_jobs.f
TOP_GATES_FILES ?= tests/top_gates.f
TOP_GATES_SEED ?= 1

# Runs of the top gate bench, each with the closed run that every gate must reach in its stall: a few hundred
# cycles under the stall of 1,500 cycles and the idle spell of 2,000
TOP_GATES_RUNS ?= stalled_fill:1200 drained:1700
TOP_GATES_DRAINED_CLOSED = $(patsubst drained:%,%,$(filter drained:%,$(TOP_GATES_RUNS)))

.PHONY: test-xbar test-bank-jobs test-bank-jobs-bad test-top-gates test-top-gates-bad

# Crossbar slot order and port 8 traffic, and a bank's response queue.  A run passes only when its log
# ends with BENCH PASS.
test-xbar:
	@mkdir -p $(UNIT_BUILD)
	@for seed in $(XBAR_SEEDS); do \
	  log=$(UNIT_BUILD)/xbar_tb.seed$$seed.log; \
	  $(call unit_bench,xbar_tb,$(XBAR_FILES),$$seed,$$log) || { tail -n 20 $$log; exit 1; }; \
	  if grep -q "BENCH FAIL\|BENCH ERROR" $$log || [ "$$(grep -v '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 20 $$log; echo "test-xbar: seed $$seed failed, see $$log" >&2; exit 1; \
	  fi; \
	  echo "test-xbar: seed $$seed passed"; \
	done

# A bank's job queue: the job command beyond it waits at the xbi link, and every job's words and status come back.
# $(1) target, $(2) file list
define bank_jobs
	@mkdir -p $(UNIT_BUILD)
	@for seed in $(BANK_JOBS_SEEDS); do \
	  log=$(UNIT_BUILD)/$(1).seed$$seed.log; \
	  $(call unit_bench,bank_jobs_tb,$(2),$$seed,$$log) || { tail -n 20 $$log; echo "$(1): seed $$seed failed, see $$log" >&2; exit 1; }; \
	  if grep -q "BENCH FAIL\|BENCH ERROR" $$log || [ "$$(grep -v '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 20 $$log; echo "$(1): seed $$seed failed, see $$log" >&2; exit 1; \
	  fi; \
	  echo "$(1): seed $$seed passed"; \
	done
endef

test-bank-jobs:
	$(call bank_jobs,test-bank-jobs,$(BANK_JOBS_FILES))

# Must fail: a bank control that takes a job command into a full queue
test-bank-jobs-bad:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' rtl/gyrfalcon_pkg.sv tests/cases/bank_jobs_overrun.sv '-y rtl' '-y tb' '+libext+.sv' \
	  tests/bank_jobs_tb.sv > $(UNIT_BUILD)/bank_jobs_bad.f
	$(call bank_jobs,test-bank-jobs-bad,$(UNIT_BUILD)/bank_jobs_bad.f)

# The top's clock gates with the gate checks bound: each run's plusargs go in a file list of its own.
# $(1) target, $(2) file list, $(3) run, $(4) closed run
top_gates_run = list=$(UNIT_BUILD)/$(1).$(3).f; log=$(UNIT_BUILD)/$(1).$(3).log; \
  printf '%s\n' '-f $(2)' +test=$(3) +gate_closed_cycles=$(4) > $$list; \
  $(call unit_bench,top_gates_tb,$$list,$(TOP_GATES_SEED),$$log)

test-top-gates:
	@mkdir -p $(UNIT_BUILD)
	@for run in $(TOP_GATES_RUNS); do \
	  test=$${run%%:*}; closed=$${run##*:}; \
	  $(call top_gates_run,top_gates,$(TOP_GATES_FILES),$$test,$$closed) || \
	    { tail -n 20 $$log; echo "test-top-gates: $$test failed, see $$log" >&2; exit 1; }; \
	  if grep -q "BENCH FAIL\|BENCH ERROR" $$log || [ "$$(grep -v '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 20 $$log; echo "test-top-gates: $$test failed, see $$log" >&2; exit 1; \
	  fi; \
	  echo "test-top-gates: $$test passed"; \
	done

# Must see the bench fail: crossbar stations whose data gate's enable is stuck at 1. The target passes only when
# the drained run fails on that gate, both on the enable check and on the closed run.
test-top-gates-bad:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' rtl/gyrfalcon_pkg.sv tests/cases/top_gate_open.sv '-y rtl' '-y tb' '+libext+.sv' \
	  tests/gate_checks.sv tests/top_gates_tb.sv > $(UNIT_BUILD)/top_gates_bad.f
	@$(call top_gates_run,top_gates_bad,$(UNIT_BUILD)/top_gates_bad.f,drained,$(TOP_GATES_DRAINED_CLOSED)); \
	if grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
	   && grep -q "data gate enable at 1 with no word offered or waiting" $$log \
	   && grep -q "clock gate .*u_data_gate: longest closed run" $$log; then \
	  echo "test-top-gates-bad: the drained run failed on the stuck data gate enable"; \
	else \
	  tail -n 20 $$log; \
	  echo "test-top-gates-bad: the drained run did not fail on the stuck enable, see $$log" >&2; exit 1; \
	fi
