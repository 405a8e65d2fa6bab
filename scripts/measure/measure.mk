# The project's own measurements. Needs tools/measure.mk, which holds the simulator and layout-tool commands.

MEASURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MEASURE_ROOT := $(abspath $(MEASURE_DIR)/../..)
MEASURE_BUILD ?= $(MEASURE_ROOT)/build/measure
MEASURE_LAYOUTS ?= $(or $(FLOW_BUILD),$(MEASURE_ROOT)/build)
MEASURE_PYTHON ?= python3
MEASURE_YOSYS ?= yosys
MEASURE_CASES := $(MEASURE_ROOT)/tests/cases
include $(MEASURE_DIR)/noise.mk

# Inputs
MEASURE_BANK_NETLIST ?= $(MEASURE_LAYOUTS)/bank/finish/final.v
MEASURE_BANK_SPEF ?= $(MEASURE_LAYOUTS)/bank/finish/final.spef
MEASURE_TOP_NETLIST ?= $(MEASURE_LAYOUTS)/gyrfalcon/finish/final.v
MEASURE_TOP_SPEF ?= $(MEASURE_LAYOUTS)/gyrfalcon/finish/final.spef
MEASURE_BANK_DATABASE ?= $(MEASURE_LAYOUTS)/bank/finish/final.odb
MEASURE_TOP_DATABASE ?= $(MEASURE_LAYOUTS)/gyrfalcon/finish/final.odb
MEASURE_BANK_SDC ?= $(MEASURE_ROOT)/constraints/bank_func.sdc
MEASURE_TOP_SDC ?= $(MEASURE_ROOT)/constraints/gyrfalcon_func.sdc
MEASURE_VT_INPUTS ?= $(MEASURE_BANK_NETLIST) $(MEASURE_TOP_NETLIST)
MEASURE_FLAT_SDC ?= func $(MEASURE_ROOT)/constraints/gyrfalcon_func.sdc shift $(MEASURE_ROOT)/constraints/gyrfalcon_shift.sdc
MEASURE_POWER_SDC ?= $(MEASURE_ROOT)/constraints/gyrfalcon_func.sdc
MEASURE_LATENCY_CASES ?= single edges
MEASURE_POWER_CASE ?= workload
MEASURE_POWER_SCOPE := power_tb/dut
MEASURE_GATE_CYCLES ?=
MEASURE_JOBS ?= 2
MEASURE_XCHECK_SEEDS ?= 1 2 3
MEASURE_TOP_MODELS ?= $(MEASURE_LAYOUTS)/gyrfalcon/views/gyrfalcon_SS.lib $(MEASURE_LAYOUTS)/gyrfalcon/views/gyrfalcon_FF.lib
MEASURE_TOP_PLAIN_MODELS ?= $(MEASURE_LAYOUTS)/gyrfalcon/views/gyrfalcon_SS_plain.lib \
	$(MEASURE_LAYOUTS)/gyrfalcon/views/gyrfalcon_FF_plain.lib
MEASURE_LIBERTY_PORTS ?= srs_valid srs_last srs_data[0] srs_data[127] srs_ready pred_ready pred_valid pred_last \
	pred_data[0] pred_data[127] reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* rst_n reg_rst_n

# Result lines of logs $(1); passes only where every log holds a PASS line and status $(2) is 0
measure_verdict = for log in $(1); do grep -hE ': (PASS|FAIL)$$' $$log || echo "$$log: no result line: FAIL"; done; \
	test $(2) -eq 0 && for log in $(1); do grep -qE ': PASS$$' $$log || exit 1; done

# Result lines of guard reports $(1), which have no limit. Passes only where every log holds a REPORTED line and
# status $(2) is 0
measure_report_verdict = for log in $(1); do grep -hE ': (REPORTED|FAIL)$$' $$log || echo "$$log: no result line: FAIL"; done; \
	test $(2) -eq 0 && for log in $(1); do grep -qE ': REPORTED$$' $$log || exit 1; done

# File list of the top RTL with bench $(1) and files $(2) ahead of the library folders, into $(3)
measure_rtl_list = mkdir -p $(dir $(3)) && printf '%s\n' $(MEASURE_ROOT)/rtl/gyrfalcon_pkg.sv $(2) \
	'-y $(MEASURE_ROOT)/rtl' '-y $(MEASURE_ROOT)/tb' '+libext+.sv' $(1) > $(3)

.PHONY: measure measure-latency measure-xcheck measure-vt measure-flat measure-idle measure-scan \
	measure-scan-bank measure-scan-top measure-latency-bad measure-xcheck-bad measure-vt-bad measure-flat-bad \
	measure-flat-slow-hold-bad \
	measure-idle-bad measure-scan-bad measure-coupling measure-coupling-bad measure-sram measure-sram-bad \
	measure-liberty measure-liberty-bad measure-idle-gate measure-idle-gate-bad measure-idle-edges-bad \
	measure-idle-top-bad measure-idle-gate-top-bad measure-crosstalk measure-crosstalk-overlap measure-crosstalk-bad \
	measure-crosstalk-overlap-bad measure-crosstalk-ground-bad measure-crosstalk-links-bad measure-bank-views measure-bank-views-bad \
	measure-hold-buffers measure-hold-buffers-bad

measure: measure-latency measure-xcheck measure-vt measure-flat measure-idle measure-idle-gate measure-scan \
	measure-crosstalk measure-bank-views

# Bank read latency
# $(1) name, $(2) files ahead of the RTL folders
define measure_latency
	$(call measure_rtl_list,$(MEASURE_DIR)/latency_tb.sv,$(2),$(MEASURE_BUILD)/$(1)/files.f)
	$(call measure_build,latency_tb,$(MEASURE_BUILD)/$(1)/files.f,$(MEASURE_BUILD)/$(1)/obj,$(MEASURE_BUILD)/$(1)/build.log) \
		|| { echo "bank read latency: bench does not build, see $(MEASURE_BUILD)/$(1)/build.log: FAIL"; exit 1; }
	cd $(MEASURE_ROOT) && status=0; rm -f $(MEASURE_BUILD)/$(1)/latency.txt; for name in $(MEASURE_LATENCY_CASES); do \
		$(call measure_run,$(MEASURE_BUILD)/$(1)/obj,latency_tb,+case_dir=$(MEASURE_CASES) +case=$$name,$(MEASURE_BUILD)/$(1)/$$name.log) || status=1; \
		grep -B12 -E '^bank read latency' $(MEASURE_BUILD)/$(1)/$$name.log | grep -vE '^(bank read latency|\[)'; \
		{ echo "case $$name"; grep -B12 -E '^bank read latency' $(MEASURE_BUILD)/$(1)/$$name.log | grep -vE '^\['; echo; } \
			>> $(MEASURE_BUILD)/$(1)/latency.txt; \
	done; $(call measure_verdict,$(foreach name,$(MEASURE_LATENCY_CASES),$(MEASURE_BUILD)/$(1)/$(name).log),$$status)
endef

measure-latency:
	$(call measure_latency,latency,)

measure-latency-bad:
	$(call measure_latency,latency_bad,$(MEASURE_CASES)/latency_slow_station.sv)

# Control outputs after reset, four-state
# $(1) name, $(2) files ahead of the RTL folders
define measure_xcheck
	$(call measure_rtl_list,$(MEASURE_DIR)/xcheck_tb.sv,$(2),$(MEASURE_BUILD)/$(1)/files.f)
	cd $(MEASURE_ROOT) && status=0; for seed in $(MEASURE_XCHECK_SEEDS); do \
		$(call measure_four_state,xcheck_tb,$(MEASURE_BUILD)/$(1)/files.f,$$seed,$(MEASURE_BUILD)/$(1)/seed$$seed.log) \
		|| status=1; done; \
	$(call measure_verdict,$(foreach seed,$(MEASURE_XCHECK_SEEDS),$(MEASURE_BUILD)/$(1)/seed$(seed).log),$$status)
endef

measure-xcheck:
	$(call measure_xcheck,xcheck,)

measure-xcheck-bad:
	$(call measure_xcheck,xcheck_bad,$(MEASURE_CASES)/xcheck_reset_release.sv)

# Threshold-voltage mix
measure-vt:
	mkdir -p $(MEASURE_BUILD)/vt
	$(MEASURE_PYTHON) $(MEASURE_DIR)/vt_mix.py $(MEASURE_VT_INPUTS) > $(MEASURE_BUILD)/vt/vt_mix.txt; status=$$?; \
	cat $(MEASURE_BUILD)/vt/vt_mix.txt; exit $$status

measure-vt-bad:
	$(MEASURE_PYTHON) $(MEASURE_DIR)/vt_mix.py $(MEASURE_CASES)/vt_mix_slvt.v

# Flat timing across both levels
# $(1) name, $(2) modes and their SDC files
define measure_flat
	mkdir -p $(MEASURE_BUILD)/$(1)
	$(call measure_timer,$(MEASURE_DIR)/flat_timing.tcl,$(MEASURE_BUILD)/$(1)/flat.log,FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
		FLAT_TOP_SPEF=$(MEASURE_TOP_SPEF) FLAT_BANK_NETLIST=$(MEASURE_BANK_NETLIST) FLAT_BANK_SPEF=$(MEASURE_BANK_SPEF) \
		FLAT_SDC="$(2)" FLAT_REPORTS=$(MEASURE_BUILD)/$(1)) ; status=$$?; \
	grep -E '^(func|shift|top) ' $(MEASURE_BUILD)/$(1)/flat.log; \
	$(call measure_verdict,$(MEASURE_BUILD)/$(1)/flat.log,$$status)
endef

measure-flat:
	$(call measure_flat,flat,$(MEASURE_FLAT_SDC))

measure-flat-bad:
	$(call measure_flat,flat_bad,func $(MEASURE_CASES)/flat_fast_clock.sdc)

measure-flat-slow-hold-bad:
	$(call measure_flat,flat_slow_hold_bad,func $(MEASURE_CASES)/flat_slow_hold.sdc)

# Hold buffers of the top by the class of path they serve and the modes and corners that need each, a guard
# report. It times the top on the bank's views, with the layout flow's hooks, as the repair that added them did.
MEASURE_HOLD_SDC ?= func $(MEASURE_ROOT)/constraints/gyrfalcon_func.sdc shift $(MEASURE_ROOT)/constraints/gyrfalcon_shift.sdc
MEASURE_HOLD_PATTERN ?= hold*

# $(1) name, $(2) modes and their SDC files
define measure_hold_buffers
	mkdir -p $(MEASURE_BUILD)/$(1)
	$(call measure_timer,$(MEASURE_DIR)/hold_buffers.tcl,$(MEASURE_BUILD)/$(1)/hold.log,HOLD_NETLIST=$(MEASURE_TOP_NETLIST) \
		HOLD_SPEF=$(MEASURE_TOP_SPEF) HOLD_BANK_VIEWS="$(MEASURE_BANK_VIEWS)" HOLD_SDC="$(2)" \
		HOLD_PATTERN='$(MEASURE_HOLD_PATTERN)' HOLD_HOOKS=$(PNR_HOOKS) HOLD_REPORTS=$(MEASURE_BUILD)/$(1)) ; status=$$?; \
	grep -E '^(hold buffers: [0-9]+ cells|class|scan|into_banks|out_of_banks|ports|spine|worst|unclassified) ' \
		$(MEASURE_BUILD)/$(1)/hold.log; \
	$(call measure_report_verdict,$(MEASURE_BUILD)/$(1)/hold.log,$$status)
endef

measure-hold-buffers:
	$(call measure_hold_buffers,hold_buffers,$(MEASURE_HOLD_SDC))

# Without port delays the buffers on the port paths serve no timed path.
measure-hold-buffers-bad:
	$(call measure_hold_buffers,hold_buffers_bad,func $(MEASURE_CASES)/hold_ports_untimed.sdc)

# Models of the kit's cells for netlist simulation
MEASURE_CELLS := $(MEASURE_BUILD)/cells/cells.v
$(MEASURE_CELLS): $(MEASURE_DIR)/cell_models.tcl
	mkdir -p $(@D)
	CELL_MODELS=$@ $(MEASURE_YOSYS) -q -c $< > $(@D)/cells.log 2>&1

# Idle power against full load
# RTL activity of runs that end at the windows' edges, mapped onto the final netlists' registers.
MEASURE_POWER_EDGES := fill_start fill_end full_start full_end idle_start idle_end
MEASURE_POWER_WINDOWS := fill full idle

# $(1) name, $(2) files ahead of the RTL folders
define measure_idle_rtl
	$(call measure_rtl_list,$(MEASURE_DIR)/power_tb.sv,$(2),$(MEASURE_BUILD)/$(1)/files.f)
	$(call measure_build,power_tb,$(MEASURE_BUILD)/$(1)/files.f,$(MEASURE_BUILD)/$(1)/obj,$(MEASURE_BUILD)/$(1)/build.log,$(measure_saif_rtl)) \
		|| { echo "idle power: bench does not build, see $(MEASURE_BUILD)/$(1)/build.log: FAIL"; exit 1; }
	cd $(MEASURE_ROOT) && for edge in $(MEASURE_POWER_EDGES); do \
		$(call measure_run,$(MEASURE_BUILD)/$(1)/obj,power_tb,+case_dir=$(MEASURE_CASES) +case=$(MEASURE_POWER_CASE) +stop=$$edge \
			+activity=$(MEASURE_BUILD)/$(1)/$$edge.saif,$(MEASURE_BUILD)/$(1)/$$edge.log) \
		|| { grep -h ': FAIL$$' $(MEASURE_BUILD)/$(1)/$$edge.log || echo "idle power: run to $$edge failed: FAIL"; exit 1; }; \
	done
	for window in $(MEASURE_POWER_WINDOWS); do \
		$(MEASURE_PYTHON) $(MEASURE_DIR)/activity_table.py --scope $(MEASURE_POWER_SCOPE) --output $(MEASURE_BUILD)/$(1)/$$window.activity \
			$$([ $$window = full ] || echo --gates $(MEASURE_BUILD)/$(1)/$$window.gates) \
			$(MEASURE_BUILD)/$(1)/$${window}_start.saif $(MEASURE_BUILD)/$(1)/$${window}_end.saif \
		|| { echo "idle power: no $$window activity: FAIL"; exit 1; }; \
	done
endef

# Every clock gate, in the banks and at the top, must be closed through both idle windows. $(1) is the folder of
# the gate reports.
define measure_gates_closed
	for window in fill idle; do \
		test -s $(1)/$$window.gates || { echo "idle power: no clock gate report of the $$window window: FAIL"; exit 1; }; \
	done; \
	open=$$(grep -h '^open ' $(1)/fill.gates $(1)/idle.gates | sort -u -k2,2); \
	echo "idle power: $$(grep -c '^closed ' $(1)/idle.gates) of $$(wc -l < $(1)/idle.gates) clock gates closed in drained idle," \
		"$$(grep -c '^closed ' $(1)/fill.gates) of $$(wc -l < $(1)/fill.gates) in the stalled fill"; \
	test -z "$$open" || { echo "$$open" | head -n 20; echo "idle power: clock gates open in an idle window: FAIL"; exit 1; }
endef

# Power of the windows of $(1) from the RTL tables and, with $(2) a folder that holds a SAIF file and the RTL table
# of each window and their edges, from the netlists' own activity too
define measure_idle_power
	$(call measure_timer,$(MEASURE_DIR)/idle_power.tcl,$(MEASURE_BUILD)/$(1)/power.log,IDLE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
		IDLE_TOP_SPEF=$(MEASURE_TOP_SPEF) IDLE_BANK_NETLIST=$(MEASURE_BANK_NETLIST) IDLE_BANK_SPEF=$(MEASURE_BANK_SPEF) \
		IDLE_SDC=$(MEASURE_POWER_SDC) IDLE_ACTIVITY=$(or $(2),$(MEASURE_BUILD)/$(1)) \
		IDLE_WINDOWS=$(if $(2),$(2)/windows.txt,$(MEASURE_BUILD)/$(1)/idle_end.log) \
		IDLE_SAIF=$(2) IDLE_SAIF_SCOPE=$(MEASURE_POWER_SCOPE) IDLE_REPORTS=$(MEASURE_BUILD)/$(1)) ; status=$$?; \
	grep -E '^(full|drained|stalled|window) ' $(MEASURE_BUILD)/$(1)/power.log; \
	$(call measure_verdict,$(MEASURE_BUILD)/$(1)/power.log,$$status)
endef

measure-idle:
	$(call measure_idle_rtl,idle,)
	$(call measure_idle_power,idle,)
	$(call measure_gates_closed,$(MEASURE_BUILD)/idle)

measure-idle-bad:
	$(call measure_idle_rtl,idle_bad,$(MEASURE_CASES)/idle_gate_open.sv)
	$(call measure_idle_power,idle_bad,)
	$(call measure_gates_closed,$(MEASURE_BUILD)/idle_bad)

measure-idle-top-bad:
	$(call measure_idle_rtl,idle_top_bad,$(MEASURE_CASES)/working_gate_open.sv)
	$(call measure_idle_power,idle_top_bad,)
	$(call measure_gates_closed,$(MEASURE_BUILD)/idle_top_bad)

# Idle power from the netlists' own activity
# The same bench drives the final netlists and records every pin from the first cycle of a window on, since
# recording is slow. Each window takes two runs that start recording at its first cycle, one ending there and one
# at its last cycle. Where MEASURE_GATE_CYCLES is set, a longer window is cut to its first MEASURE_GATE_CYCLES
# cycles, and the RTL table is taken again over the same cycles. Every run must pass the windows' edges at the RTL
# run's cycles, and the first failure ends the others.
# $(1) name, $(2) files ahead of the RTL folders, $(3) files ahead of the cell models
define measure_idle_gate
	$(call measure_idle_rtl,$(1),$(2))
	mkdir -p $(MEASURE_BUILD)/$(1)/netlist
	grep -ohE '^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+' $(MEASURE_TOP_NETLIST) $(MEASURE_BANK_NETLIST) | sort -u \
		| awk '{ print "module " $$1 " ();\nendmodule" }' > $(MEASURE_BUILD)/$(1)/netlist/physical.v
	printf '%s\n' $(3) $(MEASURE_CELLS) $(MEASURE_BUILD)/$(1)/netlist/physical.v $(MEASURE_ROOT)/tb/fakeram_256x64.sv \
		$(MEASURE_TOP_NETLIST) $(MEASURE_BANK_NETLIST) $(MEASURE_DIR)/power_tb.sv > $(MEASURE_BUILD)/$(1)/netlist/files.f
	$(call measure_build,power_tb,$(MEASURE_BUILD)/$(1)/netlist/files.f,$(MEASURE_BUILD)/$(1)/netlist/obj,$(MEASURE_BUILD)/$(1)/netlist/build.log,-DNETLIST $(measure_saif_netlist)) \
		|| { echo "idle power: netlist bench does not build, see $(MEASURE_BUILD)/$(1)/netlist/build.log: FAIL"; exit 1; }
	cd $(MEASURE_ROOT) && rtl=$(MEASURE_BUILD)/$(1); folder=$$rtl/netlist; runs=(); \
	grep '^window ' $$rtl/idle_end.log > $$folder/edges.txt; \
	: > $$folder/windows.txt; \
	for window in full idle fill; do \
		first=$$(awk -v edge=$${window}_start '$$2 == edge { print $$4 }' $$folder/edges.txt); \
		last=$$(awk -v edge=$${window}_end '$$2 == edge { print $$4 }' $$folder/edges.txt); \
		test -n "$$first" -a -n "$$last" || { echo "idle power: no $$window window in $$rtl/idle_end.log: FAIL"; exit 1; }; \
		limit=$(or $(MEASURE_GATE_CYCLES),0); \
		test $$limit -eq 0 -o $$((last - first)) -le $$limit || last=$$((first + limit)); \
		printf 'window %s_start cycle %s\nwindow %s_end cycle %s\n' $$window $$first $$window $$last >> $$folder/windows.txt; \
		echo "netlist window $$window: cycles $$first to $$last"; \
		runs+=("$${window}_end $$first $$last" "$${window}_start $$first $$first"); \
		$(call measure_run,$$rtl/obj,power_tb,+case_dir=$(MEASURE_CASES) +case=$(MEASURE_POWER_CASE) +stop_at=$$last \
			+activity=$$folder/$${window}_rtl.saif,$$folder/$${window}_rtl.log) \
		|| { grep -h ': FAIL$$' $$folder/$${window}_rtl.log || echo "idle power: RTL run to cycle $$last failed: FAIL"; exit 1; }; \
		$(MEASURE_PYTHON) $(MEASURE_DIR)/activity_table.py --scope $(MEASURE_POWER_SCOPE) --output $$folder/$$window.activity \
			$$rtl/$${window}_start.saif $$folder/$${window}_rtl.saif \
		|| { echo "idle power: no $$window activity: FAIL"; exit 1; }; \
	done; \
	stop_on_failure() { grep -hs ': FAIL$$' $$folder/*_start.log $$folder/*_end.log || return 0; kill $$(jobs -rp) 2> /dev/null; wait; return 1; }; \
	for run in "$${runs[@]}"; do \
		set -- $$run; \
		while [ $$(jobs -rp | wc -l) -ge $(MEASURE_JOBS) ]; do wait -n; stop_on_failure || exit 1; done; \
		$(call measure_run,$$folder/obj,power_tb,+case_dir=$(MEASURE_CASES) +case=$(MEASURE_POWER_CASE) +edges=$$folder/edges.txt \
			+record_at=$$2 +stop_at=$$3 +activity=$$folder/$$1.saif,$$folder/$$1.log) & \
	done; \
	while [ $$(jobs -rp | wc -l) -gt 0 ]; do wait -n; stop_on_failure || exit 1; done; \
	for run in "$${runs[@]}"; do \
		set -- $$run; \
		grep -qx "run ends at cycle $$3" $$folder/$$1.log \
			|| { grep -h ': FAIL$$' $$folder/$$1.log || echo "idle power: netlist run $$1 did not reach cycle $$3: FAIL"; exit 1; }; \
	done
	for window in $(MEASURE_POWER_WINDOWS); do \
		$(MEASURE_PYTHON) $(MEASURE_DIR)/activity_table.py --saif --scope $(MEASURE_POWER_SCOPE) --output $(MEASURE_BUILD)/$(1)/netlist/$$window.saif \
			$$([ $$window = full ] || echo --gates $(MEASURE_BUILD)/$(1)/netlist/$$window.gates) \
			$(MEASURE_BUILD)/$(1)/netlist/$${window}_start.saif $(MEASURE_BUILD)/$(1)/netlist/$${window}_end.saif \
		|| { echo "idle power: no netlist activity of the $$window window: FAIL"; exit 1; }; \
	done
	$(call measure_idle_power,$(1),$(MEASURE_BUILD)/$(1)/netlist)
	$(call measure_gates_closed,$(MEASURE_BUILD)/$(1)/netlist)
endef

# The netlist run over the whole full-load window takes about 50 minutes
measure-idle-gate measure-idle-gate-bad measure-idle-edges-bad measure-idle-gate-top-bad: MEASURE_TIMEOUT = 10800

measure-idle-gate: $(MEASURE_CELLS)
	$(call measure_idle_gate,idle_gate,,)

measure-idle-gate-bad: $(MEASURE_CELLS)
	$(call measure_idle_gate,idle_gate_bad,,$(MEASURE_CASES)/bank_root_gate_open.v)

measure-idle-gate-top-bad: $(MEASURE_CELLS)
	$(call measure_idle_gate,idle_gate_top_bad,,$(MEASURE_CASES)/working_gate_open.v)

measure-idle-edges-bad: $(MEASURE_CELLS)
	$(call measure_idle_gate,idle_edges_bad,$(MEASURE_CASES)/latency_slow_station.sv,)

# Scan shift through every chain of a stitched netlist
# $(1) name, $(2) top module, $(3) netlists, top first, $(4) bench options
define measure_scan
	mkdir -p $(MEASURE_BUILD)/$(1)
	$(MEASURE_PYTHON) $(MEASURE_DIR)/scan_chains.py --top $(2) --output $(MEASURE_BUILD)/$(1)/chains.txt \
		--table $(MEASURE_BUILD)/$(1)/chain_table.txt $(3) || { echo "scan shift: chains of $(2) not traced: FAIL"; exit 1; }
	grep -ohE '^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+' $(3) | sort -u \
		| awk '{ print "module " $$1 " ();\nendmodule" }' > $(MEASURE_BUILD)/$(1)/physical.v
	printf '%s\n' $(MEASURE_CELLS) $(MEASURE_BUILD)/$(1)/physical.v \
		$(MEASURE_ROOT)/tb/fakeram_256x64.sv $(3) $(MEASURE_DIR)/scan_shift_tb.sv > $(MEASURE_BUILD)/$(1)/files.f
	$(call measure_build,scan_shift_tb,$(MEASURE_BUILD)/$(1)/files.f,$(MEASURE_BUILD)/$(1)/obj,$(MEASURE_BUILD)/$(1)/build.log,$(4)) \
		|| { echo "scan shift: bench does not build, see $(MEASURE_BUILD)/$(1)/build.log: FAIL"; exit 1; }
	$(call measure_run,$(MEASURE_BUILD)/$(1)/obj,scan_shift_tb,+chains=$(MEASURE_BUILD)/$(1)/chains.txt,$(MEASURE_BUILD)/$(1)/shift.log) \
		; status=$$?; grep -hE ': (PASS|FAIL)$$' $(MEASURE_BUILD)/$(1)/shift.log >> $(MEASURE_BUILD)/$(1)/chain_table.txt; \
		$(call measure_verdict,$(MEASURE_BUILD)/$(1)/shift.log,$$status)
endef

measure-scan: measure-scan-bank measure-scan-top

measure-scan-bank: $(MEASURE_CELLS)
	$(call measure_scan,scan_bank,bank,$(MEASURE_BANK_NETLIST),)

measure-scan-top: $(MEASURE_CELLS)
	$(call measure_scan,scan_top,gyrfalcon,$(MEASURE_TOP_NETLIST) $(MEASURE_BANK_NETLIST),-DSCAN_TOP)

measure-scan-bad: $(MEASURE_CELLS)
	$(call measure_scan,scan_bad,bank,$(MEASURE_CASES)/scan_enable_tied.v,)

# Coupling-aware timing of the bank and of the top with its banks, a guard report
# $(1) name, $(2) levels, $(3) the bank's parasitics with coupling, $(4) the top's
define measure_coupling
	status=0; for level in $(2); do \
		$(call measure_timer,$(MEASURE_DIR)/coupling_timing.tcl,$(MEASURE_BUILD)/$(1)/$$level.log,COUPLING_LEVEL=$$level \
			COUPLING_BANK_NETLIST=$(MEASURE_BANK_NETLIST) COUPLING_BANK_SPEF=$(MEASURE_BANK_SPEF) COUPLING_BANK_COUPLED=$(3) \
			COUPLING_TOP_NETLIST=$(MEASURE_TOP_NETLIST) COUPLING_TOP_SPEF=$(MEASURE_TOP_SPEF) COUPLING_TOP_COUPLED=$(4) \
			COUPLING_BANK_SDC=$(MEASURE_BANK_SDC) COUPLING_TOP_SDC=$(MEASURE_TOP_SDC) \
			COUPLING_REPORTS=$(MEASURE_BUILD)/$(1)/$$level) || status=1; \
		grep -E '^(bank|top) (wire|setup|hold)' $(MEASURE_BUILD)/$(1)/$$level.log; \
	done; $(call measure_report_verdict,$(foreach level,$(2),$(MEASURE_BUILD)/$(1)/$(level).log),$$status)
endef

# $(1) name, $(2) level, $(3) database
define measure_coupling_extract
	mkdir -p $(MEASURE_BUILD)/$(1)
	$(call measure_timer,$(MEASURE_DIR)/coupling_extract.tcl,$(MEASURE_BUILD)/$(1)/$(2)_extract.log,COUPLING_DATABASE=$(3) \
		COUPLING_SPEF=$(MEASURE_BUILD)/$(1)/$(2)_coupled.spef) \
		|| { grep -h ': FAIL$$' $(MEASURE_BUILD)/$(1)/$(2)_extract.log || echo "coupling extraction of the $(2): FAIL"; exit 1; }
endef

measure-coupling:
	$(call measure_coupling_extract,coupling,bank,$(MEASURE_BANK_DATABASE))
	$(call measure_coupling_extract,coupling,top,$(MEASURE_TOP_DATABASE))
	$(call measure_coupling,coupling,bank top,$(MEASURE_BUILD)/coupling/bank_coupled.spef,$(MEASURE_BUILD)/coupling/top_coupled.spef)

# The flow's hand-off parasitics hold no couplings.
measure-coupling-bad:
	mkdir -p $(MEASURE_BUILD)/coupling_bad
	$(call measure_coupling,coupling_bad,bank,$(MEASURE_BANK_SPEF),)

# Crosstalk delay with switching windows, a guard report
MEASURE_BANK_DEF ?= $(MEASURE_LAYOUTS)/bank/finish/final.def
MEASURE_TOP_DEF ?= $(MEASURE_LAYOUTS)/gyrfalcon/finish/final.def
MEASURE_BANK_VIEWS ?= $(MEASURE_LAYOUTS)/bank/views/bank_SS.lib $(MEASURE_LAYOUTS)/bank/views/bank_FF.lib
MEASURE_CROSSTALK_LEVELS ?= bank top flat
MEASURE_COUPLED_BANK := $(MEASURE_BUILD)/coupling/bank_coupled.spef
MEASURE_COUPLED_TOP := $(MEASURE_BUILD)/coupling/top_coupled.spef

# The parasitics with coupling come from the rules of noise.mk, which extract them as measure-coupling does where
# they are missing. An extraction older than its database is not timed.
measure_coupled_current = for pair in "$(MEASURE_COUPLED_BANK) $(MEASURE_BANK_DATABASE)" \
		"$(MEASURE_COUPLED_TOP) $(MEASURE_TOP_DATABASE)"; do \
	set -- $$pair; \
	test $$1 -nt $$2 || { echo "crosstalk timing: $$1 is older than $$2, make measure-coupling first: FAIL"; exit 1; }; \
	done

# $(1) name, $(2) levels, $(3) the bank's parasitics with coupling, $(4) more environment
define measure_crosstalk
	mkdir -p $(MEASURE_BUILD)/$(1)
	status=0; for level in $(2); do \
		$(call measure_timer,$(MEASURE_DIR)/crosstalk_timing.tcl,$(MEASURE_BUILD)/$(1)/$$level.log,CROSSTALK_LEVEL=$$level \
			CROSSTALK_BANK_NETLIST=$(MEASURE_BANK_NETLIST) CROSSTALK_BANK_SPEF=$(MEASURE_BANK_SPEF) CROSSTALK_BANK_COUPLED=$(3) \
			CROSSTALK_BANK_DEF=$(MEASURE_BANK_DEF) CROSSTALK_BANK_SDC=$(MEASURE_BANK_SDC) \
			CROSSTALK_TOP_NETLIST=$(MEASURE_TOP_NETLIST) CROSSTALK_TOP_SPEF=$(MEASURE_TOP_SPEF) \
			CROSSTALK_TOP_COUPLED=$(MEASURE_COUPLED_TOP) CROSSTALK_TOP_DEF=$(MEASURE_TOP_DEF) \
			CROSSTALK_TOP_SDC=$(MEASURE_TOP_SDC) CROSSTALK_BANK_VIEW_SS=$(word 1,$(MEASURE_BANK_VIEWS)) \
			CROSSTALK_BANK_VIEW_FF=$(word 2,$(MEASURE_BANK_VIEWS)) CROSSTALK_PYTHON=$(MEASURE_PYTHON) \
			CROSSTALK_REPORTS=$(MEASURE_BUILD)/$(1)/$$level $(4)) || status=1; \
		grep -E '^(bank|top|flat) [a-z]+ (WNS|TNS)|^iteration |^(top|flat) link ' $(MEASURE_BUILD)/$(1)/$$level.log; \
	done; $(call measure_report_verdict,$(foreach level,$(2),$(MEASURE_BUILD)/$(1)/$(level).log),$$status)
endef

measure-crosstalk: $(MEASURE_COUPLED_BANK) $(MEASURE_COUPLED_TOP)
	$(measure_coupled_current)
	$(call measure_crosstalk,crosstalk,$(MEASURE_CROSSTALK_LEVELS),$(MEASURE_COUPLED_BANK),)

# With every window overlapping, the analysis must give the coupling guard report's bound.
measure-crosstalk-overlap: $(MEASURE_COUPLED_BANK) $(MEASURE_COUPLED_TOP)
	$(measure_coupled_current)
	$(call measure_crosstalk,crosstalk_overlap,$(MEASURE_CROSSTALK_LEVELS),$(MEASURE_COUPLED_BANK),CROSSTALK_FORCE_OVERLAP=1)
	for level in bank top; do \
		test ! -f $(MEASURE_BUILD)/coupling/$$level/summary.txt \
			|| grep -E '^(bank|top) (setup \(SS\)|hold  \(FF\)) WNS' $(MEASURE_BUILD)/coupling/$$level/summary.txt; \
	done

# The same comparison with the windows in use, which must differ
measure-crosstalk-overlap-bad: $(MEASURE_COUPLED_BANK) $(MEASURE_COUPLED_TOP)
	$(measure_coupled_current)
	$(call measure_crosstalk,crosstalk_overlap_bad,bank,$(MEASURE_COUPLED_BANK),CROSSTALK_EXPECT_BOUND=1)

# The flow's hand-off parasitics hold no couplings.
measure-crosstalk-bad:
	$(call measure_crosstalk,crosstalk_bad,bank,$(MEASURE_BANK_SPEF),)

# The link table with the input stations under a name that the top does not have
measure-crosstalk-links-bad: $(MEASURE_COUPLED_BANK) $(MEASURE_COUPLED_TOP)
	$(measure_coupled_current)
	$(call measure_crosstalk,crosstalk_links_bad,top,$(MEASURE_COUPLED_BANK),CROSSTALK_LINK_PATTERNS=$(MEASURE_CASES)/links_station_renamed.tcl)

# A grounded copy at twice the coupling must differ from the timer's plain reading.
measure-crosstalk-ground-bad: $(MEASURE_COUPLED_BANK) $(MEASURE_COUPLED_TOP)
	$(measure_coupled_current)
	$(call measure_crosstalk,crosstalk_ground_bad,bank,$(MEASURE_COUPLED_BANK),CROSSTALK_GROUND_FACTOR=2)

# Paths that the bank's SRAMs launch and capture, a guard report
# $(1) name, $(2) SDC
define measure_sram
	mkdir -p $(MEASURE_BUILD)/$(1)
	$(call measure_timer,$(MEASURE_DIR)/sram_paths.tcl,$(MEASURE_BUILD)/$(1)/sram.log,SRAM_NETLIST=$(MEASURE_BANK_NETLIST) \
		SRAM_SPEF=$(MEASURE_BANK_SPEF) SRAM_SDC=$(2) SRAM_REPORTS=$(MEASURE_BUILD)/$(1)) ; status=$$?; \
	grep -E '^sram ' $(MEASURE_BUILD)/$(1)/sram.log; \
	$(call measure_report_verdict,$(MEASURE_BUILD)/$(1)/sram.log,$$status)
endef

measure-sram:
	$(call measure_sram,sram,$(MEASURE_BANK_SDC))

measure-sram-bad:
	$(call measure_sram,sram_bad,$(MEASURE_CASES)/sram_inputs_untimed.sdc)

# The top's Liberty model against flat timing on the stream, register port and reset pins
# $(1) name, $(2) ports or port patterns, $(3) models at SS and FF
define measure_liberty
	mkdir -p $(MEASURE_BUILD)/$(1)
	$(call measure_timer,$(MEASURE_DIR)/liberty_check.tcl,$(MEASURE_BUILD)/$(1)/model.log,LIBERTY_SIDE=model \
		LIBERTY_PORTS="$(2)" LIBERTY_TOP_NETLIST=$(MEASURE_TOP_NETLIST) LIBERTY_MODEL_SS=$(word 1,$(3)) \
		LIBERTY_MODEL_FF=$(word 2,$(3)) LIBERTY_REPORTS=$(MEASURE_BUILD)/$(1)) \
		|| { grep -h ': FAIL$$' $(MEASURE_BUILD)/$(1)/model.log || echo "liberty check: model side failed: FAIL"; exit 1; }
	$(call measure_timer,$(MEASURE_DIR)/liberty_check.tcl,$(MEASURE_BUILD)/$(1)/flat.log,LIBERTY_SIDE=flat \
		LIBERTY_PORTS="$(2)" LIBERTY_TOP_NETLIST=$(MEASURE_TOP_NETLIST) LIBERTY_TOP_SPEF=$(MEASURE_TOP_SPEF) \
		LIBERTY_BANK_NETLIST=$(MEASURE_BANK_NETLIST) LIBERTY_BANK_SPEF=$(MEASURE_BANK_SPEF) \
		LIBERTY_REPORTS=$(MEASURE_BUILD)/$(1)) ; status=$$?; \
	grep -E '^(largest|beyond)' $(MEASURE_BUILD)/$(1)/flat.log; \
	$(call measure_verdict,$(MEASURE_BUILD)/$(1)/flat.log,$$status)
endef

measure-liberty:
	$(call measure_liberty,liberty,$(MEASURE_LIBERTY_PORTS),$(MEASURE_TOP_MODELS))

# The models as the timer writes them, whose reset arcs count from the clock pin
measure-liberty-bad:
	$(call measure_liberty,liberty_bad,$(MEASURE_LIBERTY_PORTS),$(MEASURE_TOP_PLAIN_MODELS))

# The bank's timing views against flat timing at the bank pins, a guard report
# Each side and corner runs in a session of its own, views first, and the last session compares them.
# $(1) name, $(2) bank pins
MEASURE_BANK_VIEW_PINS ?= xbi_* xbo_* fill_* rst_n scan_in* scan_out*
define measure_bank_views
	mkdir -p $(MEASURE_BUILD)/$(1)
	for side in views flat; do for corner in slow fast; do \
		$(call measure_timer,$(MEASURE_DIR)/bank_views_check.tcl,$(MEASURE_BUILD)/$(1)/$${side}_$$corner.log,BANK_VIEWS_SIDE=$$side \
			BANK_VIEWS_CORNER=$$corner BANK_VIEWS_PINS="$(2)" BANK_VIEWS_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
			BANK_VIEWS_TOP_SPEF=$(MEASURE_TOP_SPEF) BANK_VIEWS_SDC=$(MEASURE_TOP_SDC) BANK_VIEWS_SS=$(word 1,$(MEASURE_BANK_VIEWS)) \
			BANK_VIEWS_FF=$(word 2,$(MEASURE_BANK_VIEWS)) BANK_VIEWS_BANK_NETLIST=$(MEASURE_BANK_NETLIST) \
			BANK_VIEWS_BANK_SPEF=$(MEASURE_BANK_SPEF) BANK_VIEWS_REPORTS=$(MEASURE_BUILD)/$(1)) \
		|| { grep -h ': FAIL$$' $(MEASURE_BUILD)/$(1)/$${side}_$$corner.log || echo "bank views check: $$side at $$corner failed: FAIL"; exit 1; }; \
	done; done
	$(call measure_timer,$(MEASURE_DIR)/bank_views_check.tcl,$(MEASURE_BUILD)/$(1)/compare.log,BANK_VIEWS_SIDE=compare \
		BANK_VIEWS_REPORTS=$(MEASURE_BUILD)/$(1)) ; status=$$?; \
	grep -E '^(xbi|xbo|fill|stop|other) ' $(MEASURE_BUILD)/$(1)/compare.log; \
	$(call measure_report_verdict,$(MEASURE_BUILD)/$(1)/compare.log,$$status)
endef

measure-bank-views:
	$(call measure_bank_views,bank_views,$(MEASURE_BANK_VIEW_PINS))

# The top ties bank_id, so no path crosses it.
measure-bank-views-bad:
	$(call measure_bank_views,bank_views_bad,xbi_* bank_id*)

# Report files that other rules take, each remade where it is missing or older than what it rests on. A
# measurement that fails leaves its report out, so those rules stop there.
MEASURE_LAYOUT_FILES := $(MEASURE_BANK_NETLIST) $(MEASURE_BANK_SPEF) $(MEASURE_TOP_NETLIST) $(MEASURE_TOP_SPEF)
MEASURE_SOURCES := $(MEASURE_DIR)/measure.mk $(MEASURE_DIR)/common.tcl $(wildcard $(MEASURE_ROOT)/tools/measure.mk)
MEASURE_RTL := $(wildcard $(MEASURE_ROOT)/rtl/*.sv $(MEASURE_ROOT)/tb/*.sv $(MEASURE_CASES)/*)

MEASURE_FLAT_REPORTS := $(MEASURE_BUILD)/flat/summary.txt \
	$(foreach mode,func shift,$(MEASURE_BUILD)/flat/$(mode)_SS.txt $(MEASURE_BUILD)/flat/$(mode)_FF.txt)
$(MEASURE_FLAT_REPORTS) &: $(MEASURE_LAYOUT_FILES) $(filter %.sdc,$(MEASURE_FLAT_SDC)) $(MEASURE_DIR)/flat_timing.tcl \
		$(MEASURE_SOURCES)
	$(call measure_flat,flat,$(MEASURE_FLAT_SDC))

MEASURE_LATENCY_REPORT := $(MEASURE_BUILD)/latency/latency.txt
$(MEASURE_LATENCY_REPORT): $(MEASURE_RTL) $(MEASURE_DIR)/latency_tb.sv $(MEASURE_SOURCES)
	$(call measure_latency,latency,)

MEASURE_IDLE_REPORTS := $(foreach report,summary full.propagated idle.propagated fill.propagated,$(MEASURE_BUILD)/idle/$(report).txt)
$(MEASURE_IDLE_REPORTS) &: $(MEASURE_LAYOUT_FILES) $(MEASURE_RTL) $(MEASURE_POWER_SDC) $(MEASURE_DIR)/power_tb.sv \
		$(MEASURE_DIR)/activity_table.py $(MEASURE_DIR)/idle_power.tcl $(MEASURE_SOURCES)
	$(call measure_idle_rtl,idle,)
	$(call measure_idle_power,idle,)
	$(call measure_gates_closed,$(MEASURE_BUILD)/idle)

MEASURE_VT_REPORT := $(MEASURE_BUILD)/vt/vt_mix.txt
$(MEASURE_VT_REPORT): $(MEASURE_VT_INPUTS) $(MEASURE_DIR)/vt_mix.py $(MEASURE_SOURCES)
	$(MAKE) --no-print-directory measure-vt

MEASURE_SCAN_INPUTS := $(MEASURE_CELLS) $(MEASURE_ROOT)/tb/fakeram_256x64.sv $(MEASURE_DIR)/scan_chains.py \
	$(MEASURE_DIR)/scan_shift_tb.sv $(MEASURE_SOURCES)
$(MEASURE_BUILD)/scan_bank/chain_table.txt: $(MEASURE_BANK_NETLIST) $(MEASURE_SCAN_INPUTS)
	$(call measure_scan,scan_bank,bank,$(MEASURE_BANK_NETLIST),)
$(MEASURE_BUILD)/scan_top/chain_table.txt: $(MEASURE_TOP_NETLIST) $(MEASURE_BANK_NETLIST) $(MEASURE_SCAN_INPUTS)
	$(call measure_scan,scan_top,gyrfalcon,$(MEASURE_TOP_NETLIST) $(MEASURE_BANK_NETLIST),-DSCAN_TOP)

MEASURE_LIBERTY_REPORT := $(MEASURE_BUILD)/liberty/liberty_check.txt
$(MEASURE_LIBERTY_REPORT): $(MEASURE_LAYOUT_FILES) $(MEASURE_TOP_MODELS) $(MEASURE_DIR)/liberty_check.tcl \
		$(MEASURE_SOURCES)
	$(call measure_liberty,liberty,$(MEASURE_LIBERTY_PORTS),$(MEASURE_TOP_MODELS))
