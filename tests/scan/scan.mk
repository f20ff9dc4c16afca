# Scan shift simulation

SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT ?= $(abspath $(SCAN_DIR)/../..)
BUILD ?= $(PROJECT)/build
SCAN_SLICE_NETLIST ?= $(BUILD)/vfu_slice/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/geyser_vfu/6_final.v
SCAN_WORK ?= $(BUILD)/scan

.PHONY: scan-sim-slice scan-sim-top scan-sim-broken

scan-sim-slice: $(SCAN_SLICE_NETLIST)
	BUILD=$(BUILD) bash $(SCAN_DIR)/run.sh slice --slice $(SCAN_SLICE_NETLIST) --work $(SCAN_WORK)/vfu_slice

scan-sim-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	BUILD=$(BUILD) bash $(SCAN_DIR)/run.sh top --slice $(SCAN_SLICE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --work $(SCAN_WORK)/geyser_vfu

# Cut a link of slice chain 2, which the simulation must report
scan-sim-broken: $(SCAN_SLICE_NETLIST)
	BUILD=$(BUILD) bash $(SCAN_DIR)/run.sh slice --slice $(SCAN_SLICE_NETLIST) --work $(SCAN_WORK)/scan_broken_chain \
	  --case $(PROJECT)/tests/cases/scan_broken_chain --expect-failure
