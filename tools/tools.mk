# Tools of the flow: synthesis gatesyn, place and route laypnr, simulation poppy, equivalence eqcheck

# Threads of every synthesis and layout run
THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PNR_HOOKS := $(abspath $(TOOLS_DIR)/pnr_hooks.tcl)

# Synthesis of level $(1) into folder $(2); extra environment in $(3)
run_synth = mkdir -p $(2) && FLOW_THREADS=$(THREADS) $(3) $(SYNTH) --run-record $(2)/synth.run.json \
	$(TOOLS_DIR)/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1

# Layout script $(3) on level $(1) in folder $(2), logged to $(4); extra environment in $(5)
run_pnr = mkdir -p $(dir $(4)) && FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS) FLOW_LEVEL=$(1) FLOW_BUILD=$(2) $(5) \
	$(PNR) -exit $(3) > $(4) 2>&1

# Picture of DEF $(1) into $(2), with block LEFs $(3)
run_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_LEFS="$(3)" \
	$(OPENROAD) -exit $(FLOW_DIR)/image.tcl > $(2:.png=.log) 2>&1

# Script $(1) in plain OpenROAD, logged to $(2); extra environment in $(3)
run_openroad = $(3) $(OPENROAD) -exit $(1) > $(2) 2>&1

# GDS through KLayout's Python
run_gds = $(LAYOUT_PYTHON) $(FLOW_DIR)/gds.py $(1) > $(2) 2>&1
