# Lane tile, hardened once and placed sixteen times by the top

block_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_dir := $(abspath $(block_dir)/..)
include $(flow_dir)/asap7.mk

# design
export DESIGN_NAME = vpu_tile
export RTL_DIR ?= $(abspath $(flow_dir)/../rtl)
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE ?= $(abspath $(flow_dir)/../constraints/vpu_tile_func.sdc)

# floorplan
# The core holds the routed tile's cell area at 24 register-file entries
# (2,280 um2, taps and hold buffers included), scaled by the synthesized
# scan area at 16 entries against 24 (1,969.4 against 2,214.0 um2), at 62%:
# 2,028 um2 in 300 rows and 748 sites, 40.392 um wide. The die adds the
# ring on three sides and, on the south side, a strip for the pins clear
# of the M5 straps.
export DIE_AREA = 0 0 41.256 82.62
export CORE_AREA = 0.432 1.08 40.824 82.08
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(block_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export PDN_TCL = $(block_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan_stitch.tcl
export POST_RESIZE_TCL = $(flow_dir)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/place_repair.tcl
export PLACE_DENSITY = 0.66
export SKIP_REPORT_METRICS = 1

# clock tree
# Every gate drives its branch's first fanout itself, with the head
# buffers removed (flow/direct_gates.tcl), to give stall about one buffer
# delay more.
export DIRECT_CLOCK_GATES = *
export DIRECT_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_L
