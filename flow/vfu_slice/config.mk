# Slice synthesis

export PLATFORM = asap7
export DESIGN_NAME = vfu_slice
export DESIGN_NICKNAME = vfu_slice

export VERILOG_FILES = $(COMMON_RTL) $(SLICE_RTL) $(PROJECT)/flow/synth/vfu_clock_gate.sv
export SDC_FILE = $(SLICE_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNER = WC
export ASAP7_USE_VT = $(SETUP_VT)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map adders and carry chains through ABC, which was faster than the kit's full adders
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SYNTH_MEMORY_MAX_BITS = 16384
