# Implementation flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT ?= $(abspath $(FLOW_DIR)/..)
BUILD ?= $(PROJECT)/build
THREADS ?= 4
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

COMMON_RTL := $(addprefix $(PROJECT)/rtl/common/,vfu_pkg.sv vfu_sync.sv vfu_sram_64x256.sv vfu_sram_128x64.sv)
SLICE_RTL ?= $(sort $(wildcard $(PROJECT)/rtl/slice/*.sv))
TOP_RTL ?= $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
SLICE_SDC ?= $(PROJECT)/constraints/vfu_slice/flow.sdc
TOP_SDC ?= $(PROJECT)/constraints/geyser_vfu/flow.sdc
STAGE_COMMON := $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/scan.tcl $(FLOW_DIR)/stages.tcl
SLICE_VIEWS := $(BUILD)/vfu_slice/abstract

SDC_vfu_slice = $(SLICE_SDC)
SDC_geyser_vfu = $(TOP_SDC)
SDC_INPUTS_vfu_slice = $(sort $(wildcard $(dir $(SLICE_SDC))*.sdc) $(wildcard $(PROJECT)/constraints/*.sdc))
SDC_INPUTS_geyser_vfu = $(sort $(wildcard $(dir $(TOP_SDC))*.sdc) $(wildcard $(PROJECT)/constraints/*.sdc))
RTL_vfu_slice = $(COMMON_RTL) $(SLICE_RTL)
RTL_geyser_vfu = $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)
VIEWS_vfu_slice =
GDS_INPUTS_vfu_slice =
GDS_INPUTS_geyser_vfu = $(BUILD)/vfu_slice/6_final.gds
VIEWS_geyser_vfu = $(addprefix $(SLICE_VIEWS)/,vfu_slice.lef vfu_slice_slow.lib vfu_slice_fast.lib vfu_slice_typ.lib)

.PHONY: FORCE
FORCE:

# Write a stage's input signature, and touch it only when the content changes
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) ; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one openroad stage with its log, and keep its status through the pipe: level, log name,
# script and extra environment
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@{ QT_QPA_PLATFORM=offscreen $(4) LEVEL=$(1) PROJECT=$(PROJECT) LEVEL_BUILD=$(BUILD)/$(1) THREADS=$(THREADS) FLOW_SDC=$(SDC_$(1)) \
	  SLICE_VIEWS=$(SLICE_VIEWS) $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/scripts/$(3).tcl; \
	  echo $$? > $(BUILD)/$(1)/logs/$(2).status; } 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log | grep -E '^(flow|stage|timing|clock|cells|macros|pins|scan|power|check|utilization|Error|\[ERROR)'
	@exit $$(cat $(BUILD)/$(1)/logs/$(2).status)
endef

# Technology set-up, derived from the installed platform
define setup_rules
$(BUILD)/$(1)/setup/technology.sig: FORCE
	$$(call signature,$(FLOW_DIR)/setup/technology.tcl $(FLOW_HOME)/platforms/asap7/config.mk)

$(BUILD)/$(1)/setup/technology.tcl: $(BUILD)/$(1)/setup/technology.sig
	tclsh $(FLOW_DIR)/setup/technology.tcl $(1) $(BUILD)/$(1)/setup
endef

# Synthesis through the kit's flow, with the set-up's don't-use list on the command line
define synth_rules
$(BUILD)/$(1)/1_synth.sig: $(BUILD)/$(1)/setup/technology.tcl FORCE
	$$(call signature,$(RTL_$(1)) $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/synth/vfu_clock_gate.sv $(BUILD)/$(1)/setup/synth.mk,$(RTL_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sig
	@test -n "$(strip $(RTL_$(1)))" && test -f $(SDC_$(1)) || { echo "flow: $(1) has no RTL or no $(SDC_$(1))"; exit 1; }
	@rm -rf $(BUILD)/$(1)/synth
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "flow: $(1) synthesis"
	@$$(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/synth \
	  PROJECT=$(PROJECT) COMMON_RTL="$(COMMON_RTL)" SLICE_RTL="$(SLICE_RTL)" TOP_RTL="$(TOP_RTL)" \
	  SLICE_SDC=$(SLICE_SDC) TOP_SDC=$(TOP_SDC) NUM_CORES=$(THREADS) \
	  SETUP_VT="$$$$(sed -n 's/^SETUP_VT := //p' $(BUILD)/$(1)/setup/synth.mk)" \
	  DONT_USE_CELLS="$$$$(sed -n 's/^SETUP_DONT_USE := //p' $(BUILD)/$(1)/setup/synth.mk)" \
	  $(BUILD)/$(1)/synth/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@# Drop the parameter lists that the elaborator leaves on black boxes, which the netlist reader rejects
	@perl -0pe 's/ #\(\n(?:\s+\.\w+\([^()\n]*\),?\n)+\s*\)//g' $(BUILD)/$(1)/synth/results/asap7/$(1)/base/1_2_yosys.v > $$@
	@cp $(BUILD)/$(1)/synth/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/1_synth.stat.txt
endef

# The fitted layer RC, an input of a level whose plan sources it
layer_rc_of = $(if $(shell grep -s -l '^set plan(layer_rc) 1' $(FLOW_DIR)/$(1)/plan.tcl),$(FLOW_DIR)/setup/layer_rc.tcl)

# One openroad stage: level, database, previous database, script, extra inputs
define stage_rules
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(3) $(BUILD)/$(1)/setup/technology.tcl $(5) FORCE
	$$(call signature,$(BUILD)/$(1)/$(3) $(BUILD)/$(1)/setup/technology.tcl $(5) $(FLOW_DIR)/scripts/$(4).tcl $(STAGE_COMMON) $(FLOW_DIR)/$(1)/plan.tcl $(SDC_INPUTS_$(1)) $(call layer_rc_of,$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	$$(call run_stage,$(1),$(2),$(4))
endef

$(foreach level,vfu_slice geyser_vfu,$(eval $(call setup_rules,$(level))))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call synth_rules,$(level))))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),2_floorplan,1_synth.v,floorplan,$(VIEWS_$(level)))))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),2_pins,2_floorplan.odb,pins)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),2_macros,2_pins.odb,macros)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),2_pdn,2_macros.odb,pdn)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),3_global,2_pdn.odb,global)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),3_repair,3_global.odb,repair)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),3_place,3_repair.odb,detail)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),4_tree,3_place.odb,tree)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),4_cts,4_tree.odb,cts,$(FLOW_DIR)/scripts/hold.tcl)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),5_global_route,4_cts.odb,global_route,$(FLOW_DIR)/scripts/hold.tcl)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),5_route,5_global_route.odb,route)))
# Post-route ECO on the routed database, which the final stage reads. A level whose plan sets
# plan(eco) 0 takes its routed database into the final stage unchanged.
eco_of = $(if $(shell grep -s -l '^set plan(eco) 0' $(FLOW_DIR)/$(1)/plan.tcl),,eco)
define eco_copy_rules
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_route.odb
	@echo "flow: $(1) takes 5_route.odb as 5_eco.odb, its plan runs no ECO"
	@cp $$< $$@.new && mv $$@.new $$@
endef
$(foreach level,vfu_slice geyser_vfu,$(if $(call eco_of,$(level)),\
  $(eval $(call stage_rules,$(level),5_eco,5_route.odb,eco)),$(eval $(call eco_copy_rules,$(level)))))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call stage_rules,$(level),6_final,5_eco.odb,final)))

# Final views that the final stage writes beside its database, and the GDS stream
define final_rules
$(addprefix $(BUILD)/$(1)/6_final.,v def sdc spef): $(BUILD)/$(1)/6_final.odb ;

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(FLOW_DIR)/scripts/gds.py $(GDS_INPUTS_$(1))
	@echo "flow: $(1) GDS"
	@SLICE_VIEWS=$(SLICE_VIEWS) $(PYTHON_EXE) $(FLOW_DIR)/scripts/gds.py $(BUILD)/$(1)/setup/technology.tcl \
	  $(FLOW_DIR)/$(1)/plan.tcl $$< $$@.new > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@mv $$@.new $$@
	@grep '^stream: wrote' $(BUILD)/$(1)/logs/6_gds.log
endef
$(foreach level,vfu_slice geyser_vfu,$(eval $(call final_rules,$(level))))

# Clock tree report of a level's stage at each corner, with its bad-input case, which must be
# rejected: level, stage, and what the stage's extraction needs. Every corner runs; the target fails
# after them if any missed a limit, and then leaves no report, so that it runs again.
define clock_rules
$(BUILD)/$(1)/reports/$(2).clock.rpt: $(BUILD)/$(1)/$(2).odb $(3) $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/stages.tcl \
  $(PROJECT)/tests/cases/clock_tight_skew/limits.tcl $(call layer_rc_of,$(1))
	@failed=""; \
	for corner in slow fast typ; do \
	  $$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk clock-corner CLOCK_LEVEL=$(1) CLOCK_STAGE=$(2) CLOCK_CORNER=$$$$corner \
	    || failed="$$$$failed $$$$corner"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "clock: $(1) $(2) missed a limit at:$$$$failed"; exit 1; fi
	@cat $(BUILD)/$(1)/reports/clock_slow.rpt $(BUILD)/$(1)/reports/clock_fast.rpt $(BUILD)/$(1)/reports/clock_typ.rpt > $$@
endef

# One corner of the clock report
.PHONY: clock-corner
clock-corner:
	$(call run_stage,$(CLOCK_LEVEL),$(CLOCK_STAGE).clock_$(CLOCK_CORNER),clock_report,STAGE=$(CLOCK_STAGE) CORNER=$(CLOCK_CORNER))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call clock_rules,$(level),4_cts)))
$(foreach level,vfu_slice geyser_vfu,$(eval $(call clock_rules,$(level),6_final,$(BUILD)/$(level)/6_final.spef)))

# Slice views for the top, one corner a session, from the routed slice and its parasitics.
# SLICE_VIEW_STAGE=3_place gives views of the placed slice with ideal clocks, for placing the top
# early; its clock pin then reads the whole unbuffered clock net.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_INPUTS_3_place := $(BUILD)/vfu_slice/3_place.odb
SLICE_VIEW_INPUTS_6_final := $(BUILD)/vfu_slice/6_final.odb $(BUILD)/vfu_slice/6_final.spef

$(SLICE_VIEWS)/abstract.sig: $(SLICE_VIEW_INPUTS_$(SLICE_VIEW_STAGE)) FORCE
	@test -n "$(SLICE_VIEW_INPUTS_$(SLICE_VIEW_STAGE))" || { echo "flow: no slice views from stage $(SLICE_VIEW_STAGE)"; exit 1; }
	$(call signature,$(SLICE_VIEW_INPUTS_$(SLICE_VIEW_STAGE)) $(FLOW_DIR)/scripts/abstract.tcl $(STAGE_COMMON) $(SDC_INPUTS_vfu_slice),$(SLICE_VIEW_STAGE))

$(SLICE_VIEWS)/vfu_slice_%.lib: $(SLICE_VIEWS)/abstract.sig
	$(call run_stage,vfu_slice,abstract_$*,abstract,CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE))

# The slow corner's session writes the abstract too
$(SLICE_VIEWS)/vfu_slice.lef: $(SLICE_VIEWS)/vfu_slice_slow.lib ;

# Level targets
.PHONY: slice-setup slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-route slice-final slice-abstract slice-eco
slice-setup: $(BUILD)/vfu_slice/setup/technology.tcl
slice-synth: $(BUILD)/vfu_slice/1_synth.v
slice-floorplan: $(BUILD)/vfu_slice/2_macros.odb
slice-pdn: $(BUILD)/vfu_slice/2_pdn.odb
slice-place: $(BUILD)/vfu_slice/3_place.odb
slice-cts: $(BUILD)/vfu_slice/4_cts.odb $(BUILD)/vfu_slice/reports/4_cts.clock.rpt
slice-route: $(BUILD)/vfu_slice/5_route.odb
slice-final: $(addprefix $(BUILD)/vfu_slice/6_final.,gds v def sdc spef) $(BUILD)/vfu_slice/reports/6_final.clock.rpt
slice-abstract: $(addprefix $(SLICE_VIEWS)/,vfu_slice.lef vfu_slice_slow.lib vfu_slice_fast.lib vfu_slice_typ.lib)
slice-eco: $(BUILD)/vfu_slice/5_eco.odb

# Sign-off run of the slice on the routed results, in its own folder, its figures recorded in
# runs/signoff.csv
.PHONY: slice-signoff
slice-signoff: $(addprefix $(BUILD)/vfu_slice/6_final.,gds v def sdc spef)
	signoff run signoff/vfu_slice.toml -j $(THREADS) --record --out $(BUILD)/signoff/vfu_slice

.PHONY: top-setup top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-signoff
top-setup: $(BUILD)/geyser_vfu/setup/technology.tcl
top-synth: $(BUILD)/geyser_vfu/1_synth.v
top-floorplan: $(BUILD)/geyser_vfu/2_macros.odb
top-pdn: $(BUILD)/geyser_vfu/2_pdn.odb
top-place: $(BUILD)/geyser_vfu/3_place.odb
top-cts: $(BUILD)/geyser_vfu/4_cts.odb $(BUILD)/geyser_vfu/reports/4_cts.clock.rpt
top-route: $(BUILD)/geyser_vfu/5_route.odb
top-eco: $(BUILD)/geyser_vfu/5_eco.odb
top-final: $(addprefix $(BUILD)/geyser_vfu/6_final.,gds v def sdc spef) $(BUILD)/geyser_vfu/reports/6_final.clock.rpt

# Sign-off run of the top on the routed results, in its own folder, its figures recorded in
# runs/signoff.csv
top-signoff: $(addprefix $(BUILD)/geyser_vfu/6_final.,gds v def sdc spef)
	signoff run signoff/geyser_vfu.toml -j $(THREADS) --record --out $(BUILD)/signoff/geyser_vfu

# Floorplan and scan check of the placed levels, then its bad-input case, which must be rejected
.PHONY: floorplan-check
floorplan-check: $(BUILD)/vfu_slice/3_place.odb $(BUILD)/geyser_vfu/setup/technology.tcl
	@PROJECT=$(PROJECT) BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/tests/floorplan/check.tcl

# The same check on the final layouts of both levels
.PHONY: final-check
final-check: $(BUILD)/vfu_slice/6_final.odb $(BUILD)/geyser_vfu/6_final.odb
	@PROJECT=$(PROJECT) BUILD=$(BUILD) CHECK_STAGE=6_final $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/tests/floorplan/check.tcl
