# Layer RC fit and the RC checks

RC_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT ?= $(abspath $(RC_HOME)/../..)
BUILD ?= $(PROJECT)/build
THREADS ?= 4
OPENROAD ?= openroad

LEVEL ?= vfu_slice
RC_SDC ?= $(PROJECT)/constraints/$(LEVEL)/flow.sdc
RC_GLOBAL_ROUTE ?= $(BUILD)/$(LEVEL)/5_global_route.odb
RC_FINAL ?= $(BUILD)/$(LEVEL)/6_final.odb
RC_SPEF ?= $(BUILD)/$(LEVEL)/6_final.spef
RC_TABLES ?= $(BUILD)/rc
RC_LOGS ?= $(BUILD)/$(LEVEL)/logs
RC_OUTPUT ?= $(PROJECT)/flow/setup/layer_rc.tcl
RC_FIT_LEVELS ?= $(LEVEL)
RC_RUN ?=
# Layer RC that the capacitance check judges, and the one sourced after the platform's for the global
# route's timing: the fit where the level's plan sources it, as the flow does, else the platform's alone
RC_LAYER_RC ?= $(RC_OUTPUT)
GRT_LAYER_RC ?= $(if $(shell grep -s -l '^set plan(layer_rc) 1' $(PROJECT)/flow/$(LEVEL)/plan.tcl),$(RC_OUTPUT))
RC_BAD_LIGHT ?= $(PROJECT)/tests/cases/rc_bad/light_layer_rc.tcl
RC_BAD_HEAVY ?= $(PROJECT)/tests/cases/rc_bad/heavy_layer_rc.tcl

# Run one step of an RC script in openroad, keep its log and show its progress: script, step, log
# name, extra environment
define rc_step
	@mkdir -p $(RC_LOGS) $(RC_TABLES)
	@{ QT_QPA_PLATFORM=offscreen LEVEL=$(LEVEL) PROJECT=$(PROJECT) LEVEL_BUILD=$(BUILD)/$(LEVEL) THREADS=$(THREADS) \
	  FLOW_SDC=$(RC_SDC) SLICE_VIEWS=$(BUILD)/vfu_slice/abstract RC_STEP=$(2) RC_TABLES=$(RC_TABLES) \
	  RC_GLOBAL_ROUTE=$(RC_GLOBAL_ROUTE) RC_FINAL=$(RC_FINAL) RC_SPEF=$(RC_SPEF) $(4) \
	  $(OPENROAD) -no_init -no_splash -exit $(1); echo $$? > $(RC_LOGS)/$(3).status; } 2>&1 \
	  | tee $(RC_LOGS)/$(3).log | grep -E '^(rc: |  |Error|\[ERROR)'; exit $$(cat $(RC_LOGS)/$(3).status)
endef

RC_MAKE = $(MAKE) -s -f $(RC_HOME)/rc.mk LEVEL=$(LEVEL) PROJECT=$(PROJECT) BUILD=$(BUILD) THREADS=$(THREADS) \
  OPENROAD=$(OPENROAD) RC_SDC=$(RC_SDC) RC_GLOBAL_ROUTE=$(RC_GLOBAL_ROUTE) RC_FINAL=$(RC_FINAL) RC_SPEF=$(RC_SPEF)

# Run a check on a bad case, which must fail with the given message: target, variable, layer RC
# file, message, log name
define rc_bad_case
	@echo "rc: bad case $(3), expected to fail"
	@if $(RC_MAKE) $(1) RC_TABLES=$(RC_TABLES)/rc_bad RC_LOGS=$(RC_LOGS)/rc_bad $(2)=$(3); then \
	  echo "rc: FAIL the bad case passed"; exit 1; fi
	@grep -q '^rc: FAIL .*$(4)' $(RC_LOGS)/rc_bad/$(5).log || { echo "rc: FAIL the bad case failed without '$(4)'"; exit 1; }
	@echo "rc: bad case rejected"
endef

.PHONY: rc-fit rc-check grt-check rc-check-level grt-check-level

# Fit the layer RC to the level's extraction, over the tables of every level listed
rc-fit:
	@test -n "$(RC_RUN)" || { echo "rc: name the run that the databases come from, RC_RUN=..."; exit 1; }
	$(call rc_step,$(PROJECT)/flow/scripts/rc_fit.tcl,global_route,rc_fit_global_route,RC_DATABASE=$(RC_GLOBAL_ROUTE))
	$(call rc_step,$(PROJECT)/flow/scripts/rc_fit.tcl,final,rc_fit_final,RC_DATABASE=$(RC_FINAL))
	$(call rc_step,$(PROJECT)/flow/scripts/rc_fit.tcl,fit,rc_fit,RC_LEVELS="$(RC_FIT_LEVELS)" RC_OUTPUT=$(RC_OUTPUT) RC_RUN=$(RC_RUN))

# Estimated capacitance against extraction, then the bad case
rc-check-level:
	$(call rc_step,$(RC_HOME)/rc_check.tcl,global_route,rc_check_global_route,RC_LAYER_RC=$(RC_LAYER_RC))
	$(call rc_step,$(RC_HOME)/rc_check.tcl,final,rc_check_final)

rc-check:
	@status=0; $(RC_MAKE) rc-check-level RC_TABLES=$(RC_TABLES) RC_LAYER_RC=$(RC_LAYER_RC) || status=$$?; \
	  $(RC_MAKE) rc-check-bad RC_TABLES=$(RC_TABLES) || exit 1; exit $$status

.PHONY: rc-check-bad grt-check-bad
rc-check-bad:
	$(call rc_bad_case,rc-check-level,RC_LAYER_RC,$(RC_BAD_LIGHT),of nets within,rc_check_final)

# Global route timing against extracted timing, then the bad case
grt-check-level:
	$(call rc_step,$(RC_HOME)/grt_vs_extracted.tcl,global_route,grt_check_global_route,RC_LAYER_RC=$(GRT_LAYER_RC))
	$(call rc_step,$(RC_HOME)/grt_vs_extracted.tcl,final,grt_check_final)

grt-check:
	@status=0; $(RC_MAKE) grt-check-level RC_TABLES=$(RC_TABLES) GRT_LAYER_RC=$(GRT_LAYER_RC) || status=$$?; \
	  $(RC_MAKE) grt-check-bad RC_TABLES=$(RC_TABLES) || exit 1; exit $$status

grt-check-bad:
	$(call rc_bad_case,grt-check-level,GRT_LAYER_RC,$(RC_BAD_LIGHT),endpoints fail after meeting,grt_check_final)
	$(call rc_bad_case,grt-check-level,GRT_LAYER_RC,$(RC_BAD_HEAVY),WNS differs,grt_check_final)
