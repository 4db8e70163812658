export DESIGN_NAME = jtr_slice
export DESIGN_NICKNAME = jtr_slice
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(shell python3 -c "import json; print(*json.load(open('designs/jtr_slice.json'))['files'])")
export SDC_FILE = flow/jtr_slice/func.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LIBRARIES
# LVT comes first, so it gives the flops, ties and buffers, and SLVT serves the critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# SYNTHESIS
# Register arrays keep one register per row and bit (flow/synth_arrays.tcl).
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_arrays.tcl)
# The stock adder map and the default script left multipliers far short of the period on this kit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
