# ------------------------------------------------------------------
# route.mk
# Routing, final database and GDS of txc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Global route. The adjustments keep back the share of each layer's tracks
# that detailed routing loses to pin access and vias. With 0.15, 0.10 and
# none above, global routing of run 25 converged with no overflow, but
# detailed routing began at 75,289 violations (most of them met1 shorts in
# the descriptor box) and stood at 36,679 after six iterations. On run 30's
# tree database, 0.45, 0.35, 0.15 and 0.10 left 887 overflow after 30
# iterations (5.30 m, in the descriptor box and the style table's box).
# With 0.30, 0.25, 0.10 and 0.05 it converged with none (4.26 m), but the
# core trunk's net from clock_core_split_1_1_2 detoured from the channel's
# middle to the south edge around the table's box (0.525 pF where
# placement estimates gave 0.285), since clocks keep to met3 and met4 and
# met3 is the channel's only horizontal clock layer. met3 and met4 keep all
# their tracks: the trunk's net is then 0.326 pF, and global routing still
# converges.
# A repeater beside every SRAM input pin whose driver stands farther off
# than the reach (flow/route_common.tcl), put in before global routing
export SRAM_PIN_REPEATER       = sky130_fd_sc_hd__buf_4
export SRAM_PIN_REACH_UM       = 40

export ROUTE_LAYER_ADJUSTMENTS = met1 0.30  met2 0.25  met3 0.00  met4 0.00
export DIODE_CELL              = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS      = 5
export ANTENNA_MARGIN          = 30
export ROUTE_ALLOW_CONGESTION  = 0
export ROUTE_CONGESTION_ITERATIONS = 50
export ROUTE_REPAIR            = 1
export ROUTE_SLEW_MARGIN       = 20
export ROUTE_CAP_MARGIN        = 20
export ROUTE_SETUP_MARGIN_NS   = 0.10
export ROUTE_HOLD_MARGIN_NS    = 0.05

# Detailed route
export DETAIL_ROUTE_ITERATIONS = 40

# ECO rounds on the routed database. Each round extracts its input at
# three corners with the kit's rules (max, nom and min for ss, tt and ff)
# and the kit's resistance of each cut; repairs slew, load, setup and hold
# on that extraction with margins for the rules' spread and the clock
# trees held; puts diodes beside the input's antenna violations; and
# routes again only the nets that it changed, beside the kept wires of
# every other net. Larger margins did not serve: with 40% on slew and load
# the repair crashed, and with 0.5 ns of setup margin the setup repair
# stopped at -1.007 ns where 0.1 ns had reached -0.032 ns.
# Two rounds: the first round's repair judges the nets that it changes on
# placement estimates, and the route of those nets left 56 slew misses at
# ss in run 63 (481 before the round on its input's extraction, 15 after
# its repair). A second round on run 63's routed database read the same 56
# on its own extraction, repaired them to 16 (13 of them clock pins, which
# the rounds hold) and left 8 and then 1 antenna net to its passes (trial
# 66r). Runs 38 to 63 ran one round; run 44's second round on run 42's
# database spent 2 h 20 min in detailed routing through the descriptor
# box's dense spot, which the rows and regions since have thinned.
ECO_ROUNDS                     = 2
export ECO_SLEW_MARGIN         = 20
export ECO_CAP_MARGIN          = 20
export ECO_SETUP_MARGIN_NS     = 0.10
export ECO_HOLD_MARGIN_NS      = 0.05
export ECO_CORNERS             = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_RULES                      = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
export EXTRACT_RULES_DIR       = $(PDK_ROOT)/sky130A/libs.tech/openlane
export EXTRACT_CUT_OHMS        = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
export ECO_ANTENNA_DIODES      = 2
export ECO_ANTENNA_ROUNDS      = 3
export ECO_ROUTE_ALL           = 0
# Clock balance of each round on its input's extraction (flow/eco_clock.tcl):
# the leaves that arrive more than the window ahead of their clock's
# latest sink at ss get pads. The skew limit is 0.6 ns; the window leaves
# room for the change of the padded nets' routes and for sign-off's
# extraction, which read run 70's core skew at ss 0.005 ns above the last
# round's and its AXI skew 0.017 ns above.
export ECO_CLOCK_BALANCE       = 1
export ECO_CLOCK_WINDOW_NS     = 0.45
# Hold uncertainty of the clk_core and clk_axi crossings in the rounds: run
# 38's round repaired hold to +0.052 ns on its extraction, and sign-off read
# -0.034 ns at ff on u_control.line_cycles[7]_reg to
# u_axi.line_cycles_max[7]_reg, a crossing whose two clock paths (2.3 and
# 2.8 ns at ff) share no cell and so get no pessimism removed. The
# crossings get 0.10 ns more than the specification's 0.05 ns.
export ECO_CROSSING_HOLD_UNCERTAINTY_NS = 0.15

# Final
export FILL_CELLS              = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# GDS, with the cells streamed from the kit and not from the flow's copy,
# some of whose cells break licon.8a
export KLAYOUT_TECH            = $(PLATFORM_DIR)/sky130hd.lyt
export CELL_GDS                = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS                = $(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(sram).gds)

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

FINAL_DIR = $(BUILD_DIR)/final

.PHONY: global-route detail-route eco final gds

global-route: $(BUILD_DIR)/global_route.odb

detail-route: $(BUILD_DIR)/detail_route.odb

# The routed database that the final stage reads: the last ECO round's
ECO_ODBS   = $(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(BUILD_DIR)/route_eco_$(round).odb)
ROUTED_ODB = $(if $(ECO_ODBS),$(lastword $(ECO_ODBS)),$(BUILD_DIR)/detail_route.odb)
export ROUTED_ODB

eco: $(ROUTED_ODB)

final: $(FINAL_DIR)/$(DESIGN_NAME).odb

gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/clock_tree.odb flow/global_route.tcl flow/route_common.tcl flow/common.tcl $(SDC_FILE)
	$(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/global_route.log

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb flow/detail_route.tcl
	$(TIMED) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/detail_route.log

# An ECO round: the extraction of its input at each corner (one process a
# corner), then the repair and the route of the changed nets. The rules
# are written out for each round, since make uses a pattern rule only once
# in a chain.
ECO_SCRIPTS = flow/eco_common.tcl flow/eco_clock.tcl flow/route_common.tcl flow/common.tcl $(SDC_FILE)

define eco_round
$(BUILD_DIR)/eco_$(1)/extracted: $(2) flow/eco_extract.tcl
	mkdir -p $$(@D)
	pids=""; \
	for item in $$(ECO_RULES); do \
	    corner=$$$${item%%:*}; \
	    ECO_INPUT=$$< ECO_RULES=$$$${item##*:} ECO_SPEF=$$(@D)/$$$$corner.spef \
	        $$(TIMED) openroad -no_init -no_splash -threads 1 -exit flow/eco_extract.tcl \
	        > $$(LOG_DIR)/eco_$(1)_extract_$$$$corner.log 2>&1 & \
	    pids="$$$$pids $$$$!"; \
	done; \
	status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	test $$$$status = 0
	touch $$@

# A round whose detailed route stops on pins without an access point
# (DRT-1231, run 45: three RESET_B pins of flops that the round had not
# changed) runs once more, with those pins' nets' wires destroyed as well.
$(BUILD_DIR)/route_eco_$(1).odb: $(2) $(BUILD_DIR)/eco_$(1)/extracted flow/eco_repair.tcl $(ECO_SCRIPTS)
	rm -f $(BUILD_DIR)/eco_$(1)/access_pins.txt
	ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$$@ ECO_SPEF_DIR=$(BUILD_DIR)/eco_$(1) ECO_ACCESS_PINS=$(BUILD_DIR)/eco_$(1)/access_pins.txt \
	    $$(TIMED) $$(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $$(LOG_DIR)/eco_$(1).log || { \
	    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$(LOG_DIR)/eco_$(1).log | sort -u \
	        > $(BUILD_DIR)/eco_$(1)/access_pins.txt; \
	    test -s $(BUILD_DIR)/eco_$(1)/access_pins.txt || exit 1; \
	    ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$$@ ECO_SPEF_DIR=$(BUILD_DIR)/eco_$(1) ECO_ACCESS_PINS=$(BUILD_DIR)/eco_$(1)/access_pins.txt \
	        $$(TIMED) $$(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $$(LOG_DIR)/eco_$(1)_again.log; }
endef

$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),$(BUILD_DIR)/detail_route.odb,$(BUILD_DIR)/route_eco_$(shell expr $(round) - 1).odb))))

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(ROUTED_ODB) flow/finish.tcl
	$(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/write_gds.py
	$(TIMED) $(PYTHON_EXE) flow/write_gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $@ 2>&1 | tee $(LOG_DIR)/write_gds.log
