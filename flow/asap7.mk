# ASAP7 platform, libraries and synthesis recipe shared by the tile and the top

asap7_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# LVT first: flops and clock buffers are LVT, logic may use any of the three.
# RVT stays in the list so that the leakage-recovery ECO can swap to it.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. The flow times slow and fast, and
# hardened blocks add their own views of both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(asap7_dir)/synth_keep.tcl
# scan_en free from the flow's first SDC on (release_scan_en.tcl)
export POST_SYNTH_TCL = $(asap7_dir)/release_scan_en.tcl

# The stock FAx1/HAxp5 adder map and ABC inside synth give slow arithmetic
# at this size, so both are off and ABC maps once, for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# 850 MHz; ABC reads no SDC
export ABC_CLOCK_PERIOD_IN_PS = 1176
