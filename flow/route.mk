# ------------------------------------------------------------------
# route.mk
# Routing, final database and GDS of txc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Global route
export ROUTE_LAYER_ADJUSTMENTS = met1 0.15  met2 0.10  met3 0.00  met4 0.00
export DIODE_CELL              = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS      = 5
export ANTENNA_MARGIN          = 30
export ROUTE_ALLOW_CONGESTION  = 0
export ROUTE_CONGESTION_ITERATIONS = 50

# Detailed route
export DETAIL_ROUTE_ITERATIONS = 40

# Repair after routing: margins on slew and load for sign-off's extraction,
# setup and hold margins, the distance beyond which a macro clock pin or a
# clock port gets its own clock buffer, and the diodes put beside a pin that
# repair_antennas cannot serve. Larger margins did not serve: with 40% on
# slew and load the repair crashed, and with 0.5 ns of setup margin the
# setup repair stopped at -1.007 ns where 0.1 ns had reached -0.032 ns.
export ECO_SLEW_MARGIN         = 20
export ECO_CAP_MARGIN          = 20
export ECO_SETUP_MARGIN_NS     = 0.10
export ECO_HOLD_MARGIN_NS      = 0.05
export ECO_CLOCK_SPLIT_UM      = 150
export ECO_CLOCK_SPLIT_CELL    = sky130_fd_sc_hd__clkbuf_16
export ECO_PIN_DIODES          = 4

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

.PHONY: global-route detail-route route-repair final gds

global-route: $(BUILD_DIR)/global_route.odb

detail-route: $(BUILD_DIR)/detail_route.odb

route-repair: $(BUILD_DIR)/route_repair.odb

final: $(FINAL_DIR)/$(DESIGN_NAME).odb

gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/clock_tree.odb flow/global_route.tcl flow/common.tcl $(SDC_FILE)
	$(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/global_route.log

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb flow/detail_route.tcl
	$(TIMED) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/detail_route.log

$(BUILD_DIR)/route_repair.odb: $(BUILD_DIR)/detail_route.odb flow/route_repair.tcl flow/route_common.tcl flow/common.tcl $(SDC_FILE)
	$(TIMED) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOG_DIR)/route_repair.log

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(BUILD_DIR)/route_repair.odb flow/finish.tcl
	$(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb flow/write_gds.py
	$(TIMED) $(PYTHON_EXE) flow/write_gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $@ 2>&1 | tee $(LOG_DIR)/write_gds.log
