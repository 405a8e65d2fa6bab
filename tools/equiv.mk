# Equivalence of each level's last netlist with its RTL, by eqcheck. Needs tools/tools.mk.

EQUIV_TEMPLATES := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/equiv
EQUIV_ROOT := $(abspath $(EQUIV_TEMPLATES)/../..)
EQUIV_BUILD ?= $(abspath $(or $(BUILD),$(EQUIV_ROOT)/build))/equiv
EQUIV_FLOW ?= $(abspath $(or $(BUILD),$(EQUIV_ROOT)/build))
EQUIV_WALL ?= 1800
EQUIV_PYTHON ?= $(or $(PYTHON),python3)

# Libraries
# A cell's function is the same at every corner, so the slow corner serves.
EQUIV_LIBERTY_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(EQUIV_LIBERTY_DIR)/asap7sc7p5t_$(group))) $(EQUIV_LIBERTY_DIR)/fakeram_256x64.lib
equiv_comma := ,
equiv_liberty_list := $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))

# Reference sources, those of the flow's synthesis, the package first
EQUIV_RTL_FILES := $(or $(RTL_FILES),$(sort $(wildcard $(or $(RTL_DIR),$(EQUIV_ROOT)/rtl)/*.sv)))
EQUIV_RTL := $(filter %_pkg.sv,$(EQUIV_RTL_FILES)) $(filter-out %_pkg.sv,$(EQUIV_RTL_FILES))
EQUIV_BOXES_bank :=
EQUIV_BOXES_gyrfalcon := --blackbox bank --blackbox fakeram_256x64

# eqcheck in folder $(1), entered by its real path, with its inputs in in/. Only exit 0 passes, since 2 (no answer)
# can hide a real fault.
define equiv_run
	cd $(1) && cd "$$(pwd -P)" && rm -f report.json eqcheck.log && \
		{ $(EQUIV) --config in/job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.status; }
	@grep -h 'Verdict' $(1)/eqcheck.out | tail -1 | cut -c1-400
endef

# The reference is written again when the sources or their list change, whatever their dates.
define equiv_rules
$(EQUIV_BUILD)/$(1)/in/ref.key: equiv-force
	@mkdir -p $$(@D)
	@{ echo $(EQUIV_RTL) $(EQUIV_BOXES_$(1)); cat $(EQUIV_RTL); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(EQUIV_BUILD)/$(1)/in/ref.v: $(EQUIV_BUILD)/$(1)/in/ref.key
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(EQUIV_BOXES_$(1)) --remove-port scan_out \
		--findings $$@.findings -o $$@ $(EQUIV_RTL) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

# The scan outputs leave the netlist too, as the reference has them tied low, and the clock stage's gate clones
# hang their loads back on the RTL gates they copy.
$(EQUIV_BUILD)/$(1)/in/net.v: $(EQUIV_FLOW)/$(1)/finish/final.v $(EQUIV_TEMPLATES)/remove_ports.py \
		$(EQUIV_TEMPLATES)/fold_clones.py
	mkdir -p $$(@D)
	$(EQUIV_PYTHON) $(EQUIV_TEMPLATES)/remove_ports.py $$< $$@.ports --top $(1) --port scan_out
	$(EQUIV_PYTHON) $(EQUIV_TEMPLATES)/fold_clones.py $$@.ports $$@
	rm $$@.ports

$(EQUIV_BUILD)/$(1)/in/stages/hints.lec: $(EQUIV_FLOW)/$(1)/synth/stages/hints.lec
	rm -rf $$(@D) && mkdir -p $$(dir $$(@D)) && cp -r $$(<D) $$(@D)

$(EQUIV_BUILD)/$(1)/in/job.yaml: $(EQUIV_TEMPLATES)/$(1).yaml
	mkdir -p $$(@D)
	sed -e "s|@LIBERTY@|$(equiv_liberty_list)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $$< > $$@

$(EQUIV_BUILD)/$(1)/verdict.txt: $(addprefix $(EQUIV_BUILD)/$(1)/in/,ref.v net.v stages/hints.lec job.yaml)
	$$(call equiv_run,$(EQUIV_BUILD)/$(1))
	@test "$$$$(cat $(EQUIV_BUILD)/$(1)/eqcheck.status)" = 0 || \
		{ echo "equivalence of $(1) fails: exit $$$$(cat $(EQUIV_BUILD)/$(1)/eqcheck.status), see $(EQUIV_BUILD)/$(1)/eqcheck.out"; exit 1; }
	cp $(EQUIV_BUILD)/$(1)/eqcheck.out $$@

equiv-$(1): $(EQUIV_BUILD)/$(1)/verdict.txt
.PHONY: equiv-$(1)
endef

$(foreach level,bank gyrfalcon,$(eval $(call equiv_rules,$(level))))

# Bank netlist with one gate changed, which the check must refuse with a difference (exit 1)
# The buffer in front of xbi_stop becomes an inverter. A change deep in the logic, such as an AND gate made an OR,
# ended in no answer after 13 minutes, since without a named reset no relation between the registers was found.
EQUIV_CASE := $(EQUIV_BUILD)/bank-case
equiv_case_edit := /^ BUFx[0-9]*f\?_ASAP7_75t_S\?L [^ ]* (\.A([^)]*),$$/{N;s/^ BUF\(x[0-9]*\)\(_ASAP7_75t_S\?L [^\n]*\n *\.Y(xbi_stop));\)$$/ INV\1\2/}
equiv-case: $(EQUIV_BUILD)/bank/verdict.txt
	rm -rf $(EQUIV_CASE) && mkdir -p $(EQUIV_CASE)
	cp -r $(EQUIV_BUILD)/bank/in $(EQUIV_CASE)/in
	sed -e '$(equiv_case_edit)' $(EQUIV_BUILD)/bank/in/net.v > $(EQUIV_CASE)/in/net.v
	@if cmp -s $(EQUIV_BUILD)/bank/in/net.v $(EQUIV_CASE)/in/net.v; then echo "no buffer drives xbi_stop"; exit 1; fi
	$(call equiv_run,$(EQUIV_CASE))
	@test "$$(cat $(EQUIV_CASE)/eqcheck.status)" = 1 || \
		{ echo "the changed gate gave exit $$(cat $(EQUIV_CASE)/eqcheck.status), not a difference"; exit 1; }
.PHONY: equiv-case

equiv-force:
.PHONY: equiv-force

# A netlist with a clock gate clone on another enable than its RTL gate's, which the clone folding must refuse
equiv-fold-bad:
	mkdir -p $(EQUIV_BUILD)/fold-bad
	@if $(EQUIV_PYTHON) $(EQUIV_TEMPLATES)/fold_clones.py $(EQUIV_ROOT)/tests/cases/fold_clone_bad.v \
		$(EQUIV_BUILD)/fold-bad/net.v; then echo "the clone on another enable was folded"; exit 1; fi
.PHONY: equiv-fold-bad
