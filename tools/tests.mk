# Simulator command of the unit benches (tests/tests.mk)

SIM ?= poppy
UNIT_BENCH_TIMEOUT ?= 600

# Four-state run of bench $(1) from file list $(2) with seed $(3), logged to $(4)
unit_bench = timeout $(UNIT_BENCH_TIMEOUT) $(SIM) sim --threads 1 -f $(2) --top $(1) --seed $(3) +seed=$(3) > $(4) 2>&1
