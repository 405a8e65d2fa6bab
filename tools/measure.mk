# Simulator and layout-tool commands of the project's own measurements (scripts/measure/measure.mk)

SIM ?= poppy
PNR ?= laypnr
MEASURE_TIMEOUT ?= 1800

# Two-state build of bench $(1) from file list $(2) into folder $(3), logged to $(4); more options in $(5)
measure_build = timeout $(MEASURE_TIMEOUT) $(SIM) verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	$(5) --top-module $(1) -f $(2) -Mdir $(3) > $(4) 2>&1

# Options of a build whose bench writes SAIF, for the RTL and for the netlists. Netlist nets and cell instances
# named by synthesis begin with an underscore, which the simulator leaves out of its trace unless told.
measure_saif_rtl = --trace-saif --trace-max-array 128 --trace-max-width 4096
measure_saif_netlist = --trace-saif --trace-underscore

# Run of a two-state build in folder $(1) of bench $(2), with plusargs $(3), logged to $(4)
measure_run = timeout $(MEASURE_TIMEOUT) $(1)/V$(2) $(3) > $(4) 2>&1

# Four-state run of bench $(1) from file list $(2) with seed $(3), logged to $(4)
measure_four_state = timeout $(MEASURE_TIMEOUT) $(SIM) sim --threads 1 -f $(2) --top $(1) --seed $(3) > $(4) 2>&1

# Timing or power script $(1) in the layout tool, logged to $(2), with environment $(3)
measure_timer = $(3) timeout $(MEASURE_TIMEOUT) $(PNR) -exit $(1) > $(2) 2>&1
