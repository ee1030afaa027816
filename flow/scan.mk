# ------------------------------------------------------------------
# scan.mk
# Scan stitching, shift simulation and reset check
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Stitching, chain i on scan_in[i] and scan_out[i]
export SCAN_CHAIN_CLOCKS    = clk_core clk_core clk_core clk_core clk_core clk_core clk_axi clk_pix
export SYNC_FIRST_STAGES    = *.stage1_reg *.stage1[[]*]_reg
export SCAN_UNTANGLE_WINDOW = 40
export SCAN_HOP_BUFFER      = sky130_fd_sc_hd__buf_4
export SCAN_HOP_BUFFER_UM   = 100
export SCAN_CHAIN_LIST      = $(REPORT_DIR)/scan_chains.txt

# Simulations of a netlist written from a database
SIM_NETLIST     ?= $(BUILD_DIR)/final/$(DESIGN_NAME).v
SIM_DIR          = $(BUILD_DIR)/sim
CELL_MODELS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS      = $(SRAM_DIR)/verilog
SHIFT_PERIOD_NS  = 50

.PHONY: scan-stitch scan-check scan-sim reset-xcheck

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

scan-stitch: $(BUILD_DIR)/scan_stitch.odb

$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/detail_place.odb flow/scan_stitch.py
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(TIMED) $(ODB_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOG_DIR)/scan_stitch.log

# Any later database against the chain listing, e.g.
# make scan-check CHECK_DB=build/txc/clock_tree.odb
CHECK_DB ?= $(BUILD_DIR)/scan_stitch.odb

scan-check:
	$(ODB_PYTHON) flow/scan_stitch.py $(CHECK_DB)

# ------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------

scan-sim:
	mkdir -p $(SIM_DIR) $(LOG_DIR)
	$(TIMED) $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	    --cells $(CELL_MODELS) --srams $(SRAM_MODELS) --period $(SHIFT_PERIOD_NS) --work $(SIM_DIR)/scan_shift \
	    2>&1 | tee $(LOG_DIR)/scan_sim.log

reset-xcheck:
	mkdir -p $(SIM_DIR) $(LOG_DIR)
	$(TIMED) $(PYTHON_EXE) scripts/reset_xcheck.py --netlist $(SIM_NETLIST) \
	    --cells $(CELL_MODELS) --srams $(SRAM_MODELS) --work $(SIM_DIR)/reset_xcheck \
	    2>&1 | tee $(LOG_DIR)/reset_xcheck.log
