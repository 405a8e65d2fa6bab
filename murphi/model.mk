# Protocol models of the crossbar links, the corner turn and port 8, checked outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(or $(BUILD),build))/murphi
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 4

# Runs: name | model | expected result | constants that differ from the model file.
# A run that removes one of the design's rules must end with the error named here.
define MODEL_RUNS
turn                    | messages | pass                                        | READS=0
turn_reads              | messages | pass                                        | READS=2 TARGETS=1
turn_write              | messages | pass                                        | READS=0 WRITES=1 TARGETS=1
port8                   | messages | pass                                        | BANKS=2 TURN_PASS=false ROWS=2 SHARE=2 READS=2 WRITES=1 TARGETS=2
turn_without_slot_rule  | messages | deadlock                                    | READS=0 SLOT_RULE=false
turn_read_waits_for_xbo | messages | deadlock                                    | READS=2 TARGETS=1 READ_WAITS_FOR_XBO=true
turn_short_queue        | messages | read finds the response queue full          | READS=2 TARGETS=1 QUEUE_DEPTH=1
port8_without_credits   | messages | deadlock                                    | BANKS=2 TURN_PASS=false ROWS=2 SHARE=2 READS=2 WRITES=1 TARGETS=2 EGRESS_CREDITS=false
stations                | pipeline | pass                                        | PART=1
bank                    | pipeline | pass                                        | PART=2
bank_pass_first         | pipeline | pass                                        | PART=2 RECEIVE_BEFORE_READ=false
stations_late_stop      | pipeline | second station stop does not match its fill | PART=1 STOP_FROM_NEXT=false
bank_without_sram_check | pipeline | received word meets a pass access on its SRAM | PART=2 RECEIVE_CHECKS_SRAM=false
bank_short_queue        | pipeline | response queue overflows                    | PART=2 QUEUE_DEPTH=2
bank_colliding_map      | pipeline | pass read and write on one SRAM             | PART=2 LANE_DEPTH=4
endef
export MODEL_RUNS

.PHONY: model model-tool

model: SHELL := /bin/bash

model-tool:
	@command -v rumur > /dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null 2>&1 || { echo "rumur is missing and could not be installed" >&2; exit 1; }

# One run at a time, each with its own time limit; every run is reported before the target fails
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@printf '%-28s %12s %8s  %s\n' run states seconds result | tee $(MODEL_BUILD)/summary.txt
	@failed=0; \
	while IFS='|' read -r name model expect settings; do \
	  name=$$(echo $$name); \
	  model=$$(echo $$model); \
	  expect=$$(echo $$expect); \
	  [ -n "$$name" ] || continue; \
	  MODEL_LIMIT=$(MODEL_LIMIT) MODEL_THREADS=$(MODEL_THREADS) \
	    bash $(MODEL_DIR)/check.sh $(MODEL_BUILD) $$name $(MODEL_DIR)/$$model.m "$$expect" $$settings || failed=1; \
	done <<< "$$MODEL_RUNS"; \
	[ $$failed -eq 0 ] || { echo "protocol models failed, see $(MODEL_BUILD)" >&2; exit 1; }
