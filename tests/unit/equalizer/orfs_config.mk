# Equalizer synthesis in the block flow, with wrapped arithmetic operators

export DESIGN_NAME = equalizer
export DESIGN_NICKNAME = equalizer
export PLATFORM = sky130hd
export NUM_CORES = 1

export VERILOG_FILES = $(addprefix $(EQ_ROOT)/,$(shell cat $(EQ_ROOT)/tests/unit/equalizer/rtl_files.f))
export VERILOG_TOP_PARAMS = TAPS $(EQ_TAPS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(EQ_OUT)/equalizer.sdc

# Map at the slow corner
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Keep every adder in its own module so that ABC cannot turn it into a ripple chain.
# The wrapped modules need the hierarchical database.
export SYNTH_WRAPPED_OPERATORS ?= 1
export OPENROAD_HIERARCHICAL = 1

# Leave full adders to ABC unless asked to map them to kit cells first
ifeq ($(EQ_ADDERS),plain)
export ADDER_MAP_FILE =
endif
