# Unit benches outside the sign-off bench, each in the four-state simulator

UNIT_BUILD ?= $(abspath $(or $(BUILD),build))/tests
XBAR_SEEDS ?= 1 2 3
XBAR_FILES ?= tests/xbar.f
BANK_JOBS_SEEDS ?= 1 2
BANK_JOBS_FILES ?= tests/bank_jobs.f

.PHONY: test-xbar test-bank-jobs test-bank-jobs-bad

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
