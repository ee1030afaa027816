# ------------------------------------------------------------------
# config.mk
# Flow settings of the txc block, by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Kit and views
# ------------------------------------------------------------------

export DESIGN_NAME   = txc
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_CORNER   = ss_100C_1v60
export FAST_CORNER   = ff_n40C_1v95
export SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTERS  = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# Cells that no step may use: probes, power-gating cells, tri-states, latches
# and every flop but dfxtp, dfrtp and dfstp, the three that scan swaps
export DONT_USE = *probe* *lpflow* *ebufn* *einv* *dlx* *dlrt* *dlrb* *edfx* *dfbb* *dfrb* *dfsb* *dfxb* *dfrtn*

# Inputs that the SDC bounds with set_max_delay instead of an input delay
export ASYNC_INPUTS = rst_core_n rst_axi_n rst_pix_n

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export CLOCK_PERIOD_PS  = 12121

# Clock, delay and tie cells stay out of mapping, for the tree, hold repair
# and hilomap; the weakest sizes too. a222oi comes in one size only, whose
# output slew at ss exceeds the repairs' margined limit (0.40 ns) even
# unloaded: each repair pass put more buf_1 repeaters beside it, and run 57
# kept 35 such chains of 4 to 18, the setup miss (-0.153 ns) spending
# 2.9 ns in one of 14 within 40 um of its a222oi_1. Without it the netlist
# of commit 02e6aa6 maps to 30,573 cells against 30,465.
export SYNTH_DONT_USE   = *sdlclkp* *dlclkp* *clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal* *conb* *_0 *a222oi*
export ABC_SCRIPT       = flow/abc_delay.script
export TIE_CELL         = sky130_fd_sc_hd__conb_1
export PORT_BUFFER      = sky130_fd_sc_hd__buf_2

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export CORE_UTILIZATION   = 0.46

# Fixed at RTL freeze (commit d9d9a63): the height follows from the macro
# columns and the length from 46% utilization of the frozen netlist
export CORE_HEIGHT_UM     = 1224.00
export CORE_WIDTH_UM      = 5025.50
export CORE_BOTTOM_UM     = 32.64
export DIE_HEIGHT_UM      = 1281.64
export PLACE_SITE         = unithd
# Margin of the die beyond the core's top edge
export WRITE_STRIP_UM     = 25
# Least height of the rows between a macro row and the long edge: about
# 30 um beside the glyph banks, whose 116 write pins a bank take repeaters,
# and as much beside the line buffers as leaves their channel 280 um
export GLYPH_STRIP_UM     = 27
export LINE_STRIP_UM      = 20
export LINE_CHANNEL_UM    = 280
export GLYPH_CHANNEL_UM   = 280
export MACRO_GAP_UM       = 60
export GAP_MOUTH_UM       = 60
export WEST_ZONE_UM       = 600
export EAST_ZONE_MIN_UM   = 600
export SIDE_MARGIN_UM     = 10
export GCELL_PITCH_UM     = 6.9
export MACRO_TOP_OFFSET_UM = 0.8
export FETCH_REGION_UNITS = u_walker. u_align. u_cache. u_load.
export FETCH_REGION_WEST_UM = 40
export DESCRIPTOR_REGION_UNITS = u_desc.
export DESCRIPTOR_REGION_WEST_UM = 490
# Run 27's detailed routing left 84% of its violations inside the 700 um
# box, the list's storage being the block's densest wiring; the box now
# takes most of the west zone's height
export DESCRIPTOR_REGION_HEIGHT_UM = 1100
export REGION_DENSITY = 0.60
export EAST_REGION_UNITS  = u_keyer. u_fifo. u_pixel. u_control.style_color
export REGISTER_REGION_UNITS = u_axi.
# Register tables placed with their readers: flops by name prefix, with the
# write and read logic that is their own (flow/floorplan.py), in a box of
# this width at the east end of the line store's channel
export TABLE_REGION_TABLES = u_axi.style_color
export TABLE_REGION_WIDTH_UM = 360
export REGISTER_REGION_MARGIN_UM = 100
export PIN_LAYER          = met3
export PIN_LENGTH_UM      = 1.0
export PIN_PITCH_TRACKS   = 4
export PIN_GROUP_GAP_TRACKS = 12
export TAP_CELL           = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE_UM    = 14
export MET4_STRAP_PITCH_UM  = 27.14
export MET4_STRAP_OFFSET_UM = 13.57
export MET5_STRAP_PITCH_UM  = 27.20
export MET5_STRAP_OFFSET_UM = 13.60

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

export SCAN_ENABLE_PORT = scan_en
export TEST_INPUTS      = scan_en test_mode
export SCAN_CHAINS      = 8

# The flops are swapped after the floorplan; the chains are not stitched
# yet, so each flop shifts its own output
export SCAN_STITCHED    = 0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export THREADS          = 8

# Clock and delay cells stay out of placement repair, for the tree and for
# hold repair
export REPAIR_DONT_USE  = *clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal*
# Run 17 routed after a spread to 40%; at 50%, with no spread before the
# tree, runs 25 and 27 did not (runs/burn_down.rst, section 3.4). The
# placer packs a cluster to this target, not to its region's mean, and the
# route stage's repair adds about 17 points there: at 40%, run 32's
# descriptor box had 36 windows of 50 um over 60% (up to 84%), where
# detailed routing stalled at 253 violations; at 35%, run 35's had 13 (up
# to 77%), and its detailed routing stood at 561 after nine iterations
# against run 32's 1,408. The style table's box, 34.9% full as the placer
# counts it, bounds the target from below.
export PLACE_DENSITY    = 0.35
# No spread before the tree: with the region groups in force it starts
# their cells from the regions' centres (flow/clock_tree.tcl)
export CLOCK_SPREAD     = 0
export SPREAD_DENSITY   = 0.40
# One timing-driven pass, at 30% overflow: run 22b placed in 25 minutes,
# where two passes (30% and 15%) took 83 minutes in run 22
export TIMING_REWEIGHT_OVERFLOW = 30

# CI's placement (0) leaves out timing-driven mode, whose virtual repair
# takes most of an hour. Its database gets a name that no later stage reads.
export PLACE_TIMING_DRIVEN = 1

export MAX_DISPLACEMENT_UM = 500
# Free sites kept on each side of every cell at legalization (common.tcl).
# One site (run 27) began detailed routing with more violations than none
# (98,848 against 75,289), so none is kept.
export CELL_PAD_SITES = 0
export PLACE_MAX_UTILIZATION = 70
export MAX_WIRE_LENGTH_UM = 1000
# The slew limit of the first repair pass: the library default at ss
# (flow/common.tcl, repair_slew_and_load)
export REPAIR_SLEW_LIMIT_NS = 1.5
export IMAGE_WIDTH_PX   = 1200

# Room kept in the fetch region: window size, the density that each window
# is brought under, the least setup slack of a moved cell, and how many
# windows away a cell may move
export ROOM_WINDOW_UM     = 50
export ROOM_DENSITY       = 0.55
export ROOM_SLACK_NS      = 0.5
# The ECO rounds' room step comes after their last repair, so the least
# slack of a cell that it moves is set apart: the same step after the
# route stage's repair (run 33) took setup from +0.11 to -6.29 ns. The step
# is off: in run 35's round it moved 270 cells, flops among them, up to
# 692 um from their nets and clock leaves, and sign-off read -20.04 ns of
# setup at ss, 4,432 slew and 137 load misses and 350 clock pins over
# 150 ps, all in the descriptor box, where the floorplan check then passed
# at 58.9%.
export ECO_ROOM           = 0
export ECO_ROOM_SLACK_NS  = 0.5
export ROOM_REACH_WINDOWS = 6
export SIGNAL_LAYERS    = met1-met4
export CLOCK_LAYERS     = met3-met4
