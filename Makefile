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

# Steps of CI; every step runs, and the summary line counts them
TEST_STEPS := model-test cases function test-xbar test-bank-jobs test-top-gates test-top-gates-bad test-reg-port test-reg-port-bad measure-latency measure-xcheck bank-finish bank-views gyrfalcon-finish \
	early-bank early-gyrfalcon bank-check gyrfalcon-check check-floorplan-case check-flow-bank check-flow-gyrfalcon \
	check-flow-case equiv-bank equiv-gyrfalcon equiv-case equiv-fold-bad

# Steps run side by side, each in a make of its own with its output in build/test/STEP.log. A layout step starts
# once the steps whose files it reads have passed, and counts as failed without starting when one of them failed.
# bank-place and gyrfalcon-place let the early checks start before routing; they are not counted, and their
# failure fails the steps that wait for them. TEST_EXTRA_STEPS adds steps, such as a -bad target.
TEST_JOBS ?= 4
TEST_EXTRA_STEPS ?=
TEST_LOGS := $(FLOW_BUILD)/test
test_all_steps := $(TEST_STEPS) $(TEST_EXTRA_STEPS)

test_needs_bank-finish := bank-place
test_needs_early-bank := bank-place
test_needs_bank-check := bank-place
test_needs_bank-views := bank-finish
test_needs_check-flow-bank := bank-finish
test_needs_equiv-bank := bank-finish
test_needs_equiv-case := equiv-bank
test_needs_check-floorplan-case := bank-views
test_needs_gyrfalcon-place := bank-views
test_needs_gyrfalcon-finish := gyrfalcon-place
test_needs_early-gyrfalcon := gyrfalcon-place
test_needs_gyrfalcon-check := gyrfalcon-place
test_needs_check-flow-gyrfalcon := gyrfalcon-finish
test_needs_equiv-gyrfalcon := gyrfalcon-finish

# Every step that the counted ones wait for, and the uncounted among them
test_closure = $(if $(1),$(1) $(call test_closure,$(sort $(foreach step,$(1),$(test_needs_$(step))))))
test_waited := $(sort $(call test_closure,$(test_all_steps)))
test_uncounted := $(filter-out $(test_all_steps),$(test_waited))

$(foreach step,$(test_waited),\
	$(eval $(TEST_LOGS)/$(step).status: $(patsubst %,$(TEST_LOGS)/%.status,$(test_needs_$(step)))))

# A status file holds the step's exit code and its start and end in seconds.
$(TEST_LOGS)/%.status:
	@start=$$(date +%s); blocked=; \
	for need in $(test_needs_$*); do \
	  [ "$$(cut -d' ' -f1 $(TEST_LOGS)/$$need.status)" = 0 ] || blocked="$$blocked $$need"; \
	done; \
	if [ -n "$$blocked" ]; then echo "not started, since$$blocked failed" > $(TEST_LOGS)/$*.log; status=1; \
	else $(MAKE) --no-print-directory -j1 -Onone $* > $(TEST_LOGS)/$*.log 2>&1; status=$$?; fi; \
	echo "$$status $$start $$(date +%s)" > $@; \
	if [ $$status = 0 ]; then echo "step $*: PASS"; \
	else echo "step $*: FAIL, the end of $(TEST_LOGS)/$*.log:"; tail -n 20 $(TEST_LOGS)/$*.log; fi

.PHONY: help test model-test cases function early-bank early-gyrfalcon signoff signoff-bank signoff-gyrfalcon

help:
	@echo "make test       what CI runs: model, bench and mutants, both levels to the finished layout, early"
	@echo "                sign-off, floorplan and flow checks, equivalence"
	@echo "make bank       the bank partition to GDS, with its views for the top"
	@echo "make gyrfalcon  the top level to the assembled GDS"
	@echo "make signoff    both levels from a clean build, the sign-off of each, and the project's own checks"
	@echo "make measure    the project's own measurements on the finished layouts"
	@echo "make handoff    views of both levels, the measurements' reports, pin tables and a manifest in build/handoff"

# The bank's placement comes first, so that the flow starts at once and the simulation steps run beside it
test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@echo "steps side by side: $(TEST_JOBS) jobs, $(THREADS) threads a layout run, logs in $(TEST_LOGS)"
	@-$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target \
		$(patsubst %,$(TEST_LOGS)/%.status,$(test_uncounted) $(test_all_steps))
	@first=$$(cat $(TEST_LOGS)/*.status 2>/dev/null | cut -d' ' -f2 | sort -n | head -1); first=$${first:-0}; \
	passed=0; failed=0; \
	printf '%-24s %-7s %9s %9s\n' step verdict "start min" "took min"; \
	for step in $(test_uncounted) $(test_all_steps); do \
	  read status start end 2>/dev/null < $(TEST_LOGS)/$$step.status || { status=1; start=$$first; end=$$first; }; \
	  if [ "$$status" = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  case " $(test_all_steps) " in \
	    *" $$step "*) if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;; \
	    *) verdict="$$verdict*";; \
	  esac; \
	  awk -v s="$$step" -v v="$$verdict" -v a=$$((start - first)) -v b=$$((end - start)) \
	    'BEGIN { printf "%-24s %-7s %9.1f %9.1f\n", s, v, a / 60, b / 60 }'; \
	done; \
	$(if $(test_uncounted),echo "* not counted: a stage or step that a counted step waits for";) \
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
# A recorded run passes SIGNOFF_FLAGS=--record, which writes its figures to runs/signoff.csv. A release passes
# SIGNOFF_FLAGS=--release, which compares them with the last recorded run; the sign-off refuses the two together.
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

# Hand-off to chip integration
# Each entry is DESTINATION=SOURCE. A file is copied from where the flow or a measurement wrote it, so make first
# remakes a source that is missing or out of date, and stops where nothing can make it.
HANDOFF := $(FLOW_BUILD)/handoff
BANK_FINISH := $(FLOW_BUILD)/bank/finish
TOP_FINISH := $(FLOW_BUILD)/gyrfalcon/finish
TOP_VIEWS_DIR := $(FLOW_BUILD)/gyrfalcon/views
CONSTRAINTS := $(FLOW_ROOT)/constraints

handoff_bank := \
	bank/bank.lef=$(BANK_VIEWS_DIR)/bank.lef \
	bank/bank_SS.lib=$(BANK_VIEWS_DIR)/bank_SS.lib \
	bank/bank_TT.lib=$(BANK_VIEWS_DIR)/bank_TT.lib \
	bank/bank_FF.lib=$(BANK_VIEWS_DIR)/bank_FF.lib \
	bank/bank.gds=$(BANK_FINISH)/final.gds \
	bank/bank.v=$(BANK_FINISH)/final.v \
	bank/bank.spef=$(BANK_FINISH)/final.spef \
	bank/bank_coupled.spef=$(MEASURE_BUILD)/coupling/bank_coupled.spef \
	bank/bank_func.sdc=$(CONSTRAINTS)/bank_func.sdc \
	bank/bank_shift.sdc=$(CONSTRAINTS)/bank_shift.sdc \
	bank/bank_SS_port_latency.txt=$(BANK_VIEWS_DIR)/bank_SS_port_latency.txt \
	bank/bank_TT_port_latency.txt=$(BANK_VIEWS_DIR)/bank_TT_port_latency.txt \
	bank/bank_FF_port_latency.txt=$(BANK_VIEWS_DIR)/bank_FF_port_latency.txt \
	bank/bank_port_budgets.txt=$(BANK_VIEWS_DIR)/bank_port_budgets.txt

handoff_top := \
	gyrfalcon/gyrfalcon.gds=$(TOP_FINISH)/final.gds \
	gyrfalcon/gyrfalcon.v=$(TOP_FINISH)/final.v \
	gyrfalcon/gyrfalcon.spef=$(TOP_FINISH)/final.spef \
	gyrfalcon/gyrfalcon_coupled.spef=$(MEASURE_BUILD)/coupling/top_coupled.spef \
	gyrfalcon/gyrfalcon_func.sdc=$(CONSTRAINTS)/gyrfalcon_func.sdc \
	gyrfalcon/gyrfalcon_shift.sdc=$(CONSTRAINTS)/gyrfalcon_shift.sdc \
	gyrfalcon/gyrfalcon.lef=$(TOP_VIEWS_DIR)/gyrfalcon.lef \
	gyrfalcon/gyrfalcon_SS.lib=$(TOP_VIEWS_DIR)/gyrfalcon_SS.lib \
	gyrfalcon/gyrfalcon_TT.lib=$(TOP_VIEWS_DIR)/gyrfalcon_TT.lib \
	gyrfalcon/gyrfalcon_FF.lib=$(TOP_VIEWS_DIR)/gyrfalcon_FF.lib \
	gyrfalcon/gyrfalcon_SS_arrivals.txt=$(TOP_VIEWS_DIR)/gyrfalcon_SS_arrivals.txt \
	gyrfalcon/gyrfalcon_TT_arrivals.txt=$(TOP_VIEWS_DIR)/gyrfalcon_TT_arrivals.txt \
	gyrfalcon/gyrfalcon_FF_arrivals.txt=$(TOP_VIEWS_DIR)/gyrfalcon_FF_arrivals.txt \
	gyrfalcon/liberty_check.txt=$(MEASURE_LIBERTY_REPORT)

handoff_reports := \
	reports/flat_summary.txt=$(MEASURE_BUILD)/flat/summary.txt \
	reports/flat_func_SS.txt=$(MEASURE_BUILD)/flat/func_SS.txt \
	reports/flat_func_FF.txt=$(MEASURE_BUILD)/flat/func_FF.txt \
	reports/flat_shift_SS.txt=$(MEASURE_BUILD)/flat/shift_SS.txt \
	reports/flat_shift_FF.txt=$(MEASURE_BUILD)/flat/shift_FF.txt \
	reports/bank_read_latency.txt=$(MEASURE_LATENCY_REPORT) \
	reports/idle_power.txt=$(MEASURE_BUILD)/idle/summary.txt \
	reports/idle_power_full.txt=$(MEASURE_BUILD)/idle/full.propagated.txt \
	reports/idle_power_drained.txt=$(MEASURE_BUILD)/idle/idle.propagated.txt \
	reports/idle_power_stalled.txt=$(MEASURE_BUILD)/idle/fill.propagated.txt \
	reports/vt_mix.txt=$(MEASURE_VT_REPORT) \
	reports/scan_chains_bank.txt=$(MEASURE_BUILD)/scan_bank/chain_table.txt \
	reports/scan_chains_gyrfalcon.txt=$(MEASURE_BUILD)/scan_top/chain_table.txt \
	reports/crosstalk_bank.txt=$(MEASURE_BUILD)/crosstalk/bank/summary.txt \
	reports/crosstalk_top.txt=$(MEASURE_BUILD)/crosstalk/top/summary.txt \
	reports/crosstalk_flat.txt=$(MEASURE_BUILD)/crosstalk/flat/summary.txt \
	reports/noise_bank.txt=$(MEASURE_BUILD)/noise/bank/screen.txt \
	reports/noise_gyrfalcon.txt=$(MEASURE_BUILD)/noise/top/screen.txt

handoff_files := $(handoff_bank) $(handoff_top) $(handoff_reports) \
	pins/gyrfalcon_pin_order.txt=$(TOP_FINISH)/pin_order.txt

handoff_destination = $(HANDOFF)/$(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))

define handoff_copy
$(call handoff_destination,$(1)): $(call handoff_source,$(1))
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach file,$(handoff_files),$(eval $(call handoff_copy,$(file))))

# Pin order of the estimator's and the precoder's streams
handoff_pins := pins/srs_pin_order.txt=$(TOP_FINISH)/pin_order.txt pins/pred_pin_order.txt=$(TOP_FINISH)/pin_order.txt
$(HANDOFF)/pins/srs_pin_order.txt $(HANDOFF)/pins/pred_pin_order.txt: $(HANDOFF)/pins/%_pin_order.txt: \
		$(TOP_FINISH)/pin_order.txt scripts/handoff.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py pins --prefix $*_ $< $@

# The manifest names each file's origin and the commit and stage keys that made it, so it is written anew
# every time.
$(HANDOFF)/MANIFEST.rst: $(foreach file,$(handoff_files) $(handoff_pins),$(call handoff_destination,$(file))) \
		scripts/handoff.py FORCE
	$(PYTHON) scripts/handoff.py manifest --root $(FLOW_ROOT) --build $(FLOW_BUILD) --output $@ \
		$(handoff_files) $(handoff_pins)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.rst

# The noise screen's reports, where make measure-noise has not written them yet. It fails while a net stays
# above its threshold, as 6 top nets do in release 1.2, and each report ends with that verdict, so the hand-off
# takes the reports as they are and stops only where one is missing.
NOISE_REPORTS := $(MEASURE_BUILD)/noise/bank/screen.txt $(MEASURE_BUILD)/noise/top/screen.txt
$(NOISE_REPORTS) &:
	$(MAKE) --no-print-directory measure-noise || echo "handoff: the noise screen failed; its reports carry that verdict"
	test -s $(MEASURE_BUILD)/noise/bank/screen.txt
	test -s $(MEASURE_BUILD)/noise/top/screen.txt

# The README's pictures of the top and the bank, drawn small from the finished layouts
.PHONY: picture
picture: gyrfalcon-finish
	mkdir -p doc/images
	IMAGE_PIXELS=480 IMAGE_SUPPLY=0 $(call run_image,$(BUILD)/gyrfalcon/finish/final.def,$(BUILD)/gyrfalcon/finish/readme.png,$(BUILD)/bank/views/bank.lef)
	cp $(BUILD)/gyrfalcon/finish/readme.png doc/images/gyrfalcon.png
	IMAGE_PIXELS=480 $(call run_image,$(BUILD)/bank/finish/final.def,$(BUILD)/bank/finish/readme.png,$(KIT)/lef/fakeram_256x64.lef)
	cp $(BUILD)/bank/finish/readme.png doc/images/bank.png

# The top's spine with the worst crossbar and fill bus victims of the flat crosstalk analysis (green) and their
# aggressors (magenta); it reads the analysis's table, so make measure-crosstalk comes first. The graphical
# session ends with status 0 even on an error, so the picture and the log decide.
BUS_IMAGE := $(BUILD)/gyrfalcon/finish/buses.png
BUS_VICTIMS := $(BUILD)/measure/crosstalk/flat/victims_table.txt
.PHONY: picture-buses
picture-buses: gyrfalcon-finish
	test -s $(BUS_VICTIMS) || { echo "picture-buses: no $(BUS_VICTIMS), make measure-crosstalk first"; exit 1; }
	rm -f $(BUS_IMAGE)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/gyrfalcon/finish/final.def IMAGE_LEFS=$(BUILD)/bank/views/bank.lef \
		IMAGE_VICTIMS=$(BUS_VICTIMS) IMAGE_AREA="0 150 406.08 270" IMAGE_FILE=$(BUS_IMAGE) \
		$(OPENROAD) -gui -no_splash $(FLOW_DIR)/bus_image.tcl > $(BUS_IMAGE:.png=.log) 2>&1
	! grep '^bus picture:' $(BUS_IMAGE:.png=.log)
	test -s $(BUS_IMAGE)
	cp $(BUS_IMAGE) doc/images/gyrfalcon_buses.png
