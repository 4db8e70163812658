export DESIGN_NAME = jtr_top
export DESIGN_NICKNAME = jtr_top
export PLATFORM = asap7

# SOURCES
# The slice is hardened on its own and stays a black box here. The register file's view is read
# only because the front end checks the slice's sources too.
export VERILOG_FILES = $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")
export SDC_FILE = flow/jtr_top/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = jtr_slice
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# SYNTHESIS
# Register arrays keep one register per row and bit (flow/synth_arrays.tcl).
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_arrays.tcl)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
