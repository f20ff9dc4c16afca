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
