# Gyrfalcon-CHP: RTL checks, both layout levels, hand-off views and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tools/measure.mk
include scripts/measure/measure.mk
include tools/equiv.mk
include scripts/check_flow.mk
include murphi/model.mk
include tools/tests.mk
include tests/tests.mk

# Steps of CI, in order; every step runs, and the summary line counts them
TEST_STEPS := model-test cases function test-xbar test-bank-jobs measure-latency measure-xcheck bank-finish bank-views gyrfalcon-finish \
	early-bank early-gyrfalcon bank-check gyrfalcon-check check-floorplan-case check-flow-bank check-flow-gyrfalcon \
	check-flow-case equiv-bank equiv-gyrfalcon equiv-case

.PHONY: help test model-test cases function early-bank early-gyrfalcon signoff signoff-bank signoff-gyrfalcon

help:
	@echo "make test       what CI runs: model, bench and mutants, both levels to the finished layout, early"
	@echo "                sign-off, floorplan and flow checks, equivalence"
	@echo "make bank       the bank partition to GDS, with its views for the top"
	@echo "make gyrfalcon  the top level to the assembled GDS"
	@echo "make signoff    both levels from a clean build, the sign-off of each, and the project's own checks"
	@echo "make measure    the project's own measurements on the finished layouts"

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: PASS"; \
		else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model and the bench's case files
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/cases/generate.py --check
	$(PYTHON) tests/cases/generate_protocol.py --check

# Bench, coverage and mutants; each run of the sign-off command gets its own folder
function:
	signoff run signoff/bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bank.function
	signoff run signoff/gyrfalcon.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/gyrfalcon.function

# Constraints and taps on each placed level
early-bank: bank-place
	signoff run signoff/bank.toml --early $(BUILD)/bank/place/place.def --out $(BUILD)/signoff/bank.early

early-gyrfalcon: gyrfalcon-place
	signoff run signoff/gyrfalcon.toml --early $(BUILD)/gyrfalcon/place/place.def --out $(BUILD)/signoff/gyrfalcon.early

# Whole sign-off, the bank first, then the top that takes its views
# A release passes SIGNOFF_FLAGS="--release --record", which also writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-bank: bank bank-views
	signoff run signoff/bank.toml $(SIGNOFF_FLAGS)

signoff-gyrfalcon: gyrfalcon
	signoff run signoff/gyrfalcon.toml $(SIGNOFF_FLAGS)

signoff:
	rm -rf $(BUILD)/bank $(BUILD)/gyrfalcon
	$(MAKE) signoff-bank
	$(MAKE) signoff-gyrfalcon
	$(MAKE) measure

# Hand-off views of both levels, gathered in one folder
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: bank bank-views gyrfalcon
	mkdir -p $(HANDOFF)
	cp $(BUILD)/bank/views/bank.lef $(BUILD)/bank/views/bank_SS.lib $(BUILD)/bank/views/bank_TT.lib \
		$(BUILD)/bank/views/bank_FF.lib $(HANDOFF)/
	for corner in SS TT FF; do cp $(BUILD)/bank/views/bank_$${corner}_port_latency.txt $(HANDOFF)/; done
	for level in bank gyrfalcon; do \
		cp $(BUILD)/$$level/finish/final.gds $(HANDOFF)/$$level.gds && \
		cp $(BUILD)/$$level/finish/final.v $(HANDOFF)/$$level.v && \
		cp $(BUILD)/$$level/finish/final.spef $(HANDOFF)/$$level.spef && \
		cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/; \
	done
	cp $(BUILD)/gyrfalcon/finish/pin_order.txt $(HANDOFF)/gyrfalcon_pin_order.txt
	@ls $(HANDOFF)

# The README's pictures of the top and the bank, drawn small from the finished layouts
.PHONY: picture
picture: gyrfalcon-finish
	mkdir -p doc/images
	IMAGE_PIXELS=480 $(call run_image,$(BUILD)/gyrfalcon/finish/final.def,$(BUILD)/gyrfalcon/finish/readme.png,$(BUILD)/bank/views/bank.lef)
	cp $(BUILD)/gyrfalcon/finish/readme.png doc/images/gyrfalcon.png
	IMAGE_PIXELS=480 $(call run_image,$(BUILD)/bank/finish/final.def,$(BUILD)/bank/finish/readme.png,$(KIT)/lef/fakeram_256x64.lef)
	cp $(BUILD)/bank/finish/readme.png doc/images/bank.png
