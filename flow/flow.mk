# Layout flow of both levels, the bank first and then the top (gyrfalcon). Needs tools/tools.mk.
# Stage S of level L writes build/L/S/. It runs again only when the hash of its inputs' contents changes: its key
# file is rewritten only then, and the stage's result depends on the key, not on the inputs' dates.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(abspath $(or $(BUILD),$(FLOW_ROOT)/build))
KIT := /opt/orfs/flow/platforms/asap7

LEVELS := bank gyrfalcon
RTL_DIR ?= $(FLOW_ROOT)/rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
LAYOUT_STAGES := place cts route eco finish
BANK_VIEWS_DIR := $(FLOW_BUILD)/bank/views

# Results of each stage
result_synth = $(FLOW_BUILD)/$(1)/synth/synth.v
result_floorplan = $(FLOW_BUILD)/$(1)/floorplan/floorplan.odb
result_place = $(FLOW_BUILD)/$(1)/place/place.odb
result_cts = $(FLOW_BUILD)/$(1)/cts/cts.odb
result_route = $(FLOW_BUILD)/$(1)/route/route.odb
result_eco = $(FLOW_BUILD)/$(1)/eco/eco.odb
result_finish = $(FLOW_BUILD)/$(1)/finish/final.odb

# Files that a stage writes beside its database
outputs_finish = $(addprefix $(FLOW_BUILD)/$(1)/finish/,final.v final.spef final.def pin_order.txt)

# Inputs of each stage
flow_settings = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings/common.tcl $(FLOW_DIR)/settings/$(1).tcl \
	$(FLOW_ROOT)/constraints/$(1)_func.sdc $(PNR_HOOKS) $(TOOLS_DIR)/tools.mk
block_views = $(if $(filter gyrfalcon,$(1)),$(BANK_VIEWS_DIR)/bank.lef $(BANK_VIEWS_DIR)/bank_SS.lib \
	$(BANK_VIEWS_DIR)/bank_FF.lib $(BANK_VIEWS_DIR)/bank_SS_port_latency.txt $(BANK_VIEWS_DIR)/bank_FF_port_latency.txt)
inputs_synth = $(RTL_FILES) $(FLOW_ROOT)/constraints/$(1)_func.sdc \
	$(TOOLS_DIR)/synth.tcl $(FLOW_DIR)/settings/common.tcl $(TOOLS_DIR)/tools.mk \
	$(if $(filter gyrfalcon,$(1)),$(BANK_VIEWS_DIR)/bank_SS.lib)
inputs_floorplan = $(call result_synth,$(1)) $(call flow_settings,$(1)) $(call block_views,$(1)) \
	$(FLOW_DIR)/scan.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/pdn.tcl
inputs_place = $(call result_floorplan,$(1)) $(call flow_settings,$(1)) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/place.tcl \
	$(wildcard $(FLOW_DIR)/$(1)/regions.tcl)
inputs_cts = $(call result_place,$(1)) $(call flow_settings,$(1)) $(FLOW_DIR)/cts.tcl $(wildcard $(FLOW_DIR)/$(1)/clock.tcl)
inputs_route = $(call result_cts,$(1)) $(call flow_settings,$(1)) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/quiet.tcl
inputs_eco = $(call result_route,$(1)) $(call flow_settings,$(1)) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/quiet.tcl \
	$(FLOW_DIR)/markers.tcl \
	$(sort $(wildcard $(FLOW_ROOT)/eco/$(1)/*.tcl))
inputs_finish = $(call result_eco,$(1)) $(call flow_settings,$(1)) $(FLOW_DIR)/finish.tcl

# Key of a stage from the contents of its inputs. The new key goes to a file of its own first, because the
# steps of make test read the same keys side by side.
define flow_key
	@mkdir -p $(@D)
	@key=$$(mktemp $@.XXXXXX) && cat $(1) | sha256sum > $$key && \
		if cmp -s $$key $@; then rm $$key; else mv $$key $@; fi
endef

define level_rules
$(FLOW_BUILD)/$(1)/synth/synth.key: $(call inputs_synth,$(1)) FORCE
	$$(call flow_key,$(call inputs_synth,$(1)))
$(call result_synth,$(1)): $(FLOW_BUILD)/$(1)/synth/synth.key
	$$(call run_synth,$(1),$(FLOW_BUILD)/$(1)/synth,BANK_LIBERTY=$(BANK_VIEWS_DIR)/bank_SS.lib RTL_FILES="$(RTL_FILES)")
	@grep -E '^(cells|registers|area) ' $(FLOW_BUILD)/$(1)/synth/synth_results.txt

$(FLOW_BUILD)/$(1)/floorplan/floorplan.key: $(call inputs_floorplan,$(1)) FORCE
	$$(call flow_key,$(call inputs_floorplan,$(1)))
$(call result_floorplan,$(1)): $(FLOW_BUILD)/$(1)/floorplan/floorplan.key
	$$(call run_pnr,$(1),$(FLOW_BUILD)/$(1),$(FLOW_DIR)/$(1)/floorplan.tcl,$(FLOW_BUILD)/$(1)/floorplan/floorplan.log)

$(1)-synth: $(call result_synth,$(1))
$(1)-floorplan: $(call result_floorplan,$(1))
$(1)-place: $(call result_place,$(1))
$(1)-cts: $(call result_cts,$(1))
$(1)-route: $(call result_route,$(1))
$(1)-eco: $(call result_eco,$(1))
$(1)-finish: $(call result_finish,$(1))
$(1)-gds: $(FLOW_BUILD)/$(1)/finish/final.gds
$(1)-image: $(FLOW_BUILD)/$(1)/finish/final.png
$(1)-check: $(FLOW_BUILD)/$(1)/place/check_floorplan.log
$(1): $(1)-gds $(1)-image
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-finish $(1)-gds $(1)-image $(1)-check
endef

define stage_rules
$(FLOW_BUILD)/$(1)/$(2)/$(2).key: $(call inputs_$(2),$(1)) FORCE
	$$(call flow_key,$(call inputs_$(2),$(1)))
$(call result_$(2),$(1)) $(call outputs_$(2),$(1)) &: $(FLOW_BUILD)/$(1)/$(2)/$(2).key
	$$(call run_pnr,$(1),$(FLOW_BUILD)/$(1),$(FLOW_DIR)/$(2).tcl,$(FLOW_BUILD)/$(1)/$(2)/$(2).log)
	@head -8 $(FLOW_BUILD)/$(1)/$(2)/report.txt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Views of a level for the level above: one session a corner, then the port budgets of both modes. The top's
# sessions read the bank's views, as every top stage does.
views_dir = $(FLOW_BUILD)/$(1)/views
views_files = $(call views_dir,$(1))/$(1).lef $(foreach tag,SS FF TT,$(call views_dir,$(1))/$(1)_$(tag).lib \
	$(if $(filter bank,$(1)),$(call views_dir,$(1))/$(1)_$(tag)_port_latency.txt) \
	$(if $(filter gyrfalcon,$(1)),$(call views_dir,$(1))/$(1)_$(tag)_arrivals.txt \
		$(call views_dir,$(1))/$(1)_$(tag)_plain.lib)) \
	$(call views_dir,$(1))/$(1)_port_budgets.txt
inputs_views = $(call result_finish,$(1)) $(call flow_settings,$(1)) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/budgets.tcl \
	$(FLOW_ROOT)/constraints/$(1)_shift.sdc \
	$(if $(filter gyrfalcon,$(1)),$(BANK_VIEWS_DIR)/bank.lef $(foreach tag,SS FF TT,$(BANK_VIEWS_DIR)/bank_$(tag).lib))

define views_rules
$(call views_dir,$(1))/views.key: $(call inputs_views,$(1)) FORCE
	$$(call flow_key,$(call inputs_views,$(1)))
$(call views_files,$(1)) &: $(call views_dir,$(1))/views.key
	$(foreach corner,slow fast typical,$$(call run_pnr,$(1),$(FLOW_BUILD)/$(1),$(FLOW_DIR)/views.tcl,\
		$(call views_dir,$(1))/$(corner).log,FLOW_CORNER=$(corner)) &&) true
	$$(call run_pnr,$(1),$(FLOW_BUILD)/$(1),$(FLOW_DIR)/budgets.tcl,$(call views_dir,$(1))/budgets.log)
$(1)-views: $(call views_files,$(1))
.PHONY: $(1)-views
endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))
BANK_VIEWS := $(call views_files,bank)

# GDS: the kit's cells, and at the top the bank's own GDS
gds_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
gds_cells = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
gds_options = --tech $(KIT)/KLayout/asap7.lyt --allow-empty 'fakeram.*'
$(FLOW_BUILD)/bank/finish/final.gds: $(call result_finish,bank) $(FLOW_DIR)/gds.py
	$(call run_gds,$(gds_options) --def $(FLOW_BUILD)/bank/finish/final.def --lef $(gds_lefs) \
		--gds $(gds_cells) --out $@,$(FLOW_BUILD)/bank/finish/gds.log)
$(FLOW_BUILD)/gyrfalcon/finish/final.gds: $(call result_finish,gyrfalcon) $(FLOW_BUILD)/bank/finish/final.gds \
		$(FLOW_DIR)/gds.py
	$(call run_gds,$(gds_options) --def $(FLOW_BUILD)/gyrfalcon/finish/final.def \
		--lef $(gds_lefs) $(BANK_VIEWS_DIR)/bank.lef --gds $(gds_cells) $(FLOW_BUILD)/bank/finish/final.gds \
		--out $@,$(FLOW_BUILD)/gyrfalcon/finish/gds.log)

# Pictures
$(FLOW_BUILD)/bank/finish/final.png: $(call result_finish,bank) $(FLOW_DIR)/image.tcl $(FLOW_DIR)/image_read.tcl
	$(call run_image,$(FLOW_BUILD)/bank/finish/final.def,$@,$(KIT)/lef/fakeram_256x64.lef)
$(FLOW_BUILD)/gyrfalcon/finish/final.png: $(call result_finish,gyrfalcon) $(FLOW_DIR)/image.tcl \
		$(FLOW_DIR)/image_read.tcl
	$(call run_image,$(FLOW_BUILD)/gyrfalcon/finish/final.def,$@,$(BANK_VIEWS_DIR)/bank.lef)

# Floorplan and scan check of a placed level; it fails the build on any miss
$(FLOW_BUILD)/%/place/check_floorplan.log: $(FLOW_BUILD)/%/place/place.odb $(FLOW_ROOT)/scripts/check_floorplan.tcl FORCE
	$(call run_openroad,$(FLOW_ROOT)/scripts/check_floorplan.tcl,$@.new,\
		CHECK_LEVEL=$* CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/$*/floorplan/floorplan.def CHECK_DEF=$(FLOW_BUILD)/$*/place/place.def \
		CHECK_BUILD=$(FLOW_BUILD)/$*) \
		&& mv $@.new $@ || { grep -E '^(PASS|FAIL)' $@.new; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $@

# A bad floorplan that the check must refuse; the top's case reads the bank's abstract
check-floorplan-case: $(BANK_VIEWS_DIR)/bank.lef
	! $(call run_openroad,$(FLOW_ROOT)/scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan_case.log,\
		CHECK_LEVEL=bank CHECK_FLOORPLAN_DEF=$(FLOW_ROOT)/tests/cases/floorplan_bad_bank.def \
		CHECK_DEF=$(FLOW_ROOT)/tests/cases/floorplan_bad_bank.def CHECK_BUILD=$(FLOW_BUILD)/bank)
	@grep -E '^FAIL' $(FLOW_BUILD)/check_floorplan_case.log
	@grep -qE '^FAIL start_utilization' $(FLOW_BUILD)/check_floorplan_case.log
	! $(call run_openroad,$(FLOW_ROOT)/scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan_case_top.log,\
		CHECK_LEVEL=gyrfalcon CHECK_FLOORPLAN_DEF=$(FLOW_ROOT)/tests/cases/floorplan_bad_top.def \
		CHECK_DEF=$(FLOW_ROOT)/tests/cases/floorplan_bad_top.def CHECK_BUILD=$(FLOW_BUILD)/gyrfalcon)
	@grep -E '^FAIL' $(FLOW_BUILD)/check_floorplan_case_top.log
	@grep -qE '^FAIL block_pin_tracks' $(FLOW_BUILD)/check_floorplan_case_top.log
.PHONY: check-floorplan-case

FORCE:
.PHONY: FORCE
