# Geyser-VFU build
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
export THREADS

RTL_FILES := rtl/common/vfu_pkg.sv $(filter-out rtl/common/vfu_pkg.sv,$(wildcard rtl/common/*.sv)) \
             $(wildcard rtl/models/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)

.PHONY: help lint bench ci

help:
	@echo "make lint      Verilator lint of the RTL"
	@echo "make bench     signoff lock, design and bench checks of both levels"
	@echo "make model     Murphi models of the return path (outside CI)"
	@echo "make ci        what CI runs"
	@echo "make signoff   both levels to GDS, signoff run on each, and the project's own checks (hours)"

# Lint the whole RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module geyser_vfu $(RTL_FILES)

# Check the bench at both levels
bench:
	signoff run signoff/geyser_vfu.toml --only lock,design,bench --out build/signoff-bench/geyser_vfu
	signoff run signoff/vfu_slice.toml --only lock,design,bench --out build/signoff-bench/vfu_slice

ci:
	bash tests/ci/run.sh

-include model/model.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tests/flat/flat.mk
-include tests/rc/rc.mk
-include tests/ir/ir.mk

# Both levels from the checkout to GDS, the sign-off command on each, and the project's own checks.
# Every step runs, and the target fails if any of them did.
SIGNOFF_STEPS := slice-final slice-abstract top-final slice-signoff top-signoff \
  slice-clock-final top-clock-final final-check scan-sim-slice scan-sim-broken scan-sim-top flat-timing flat-timing-bad ir-sum \
  rc-check-slice rc-check-top grt-check-slice grt-check-top

.PHONY: signoff slice-clock-final top-clock-final rc-check-slice rc-check-top grt-check-slice grt-check-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Clock slew, skew and insertion at every corner on the final layouts, which fail on a missed limit
slice-clock-final: $(BUILD)/vfu_slice/reports/6_final.clock.rpt
top-clock-final: $(BUILD)/geyser_vfu/reports/6_final.clock.rpt

rc-check-slice:
	$(MAKE) --no-print-directory rc-check LEVEL=vfu_slice
rc-check-top:
	$(MAKE) --no-print-directory rc-check LEVEL=geyser_vfu
grt-check-slice:
	$(MAKE) --no-print-directory grt-check LEVEL=vfu_slice
grt-check-top:
	$(MAKE) --no-print-directory grt-check LEVEL=geyser_vfu
