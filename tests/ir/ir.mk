# Static IR drop of both levels

SHELL := /bin/bash
IR_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IR_PROJECT ?= $(abspath $(IR_DIR)/../..)
BUILD ?= $(IR_PROJECT)/build
OPENROAD ?= openroad
IR_BUILD ?= $(BUILD)/ir

# Inputs of each level, which can be pointed at other runs
IR_SLICE_ODB ?= $(BUILD)/vfu_slice/6_final.odb
IR_SLICE_SPEF ?= $(BUILD)/vfu_slice/6_final.spef
IR_SLICE_SETUP ?= $(BUILD)/vfu_slice/setup/technology.tcl
IR_TOP_ODB ?= $(BUILD)/geyser_vfu/6_final.odb
IR_TOP_SPEF ?= $(BUILD)/geyser_vfu/6_final.spef
IR_TOP_SETUP ?= $(BUILD)/geyser_vfu/setup/technology.tcl
IR_SLICE_VIEWS ?= $(BUILD)/vfu_slice/abstract
# Liberty of the slice at the top, default the plan's typical view
IR_TOP_MACRO_LIBS ?=
# Each instance's power, from each level's sign-off run (its workload on the final netlist); set
# empty, the script propagates a default input activity instead
IR_SLICE_POWER ?= $(BUILD)/signoff/vfu_slice/power/instances.tsv
IR_TOP_POWER ?= $(BUILD)/signoff/geyser_vfu/power/instances.tsv

IR_CASE_BAD := $(IR_PROJECT)/tests/cases/ir_bad/feeds.tcl

# Run ir.tcl on one level: level, report, extra environment
define ir_level
	@mkdir -p $(dir $(2))
	@echo "ir: $(1) -> $(2)"
	@{ QT_QPA_PLATFORM=offscreen PROJECT=$(IR_PROJECT) LEVEL=$(1) IR_REPORT=$(2) SLICE_VIEWS=$(IR_SLICE_VIEWS) $(3) \
	  $(OPENROAD) -no_init -no_splash -exit $(IR_DIR)/ir.tcl; echo $$? > $(2).status; } 2>&1 \
	  | tee $(2).log | grep -E '^(ir|Error|\[ERROR)' || true
	@exit $$(cat $(2).status)
endef

.PHONY: ir-slice ir-top ir-bad ir-sum

# The slice alone and as fed by the top's grid
ir-slice:
	$(call ir_level,vfu_slice,$(IR_BUILD)/vfu_slice.ir,IR_SETUP=$(IR_SLICE_SETUP) IR_ODB=$(IR_SLICE_ODB) \
	  IR_SPEF=$(IR_SLICE_SPEF) IR_TOP_ODB=$(IR_TOP_ODB) IR_POWER_TSV=$(IR_SLICE_POWER))

# The top with every slice loaded by the slice's power; an empty IR_TOP_SPEF estimates from placement
ir-top: ir-slice
	$(call ir_level,geyser_vfu,$(IR_BUILD)/geyser_vfu.ir,IR_SETUP=$(IR_TOP_SETUP) IR_ODB=$(IR_TOP_ODB) \
	  IR_SPEF=$(IR_TOP_SPEF) IR_SLICE_REPORT=$(IR_BUILD)/vfu_slice.ir IR_MACRO_LIBS="$(IR_TOP_MACRO_LIBS)" \
	  IR_POWER_TSV=$(IR_TOP_POWER))

# The bad case's slice, fed at its west end alone
ir-bad:
	$(call ir_level,vfu_slice,$(IR_BUILD)/ir_bad/vfu_slice.ir,IR_SETUP=$(IR_SLICE_SETUP) IR_ODB=$(IR_SLICE_ODB) \
	  IR_SPEF=$(IR_SLICE_SPEF) IR_CASE=$(IR_CASE_BAD) IR_POWER_TSV=$(IR_SLICE_POWER))

# A power report with an unread line, which the script must refuse
IR_CASE_POWER_BAD := $(IR_PROJECT)/tests/cases/ir_power_bad/instances.tsv
.PHONY: ir-power-bad
ir-power-bad:
	@mkdir -p $(IR_BUILD)/ir_power_bad
	@{ QT_QPA_PLATFORM=offscreen PROJECT=$(IR_PROJECT) LEVEL=vfu_slice IR_REPORT=$(IR_BUILD)/ir_power_bad/vfu_slice.ir \
	  SLICE_VIEWS=$(IR_SLICE_VIEWS) IR_SETUP=$(IR_SLICE_SETUP) IR_ODB=$(IR_SLICE_ODB) IR_SPEF=$(IR_SLICE_SPEF) \
	  IR_POWER_TSV=$(IR_CASE_POWER_BAD) $(OPENROAD) -no_init -no_splash -exit $(IR_DIR)/ir.tcl; \
	  echo $$? > $(IR_BUILD)/ir_power_bad/status; } > $(IR_BUILD)/ir_power_bad/log 2>&1
	@if [ "$$(cat $(IR_BUILD)/ir_power_bad/status)" = 0 ] || ! grep -q "ir: unread line" $(IR_BUILD)/ir_power_bad/log; then \
	  echo "ir-power-bad: FAIL, the bad power report was not refused"; exit 1; fi
	@echo "ir-power-bad: bad power report tests/cases/ir_power_bad refused: $$(grep -o 'ir: unread line.*' $(IR_BUILD)/ir_power_bad/log | head -1)"

# Add the levels per rail, then check that the bad cases are rejected
ir-sum: ir-top ir-bad ir-power-bad
	@tclsh $(IR_DIR)/sum.tcl $(IR_BUILD)/vfu_slice.ir $(IR_BUILD)/geyser_vfu.ir | tee $(IR_BUILD)/sum.rpt; \
	  real=$${PIPESTATUS[0]}; \
	  echo "ir-sum: bad case tests/cases/ir_bad, expected to fail"; \
	  tclsh $(IR_DIR)/sum.tcl $(IR_BUILD)/ir_bad/vfu_slice.ir $(IR_BUILD)/geyser_vfu.ir | tee $(IR_BUILD)/ir_bad/sum.rpt; \
	  if ! grep -q 'rails over' $(IR_BUILD)/ir_bad/sum.rpt || ! grep -q 'vfu_slice at .* over its share' $(IR_BUILD)/ir_bad/sum.rpt; then \
	    echo "ir-sum: FAIL, the bad case was not rejected on its sum and on the slice's share"; exit 1; fi; \
	  echo "ir-sum: bad case rejected"; \
	  exit $$real
