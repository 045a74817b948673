# Slot top: the spine, flat, with sixteen lane tiles as hardened macros

block_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_dir := $(abspath $(block_dir)/..)
include $(flow_dir)/asap7.mk

# design
export DESIGN_NAME = vpu_top
export RTL_DIR ?= $(abspath $(flow_dir)/../rtl)
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE ?= $(abspath $(flow_dir)/../constraints/vpu_top_func.sdc)
export SYNTH_BLACKBOXES = vpu_tile

# lane tile views: the routed tile's hand-off views (make views-tile). A
# trial before the tile is routed may read the placed tile's abstract
# (make abstract-tile) with TILE_VIEWS set to build/flow/vpu_tile's results
# and TILE_CLOCK_INSERTION=0.
export TILE_VIEWS ?= $(abspath $(flow_dir)/../build/views/vpu_tile)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/vpu_tile.lef
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/vpu_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/vpu_tile_fast.lib
export TILE_GDS ?= $(abspath $(flow_dir)/../build/views/vpu_tile/vpu_tile.gds)
export ADDITIONAL_GDS = $(TILE_GDS)

# floorplan
# West to east: pin margin, port column (6.102 um), a 4.32 um channel,
# eight tiles (41.256 um) with 2.16 um channels, except that a 5.4 um
# repeater bay stands between tile columns 3 and 4, then the tiles' 1.08 um
# halo. South to north: lower row (82.62 um), spine (21.6 um), upper row.
export DIE_AREA = 0 0 360.774 187.92
export CORE_AREA = 0.432 0.54 360.342 187.38
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(block_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export TAPCELL_TCL = $(block_dir)/tapcell.tcl
export PDN_TCL = $(block_dir)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# repeater bay (floorplan.tcl, mantissa_drivers.tcl)
# The 512 mantissa wires to tile columns 4 to 7 each take one BUFx12f
# (1.458 um wide) in the bay. Between the tiles' 1.08 um halos its 616 rows
# keep 3.2 um, room for two such cells a row, so the repeaters take about
# 40% of it and leave room for its tap cells and for the repair buffers
# that legalization moves there. 5.4 um is the width of the trial that
# placed and routed globally without a slew miss (runs/top_route_sixth.rst).
export MANTISSA_BAY_AFTER = 3
export MANTISSA_BAY_WIDTH = 5.4
export MANTISSA_REPEATER_CELL = BUFx12f_ASAP7_75t_L
export MANTISSA_REPEATERS = 512

# placement
# With the port column fenced, routability-driven global placement diverged
# (overflow back up to 0.95 after the fence had converged).
export GPL_ROUTABILITY_DRIVEN = 0
# Every load and store mantissa wire gets a driver at each end and, to the
# far half of the row, one repeater in the bay (mantissa_drivers.tcl).
export PRE_GLOBAL_PLACE_TCL = $(block_dir)/mantissa_drivers.tcl
export MANTISSA_DRIVER_CELL = BUFx6f_ASAP7_75t_L
export MANTISSA_FAR_DRIVER_CELL = BUFx12f_ASAP7_75t_L
# between tile columns 4 and 5, whose mantissa pins lie near 189 and 232 um
export MANTISSA_FAR_X = 225
# Placement's repair leaves buffers on long wires over the tiles, and the
# stock displacement could not take one of them out to a channel (DPL-0036
# on the bay's trial), so detailed placement may move a cell across a tile.
export TOP_MAX_DISPLACEMENT = 500 400
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(TOP_MAX_DISPLACEMENT)}
export POST_GLOBAL_PLACE_TCL = $(block_dir)/place_post.tcl
# stall and rst_n chains to the port column (column_chains.tcl), at most
# COLUMN_CHAIN_SPACING um a segment. On routed wires a segment costs about
# 20 ps of cell and grows with the square of its length: 33 ps a cell at
# 80 um on the tenth run, 107 and 128 ps at 185 um on a trial with three
# cells a chain (runs/top_route_eleventh.rst). An inverter's own delay is
# about half a buffer's. flow/vpu_top/chain_model.py, a model of the chain
# in OpenSTA from the routed wires' figures, gives 192 ps for the twelfth
# run's six BUFx12f (the routed chain: 190 ps) and 157 ps for six INVx13
# at the same spacing; wider wires are not allowed on M6 and M7
# (mantissa_layers.tcl).
export COLUMN_CHAIN_CELL = INVx13_ASAP7_75t_SL
export COLUMN_CHAIN_SPACING = 80
export COLUMN_CHAIN_WEST = 30
export COLUMN_CHAIN_CELLS = 12
export COLUMN_TREE_CELL = BUFx16f_ASAP7_75t_SL
export COLUMN_INVERTER_CELL = INVx8_ASAP7_75t_SL
# loads of one band twin of the complement's inverter (column_chains.tcl)
export COLUMN_INVERTED_LOADS = 24
# stall's tile pins hang on its chain, one buffer for each tile column's
# pair (column_chains.tcl)
export COLUMN_CHAIN_TILE_PORTS = stall
export COLUMN_TILE_CELL = BUFx6f_ASAP7_75t_SL
# on a chain wire that carries the complement
export COLUMN_TILE_INVERTER_CELL = INVx4_ASAP7_75t_SL
# 32 bands of about 6 um. With 16, a band's net held up to 94 loads over
# 19 um of the column, and on a routed trial its far pins had 66 ps of wire
# delay and 0.2 ns of slew; with 8 the resizer strung three buffers behind
# each band's copy of the store enable gate.
export COLUMN_TREE_BANDS = 32
# eight groups of four bands, each with a group cell between the chain and
# its bands' cells (column_chains.tcl). With four, and a band's complement
# shared among up to three twins, a group's BUFx24 drove 20 cells and
# 111 fF at placement, 96 to 105 ps on every stall path into the column.
export COLUMN_TREE_GROUPS = 8
export COLUMN_GROUP_CELL = BUFx16f_ASAP7_75t_SL
# loads of one band copy of the store enable gate (column_chains.tcl)
export COLUMN_SHARED_LOADS = 16
export POST_RESIZE_TCL = $(flow_dir)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(block_dir)/place_repair.tcl
# every timing repair at the top skips pin swapping, buffer removal and gate
# cloning (repair_guard.tcl)
export SKIP_PIN_SWAP = 1
export SKIP_BUFFER_REMOVAL = 1
export SKIP_GATE_CLONING = 1
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# clock tree
# A trunk of our own along the spine with a tap for each tile pair
# (clock_trunk.tcl), balanced against the tile's insertion delay after the
# tree is built (cts_post.tcl): the midpoint of the clock-tree arcs of the
# routed tile's view (about 180 ps at SS). The placed tile's abstract
# describes an unbuffered clock net (15 and 720 ps), so a trial on it sets
# TILE_CLOCK_INSERTION=0.
export TILE_CLOCK_INSERTION ?=
# useful skew: the tiles' registers this many ps (SS) after the spine's
export TILE_CLOCK_LATE = 40
# the port column's registers this many ps (SS) after the spine's
# (flow/vpu_top/cts_post.tcl); each ps later costs the same in hold delay on
# every ld_data bit. Across both levels the mean clock arrival that the port
# budgets count from is the tiles' registers', which come TILE_CLOCK_LATE
# after the spine's, and the stall paths into the column missed by 57 ps
# more there than in the top's own timing on the twelfth run, where the
# column's paths into the spine had 137 ps to spare and ld_data's hold 47 ps
# at SS (runs/top_route_twelfth.rst).
export COLUMN_CLOCK_LATE = 40
# a top register on a port path that comes more than this many ps (SS)
# before the mean gets delay buffers at its clock pin
export PORT_CLOCK_WINDOW = 30
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 100
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_GATE_DIRECT_CELL = ICGx4_ASAP7_75t_L
# A gate drives at most 24 registers within 12 um: with 48 within 20 um,
# the port column's registers had 77 ps of clock slew at TT against the
# specification's 60 ps (runs/top_route_first.rst).
export CLOCK_GATE_DIRECT_MAX = 24
export CLOCK_GATE_DIRECT_SPAN = 12
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20

# final report
export PRE_FINAL_REPORT_TCL = $(block_dir)/layer_rc.tcl
