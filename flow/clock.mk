# ------------------------------------------------------------------
# clock.mk
# Clock tree and skew check rules of txc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

export CLOCK_TAPS                = 8
export CLOCK_TRUNK_CELL          = sky130_fd_sc_hd__clkbuf_16
export CLOCK_STAGE_UM            = 650
export CLOCK_PIN_BUFFER_UM       = 8
export CLOCK_SIDE_OFFSET_UM      = 20
export CLOCK_GATE_CELLS          = sky130_fd_sc_hd__sdlclkp_*
export CLOCK_TREE_BUFFERS        = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_PAD_CELL            = sky130_fd_sc_hd__clkbuf_4
export CLOCK_PAD_STAGE_NS        = 0.3
export CLOCK_LEAF_WINDOW_NS      = 0.25
export CLOCK_TRIM_NS             = 0.50
# The last lift and trim read a global route of the legal placement
# (flow/clock_tree.tcl)
export CLOCK_ROUTE_BALANCE       = 1
export CLOCK_MACRO_BUFFER_UM     = 150
export CLOCK_MACRO_BUFFER_CELL   = sky130_fd_sc_hd__clkbuf_8
export CLOCK_MACRO_BUFFER_AT     = 0.33
# A chain of pads more than this far from its driver spreads along the
# wire to its inputs (flow/clock_tree.tcl, pad_inputs)
export CLOCK_PAD_SPREAD_UM       = 150

# Leaf buffers of gated nets with fewer sinks than the tree builder
# clusters: nets of CLOCK_GATE_LEAF_FROM sinks up to CLOCK_GATE_LEAF_BELOW
# that span more than CLOCK_GATE_LEAF_SPAN_UM (half-perimeter) are split
# into groups of at most CLOCK_GATE_LEAF_SINKS sinks within that span, one
# buffer each
export CLOCK_GATE_LEAF_FROM      = 64
export CLOCK_GATE_LEAF_BELOW     = 200
export CLOCK_GATE_LEAF_SINKS     = 16
export CLOCK_GATE_LEAF_SPAN_UM   = 100
export CLOCK_GATE_LEAF_CELL      = sky130_fd_sc_hd__clkbuf_8

# Scan enable and reset trees: whether each is built, pins and span of a
# leaf buffer, and the cells. The reset trees are off: with them the tree
# stage's setup repair ended 0.09 ns worse, on the resets' recovery paths,
# whose top levels cross the die as repeater chains.
export SCAN_ENABLE_TREE          = 1
export RESET_TREES               = 0
export FANOUT_TREE_SINKS         = 32
export FANOUT_TREE_SPAN_UM       = 300
export FANOUT_LEAF_CELL          = sky130_fd_sc_hd__buf_6
export FANOUT_BRANCH_CELL        = sky130_fd_sc_hd__buf_8

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

export CLOCK_REPAIR_DONT_USE     = *clkbuf* *clkinv*
export CLOCK_MAX_UTILIZATION     = 70
export SETUP_MARGIN_NS           = 0.0
export HOLD_MARGIN_NS            = 0.05

# ------------------------------------------------------------------
# Skew check
# ------------------------------------------------------------------

SKEW_CORNERS                     = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export SKEW_LIMIT_NS             = 0.6
export SKEW_DATABASE             = $(BUILD_DIR)/clock_tree.odb

.PHONY: clock-tree check-skew

clock-tree: $(BUILD_DIR)/clock_tree.odb

$(BUILD_DIR)/clock_tree.odb: $(BUILD_DIR)/scan_stitch.odb flow/clock_tree.tcl flow/common.tcl $(SDC_FILE)
	mkdir -p $(LOG_DIR)
	$(TIMED) $(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOG_DIR)/clock_tree.log

# Each corner is read in a session of its own; every corner is checked
# before the rule fails
check-skew:
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	    SKEW_CORNER=$$corner $(OPENROAD) scripts/check_skew.tcl 2>&1 | tee $(LOG_DIR)/check_skew_$$corner.log || status=1; \
	done; \
	exit $$status
