# Noise screen of the nets on which a glitch is a failure, on the parasitics with coupling

.PHONY: measure-noise measure-noise-bad

MEASURE_NOISE_LIMIT ?= 0.333
MEASURE_NOISE_BANK_COUPLED ?= $(MEASURE_BUILD)/coupling/bank_coupled.spef
MEASURE_NOISE_TOP_COUPLED ?= $(MEASURE_BUILD)/coupling/top_coupled.spef

# Synchronizers by instance path, and the registers of the reset pipeline behind them. The bank takes its reset
# from the top's reset release as data, through a register of its own.
MEASURE_NOISE_TOP_RESET_SYNCHRONIZERS ?= u_core_reset_sync u_srs_reset_sync u_pred_reset_sync u_reg_reset_sync
MEASURE_NOISE_TOP_BIT_SYNCHRONIZERS ?= u_reg_port.u_acknowledge_sync u_reg_port.u_core_reset_sync \
	u_reg_port.u_request_sync u_reg_port.u_reset_probe_sync u_reg_port.u_reset_answer_sync \
	u_reg_port.u_reset_tick_sync u_reg_port.u_core_in_reset_sync
MEASURE_NOISE_TOP_RESET_REGISTERS ?= u_reset_release.*
MEASURE_NOISE_BANK_RESET_REGISTERS ?= reset_n

# Screen of one level
# $(1) name, $(2) level, $(3) environment of the timer, $(4) the level's parasitics with coupling, $(5) classes that
# must not be empty
define measure_noise
	mkdir -p $(MEASURE_BUILD)/$(1)/$(2)
	rm -f $(foreach file,nets.txt slews.txt screen.txt screen.log,$(MEASURE_BUILD)/$(1)/$(2)/$(file))
	folder=$(MEASURE_BUILD)/$(1)/$(2); \
	if $(call measure_timer,$(MEASURE_DIR)/noise_nets.tcl,$$folder/nets.log,NOISE_LEVEL=$(2) NOISE_REPORTS=$$folder $(3)); then \
		$(MEASURE_PYTHON) $(MEASURE_DIR)/noise_screen.py --level $(2) --spef $(4) --nets $$folder/nets.txt \
			--slews $$folder/slews.txt --limit $(MEASURE_NOISE_LIMIT) --classes $(5) --output $$folder/screen.txt \
			> $$folder/screen.log 2>&1; \
	else \
		grep -h ': FAIL$$' $$folder/nets.log > $$folder/screen.log; \
	fi; \
	grep -hE '^noise nets, ' $$folder/nets.log; grep -hE '^$(2) ' $$folder/screen.log | grep -vE ': (PASS|FAIL)$$'; true
endef

measure_noise_bank = NOISE_BANK_NETLIST=$(1) NOISE_BANK_SPEF=$(2) NOISE_SDC=$(3) \
	NOISE_RESET_REGISTERS="$(MEASURE_NOISE_BANK_RESET_REGISTERS)"

MEASURE_NOISE_BANK_INPUTS = $(call measure_noise_bank,$(MEASURE_BANK_NETLIST),$(MEASURE_NOISE_BANK_COUPLED),$(MEASURE_BANK_SDC))

MEASURE_NOISE_TOP_INPUTS = NOISE_BANK_NETLIST=$(MEASURE_BANK_NETLIST) NOISE_BANK_SPEF=$(MEASURE_NOISE_BANK_COUPLED) \
	NOISE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) NOISE_TOP_SPEF=$(MEASURE_NOISE_TOP_COUPLED) NOISE_SDC=$(MEASURE_TOP_SDC) \
	NOISE_RESET_SYNCHRONIZERS="$(MEASURE_NOISE_TOP_RESET_SYNCHRONIZERS)" \
	NOISE_BIT_SYNCHRONIZERS="$(MEASURE_NOISE_TOP_BIT_SYNCHRONIZERS)" \
	NOISE_RESET_REGISTERS="$(MEASURE_NOISE_TOP_RESET_REGISTERS)"

# Parasitics with coupling, extracted as measure-coupling does where they are missing. They take no prerequisite,
# because the databases' own rules would start the layout flow.
$(MEASURE_BUILD)/coupling/bank_coupled.spef:
	$(call measure_coupling_extract,coupling,bank,$(MEASURE_BANK_DATABASE))

$(MEASURE_BUILD)/coupling/top_coupled.spef:
	$(call measure_coupling_extract,coupling,top,$(MEASURE_TOP_DATABASE))

measure-noise: $(MEASURE_NOISE_BANK_COUPLED) $(MEASURE_NOISE_TOP_COUPLED)
	for pair in "$(MEASURE_NOISE_BANK_COUPLED) $(MEASURE_BANK_DATABASE)" \
			"$(MEASURE_NOISE_TOP_COUPLED) $(MEASURE_TOP_DATABASE)"; do \
		set -- $$pair; \
		test $$1 -nt $$2 || { echo "noise screen: $$1 is older than $$2, make measure-coupling first: FAIL"; exit 1; }; \
	done
	$(call measure_noise,noise,bank,$(MEASURE_NOISE_BANK_INPUTS),$(MEASURE_NOISE_BANK_COUPLED),clock reset scan_enable)
	$(call measure_noise,noise,top,$(MEASURE_NOISE_TOP_INPUTS),$(MEASURE_NOISE_TOP_COUPLED),clock reset scan_enable synchronizer)
	$(call measure_verdict,$(MEASURE_BUILD)/noise/bank/screen.log $(MEASURE_BUILD)/noise/top/screen.log,0)

# A small bank whose clock net runs beside a data input
MEASURE_NOISE_BAD_CASE := $(MEASURE_CASES)/noise_clock_coupled
MEASURE_NOISE_BAD_INPUTS = $(call measure_noise_bank,$(MEASURE_NOISE_BAD_CASE).v,$(MEASURE_NOISE_BAD_CASE).spef,$(MEASURE_NOISE_BAD_CASE).sdc)

measure-noise-bad:
	$(call measure_noise,noise_bad,bank,$(MEASURE_NOISE_BAD_INPUTS),$(MEASURE_NOISE_BAD_CASE).spef,clock reset scan_enable)
	$(call measure_verdict,$(MEASURE_BUILD)/noise_bad/bank/screen.log,0)
