# Unit benches outside the sign-off bench, each in the four-state simulator

UNIT_BUILD ?= $(abspath $(or $(BUILD),build))/tests
XBAR_SEEDS ?= 1 2 3
XBAR_FILES ?= tests/xbar.f

.PHONY: test-xbar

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
