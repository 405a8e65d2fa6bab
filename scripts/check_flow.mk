# Checks of each level's layout results, and the planted faults that they must report

CHECK_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_FLOW_ROOT := $(abspath $(CHECK_FLOW_DIR)/..)
CHECK_FLOW_BUILD ?= $(abspath $(or $(BUILD),$(CHECK_FLOW_ROOT)/build))
CHECK_FLOW_STAGE ?= finish
CHECK_FLOW_PYTHON ?= $(or $(PYTHON),python3)
CHECK_FLOW_CASE := $(CHECK_FLOW_ROOT)/tests/cases/flow_faults

define check_flow_rules
check-flow-$(1):
	$(CHECK_FLOW_PYTHON) $(CHECK_FLOW_DIR)/check_flow.py $(1) --build $(CHECK_FLOW_BUILD)/$(1) \
		--stage $(CHECK_FLOW_STAGE) --pending $(CHECK_FLOW_ROOT)/signoff/pending
.PHONY: check-flow-$(1)
endef

$(foreach level,bank gyrfalcon,$(eval $(call check_flow_rules,$(level))))

# The checks must fail, and report every line of expected.txt.
check-flow-case:
	@output="$$($(CHECK_FLOW_PYTHON) $(CHECK_FLOW_DIR)/check_flow.py bank --build $(CHECK_FLOW_CASE)/bank \
		--pending $(CHECK_FLOW_CASE)/pending 2>&1)"; status=$$?; printf '%s\n' "$$output"; \
	test $$status = 1 || { echo "the planted faults gave exit $$status"; exit 1; }; \
	while IFS= read -r line; do \
		printf '%s\n' "$$output" | grep -qF -- "$$line" || { echo "not reported: $$line"; exit 1; }; \
	done < $(CHECK_FLOW_CASE)/expected.txt
.PHONY: check-flow-case
