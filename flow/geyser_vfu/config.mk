# Top synthesis

export PLATFORM = asap7
export DESIGN_NAME = geyser_vfu
export DESIGN_NICKNAME = geyser_vfu

export VERILOG_FILES = $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(PROJECT)/flow/synth/vfu_clock_gate.sv
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# Keep the slice a black box, so the top synthesizes before the slice is placed
export SYNTH_BLACKBOXES = vfu_slice

# The slice's SRAM wrappers name the macros, which the elaborator must know
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNER = WC
export ASAP7_USE_VT = $(SETUP_VT)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map adders and carry chains through ABC, which was faster than the kit's full adders
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SYNTH_MEMORY_MAX_BITS = 16384
