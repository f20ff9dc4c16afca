# Flat timing across the hierarchy

FLAT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT ?= $(abspath $(FLAT_DIR)/../..)
BUILD ?= $(PROJECT)/build
STA ?= sta

FLAT_TOP_NETLIST ?= $(BUILD)/geyser_vfu/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/geyser_vfu/6_final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/vfu_slice/6_final.v
FLAT_SLICE_SPEF ?= $(BUILD)/vfu_slice/6_final.spef
FLAT_SETUP ?= $(BUILD)/geyser_vfu/setup/technology.tcl
FLAT_CONFIG ?= $(PROJECT)/signoff/geyser_vfu.toml
FLAT_CORNERS ?= slow fast typ
FLAT_EXTRA_SDC ?=
FLAT_PATHS ?= 5
FLAT_OUT ?= $(BUILD)/flat
FLAT_BAD_SDC := $(PROJECT)/tests/cases/flat_timing_bad/tight_clock.sdc

# Take the modes from the sign-off configuration
FLAT_MODES ?= $(shell awk '/^\[/ { in_mode = ($$0 == "[[mode]]") } in_mode && /^name = / { gsub(/"/, "", $$3); print $$3 }' $(FLAT_CONFIG))

# Time one mode at one corner in a session of its own, keeping its exit status through the pipe:
# output folder, mode, corner, extra SDC
define flat_session
	@rm -f $(1)/$(2)_$(3).result $(1)/$(2)_$(3).status
	@{ cd $(PROJECT) && FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(1) FLAT_SETUP=$(FLAT_SETUP) FLAT_CONFIG=$(FLAT_CONFIG) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_EXTRA_SDC=$(4) FLAT_PATHS=$(FLAT_PATHS) \
	  $(STA) -no_splash -no_init -threads 2 -exit $(FLAT_DIR)/flat_timing.tcl; \
	  echo $$? > $(1)/$(2)_$(3).status; } 2>&1 | tee $(1)/$(2)_$(3).log
endef

define flat_newline


endef

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@test -n "$(FLAT_MODES)" || { echo "flat: no modes in $(FLAT_CONFIG)"; exit 1; }
	@mkdir -p $(FLAT_OUT)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_OUT),$(mode),$(corner),$(FLAT_EXTRA_SDC))$(flat_newline)))
	@tclsh $(FLAT_DIR)/summary.tcl $(FLAT_OUT) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# The bad case tightens the core clock, and the functional mode at the slow corner must then fail
# on setup slack
flat-timing-bad:
	@mkdir -p $(FLAT_OUT)/bad
	$(call flat_session,$(FLAT_OUT)/bad,func,slow,$(FLAT_BAD_SDC))
	@if [ ! -f $(FLAT_OUT)/bad/func_slow.result ]; then \
	  echo "flat: FAIL the bad case did not finish"; exit 1; \
	elif grep -q '^failures .*setup_wns -' $(FLAT_OUT)/bad/func_slow.result; then \
	  echo "flat: rejects tests/cases/flat_timing_bad: $$(sed -n 's/^failures //p' $(FLAT_OUT)/bad/func_slow.result)"; \
	else \
	  echo "flat: FAIL the bad case was not rejected on setup slack"; exit 1; \
	fi
