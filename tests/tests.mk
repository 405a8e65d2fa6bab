# Unit benches outside the sign-off bench, each in the four-state simulator

UNIT_BUILD ?= $(abspath $(or $(BUILD),build))/tests
XBAR_SEEDS ?= 1 2 3
XBAR_FILES ?= tests/xbar.f
BANK_JOBS_SEEDS ?= 1 2
BANK_JOBS_FILES ?= tests/bank_jobs.f
TOP_GATES_FILES ?= tests/top_gates.f
TOP_GATES_SEED ?= 1
REG_PORT_FILES ?= tests/reg_port.f
REG_PORT_SEEDS ?= 1 2 3 4
REG_PORT_LATE_SEEDS ?= 5 6 7
REG_PORT_BAD_SEED ?= 1
REG_PORT_SCENARIOS ?= 20000

# Runs of the top gate bench, each with the closed run that every gate must reach in its stall: a few hundred
# cycles under the stall of 1,500 cycles and the idle spell of 2,000
TOP_GATES_RUNS ?= stalled_fill:1200 drained:1700
TOP_GATES_DRAINED_CLOSED = $(patsubst drained:%,%,$(filter drained:%,$(TOP_GATES_RUNS)))

.PHONY: test-xbar test-bank-jobs test-bank-jobs-bad test-top-gates test-top-gates-bad test-reg-port test-reg-port-bad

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

# Register port crossing under host traffic, core resets and port resets. Seeds 1 to 4 give reg_clk periods of 4,
# 9.7 and 41.3 ns and one drawn from 4 to 60 ns, and so on in turn. The runs of REG_PORT_LATE_SEEDS put a
# synchronizer model ahead of the RTL whose first stage may take a late change one edge later. A run passes only
# when its log ends with BENCH PASS.
# $(1) file list, $(2) seed, $(3) run name
reg_port_run = list=$(UNIT_BUILD)/$(3).f; log=$(UNIT_BUILD)/$(3).log; \
  printf '%s\n' "-f $(1)" +scenarios=$(REG_PORT_SCENARIOS) > $$list; \
  $(call unit_bench,reg_port_tb,$$list,$(2),$$log)

test-reg-port:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' tests/cases/sync_bit_late.sv '-f $(REG_PORT_FILES)' > $(UNIT_BUILD)/reg_port_late.f
	@for run in $(addprefix two_stage:,$(REG_PORT_SEEDS)) $(addprefix late:,$(REG_PORT_LATE_SEEDS)); do \
	  model=$${run%%:*}; seed=$${run##*:}; files=$(REG_PORT_FILES); \
	  if [ $$model = late ]; then files=$(UNIT_BUILD)/reg_port_late.f; fi; \
	  $(call reg_port_run,$$files,$$seed,reg_port_tb.$$model.seed$$seed) || \
	    { tail -n 20 $$log; echo "test-reg-port: $$model seed $$seed failed, see $$log" >&2; exit 1; }; \
	  if grep -q "BENCH FAIL\|BENCH ERROR" $$log || [ "$$(grep -v '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 20 $$log; echo "test-reg-port: $$model seed $$seed failed, see $$log" >&2; exit 1; \
	  fi; \
	  echo "test-reg-port: $$model seed $$seed passed, $$(grep -o 'reg_clk period [0-9.]* ns' $$log)"; \
	done

# Must fail: a core reset flag that clears at the first clk edge after the reset with the request seen low. The
# target passes only when the run fails on a request raised before the port could see a core reset and carried
# out after it.
test-reg-port-bad:
	@mkdir -p $(UNIT_BUILD)
	@printf '%s\n' tests/cases/reg_port_one_way.sv '-f $(REG_PORT_FILES)' > $(UNIT_BUILD)/reg_port_bad.f
	@$(call reg_port_run,$(UNIT_BUILD)/reg_port_bad.f,$(REG_PORT_BAD_SEED),reg_port_tb.bad); \
	if grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
	   && grep -q "before the fourth reg_clk edge after the core reset at .*, carried out after that reset" $$log; then \
	  echo "test-reg-port-bad: the run failed on a request carried out after the core reset that it raced"; \
	else \
	  tail -n 20 $$log; \
	  echo "test-reg-port-bad: the run did not fail on the one-way core reset flag, see $$log" >&2; exit 1; \
	fi
