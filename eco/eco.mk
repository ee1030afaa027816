# ------------------------------------------------------------------
# eco.mk
# Tracking ECO: patched RTL copy, cases and checks
# ------------------------------------------------------------------

ECO_DIR         = build/eco
ECO_PATCHES     = eco/tracking_rtl.patch
ECO_RTL_FILES   = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_STAMP       = $(ECO_DIR)/rtl.patched
ECO_CONFIG      = signoff/txc_eco.toml
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/eco
ECO_JOBS       ?= 3

.PHONY: eco-rtl eco-cases eco-bench eco-coverage eco-mutants eco-synth

# ------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------

# The frozen RTL stays as it is. Its copy under build/eco takes the
# patches, so the base revision rebuilds unchanged.
eco-rtl: $(ECO_STAMP)

$(ECO_STAMP): $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 --batch -d $(ECO_DIR) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the base flow, into its own folder
eco-synth: $(ECO_STAMP)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ------------------------------------------------------------------
# Cases and checks
# ------------------------------------------------------------------

eco-cases:
	python3 model/make_tracking_cases.py

eco-bench: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/bench -j $(ECO_JOBS)

eco-coverage: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only coverage --out $(ECO_SIGNOFF_OUT)/coverage -j $(ECO_JOBS)

eco-mutants: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only mutants --out $(ECO_SIGNOFF_OUT)/mutants -j $(ECO_JOBS)

# ------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------

# The base revision's final database, its parasitics, and the ECO's own
# folder, named after the base's build folder so that a base built in a
# new folder never meets an older ECO. Another base is named on the
# command line, e.g.
# make eco-layout TRACKING_BASE=build/NAME/final/txc.odb TRACKING_BUILD=build/NAME_eco
TRACKING_BASE     ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
TRACKING_BUILD    ?= $(BUILD_DIR)_eco
TRACKING_SPEF     ?= $(TRACKING_BASE:.odb=.spef)
TRACKING_CELL_RTL  = $(wildcard eco/cells/*.sv)
TRACKING_CELLS_DIR = $(TRACKING_BUILD)/cells
TRACKING_CELLS     = $(patsubst eco/cells/%.sv,$(TRACKING_CELLS_DIR)/%.json,$(TRACKING_CELL_RTL))
TRACKING_EDIT      = $(TRACKING_BUILD)/tracking_edit.txt
TRACKING_ODB       = $(TRACKING_BUILD)/tracking.odb
TRACKING_FINAL     = $(TRACKING_BUILD)/final/$(DESIGN_NAME)
TRACKING_LOGS      = $(TRACKING_BUILD)/logs
TRACKING_TIMED     = /usr/bin/time -f "$@ %e s" -a -o $(TRACKING_LOGS)/runtime.txt

# Base cells may move only inside these regions
export TRACKING_MOVABLE_REGIONS = fetch descriptors

# A base net that the added logic reads at this many pins or more is
# buffered once for them
export TRACKING_FANOUT_PINS     = 3
export TRACKING_FANOUT_BUFFER   = sky130_fd_sc_hd__buf_4

# Rounds of diodes and rerouting for the antenna violations that the ECO
# brings in
export TRACKING_ANTENNA_ROUNDS  = 3

# The stages read and write the ECO's folder in place of the base's
TRACKING_ENV = BUILD_DIR=$(TRACKING_BUILD) REPORT_DIR=$(TRACKING_BUILD)/reports VIEWS_DIR=$(TRACKING_BUILD)/views \
               SCAN_CHAIN_LIST=$(TRACKING_BUILD)/reports/scan_chains.txt TRACKING_BASE=$(TRACKING_BASE) TRACKING_SPEF=$(TRACKING_SPEF) \
               TRACKING_CELLS_DIR=$(TRACKING_CELLS_DIR) TRACKING_EDIT=$(TRACKING_EDIT)

.PHONY: eco-cells eco-views eco-layout

eco-cells: $(TRACKING_CELLS)

eco-layout: $(TRACKING_FINAL).gds

eco-views:
	$(MAKE) --no-print-directory views BUILD_DIR=$(TRACKING_BUILD)

# The added logic alone, mapped as the base synthesis maps
$(TRACKING_CELLS) &: $(TRACKING_CELL_RTL) flow/eco_tracking_synth.tcl $(ABC_SCRIPT)
	mkdir -p $(TRACKING_CELLS_DIR) $(TRACKING_LOGS)
	TRACKING_CELLS_DIR=$(TRACKING_CELLS_DIR) TRACKING_CELL_RTL="$(TRACKING_CELL_RTL)" \
	    $(TRACKING_TIMED) yosys -c flow/eco_tracking_synth.tcl > $(TRACKING_LOGS)/cells.log 2>&1
	grep -h "cells$$" $(TRACKING_CELLS_DIR)/*.rpt

# Connection points, places and scan insertion on the base database
$(TRACKING_EDIT): $(TRACKING_BASE) $(TRACKING_CELLS) flow/eco_tracking.py
	mkdir -p $(TRACKING_LOGS)
	$(TRACKING_ENV) $(TRACKING_TIMED) $(ODB_PYTHON) flow/eco_tracking.py 2>&1 | tee $(TRACKING_LOGS)/tracking_edit.log

# The edit, legal placement and incremental route
$(TRACKING_ODB): $(TRACKING_EDIT) flow/eco_tracking.tcl $(ECO_SCRIPTS) | eco-views
	$(TRACKING_ENV) ECO_ROUND=tracking TRACKING_OUTPUT=$@ \
	    $(TRACKING_TIMED) $(OPENROAD) flow/eco_tracking.tcl 2>&1 | tee $(TRACKING_LOGS)/tracking.log

# The base's final steps: filler, checks, DEF, netlist, parasitics and GDS.
# A sub-make that builds the views of the ECO's folder as its BUILD_DIR
# keeps the base's rules for these files.
ifneq ($(TRACKING_BUILD),$(BUILD_DIR))
$(TRACKING_FINAL).odb: $(TRACKING_ODB) flow/finish.tcl
	$(TRACKING_ENV) ROUTED_ODB=$< $(TRACKING_TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(TRACKING_LOGS)/finish.log

$(TRACKING_FINAL).gds: $(TRACKING_FINAL).odb flow/write_gds.py
	VIEWS_DIR=$(TRACKING_BUILD)/views $(TRACKING_TIMED) $(PYTHON_EXE) flow/write_gds.py $(TRACKING_FINAL).def $@ \
	    2>&1 | tee $(TRACKING_LOGS)/write_gds.log
endif

# ------------------------------------------------------------------
# Checks of the ECO database
# ------------------------------------------------------------------

# The base's checks, each run by a sub-make on the ECO's folder. Like the
# base's, they read what the flow left and rebuild nothing.
TRACKING_OVERRIDES = BUILD_DIR=$(TRACKING_BUILD) TRACKING_BUILD=$(TRACKING_BUILD) TRACKING_BASE=$(TRACKING_BASE)

# make signoff records the sign-off figures (--record)
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-check-floorplan eco-scan-check eco-scan-sim eco-reset-xcheck eco-check-latency eco-check-skew eco-signoff

# The ECO database against the base's macro placement and the floorplan's
# rules
eco-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(TRACKING_FINAL).odb SCAN_STITCHED=1

# The chains of the ECO database against its own listing, and a shift
# through each of them on its final netlist
eco-scan-check:
	$(MAKE) --no-print-directory scan-check $(TRACKING_OVERRIDES) CHECK_DB=$(TRACKING_FINAL).odb

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim $(TRACKING_OVERRIDES)

eco-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck $(TRACKING_OVERRIDES)

# The patched RTL in the revision's own workload run
eco-check-latency: $(ECO_STAMP)
	$(MAKE) --no-print-directory check-latency LATENCY_DESIGN=eco/design.json LATENCY_TEST=tracking_workload \
	    LATENCY_BUILD=$(CHECKS_DIR)/latency_tracking

# Skew on the parasitics that the ECO's sign-off run extracted
eco-check-skew:
	$(MAKE) --no-print-directory check-skew $(TRACKING_OVERRIDES) SKEW_DATABASE=$(TRACKING_FINAL).odb \
	    SKEW_SPEF_DIR=$(ECO_SIGNOFF_OUT)/whole/parasitics

eco-signoff: $(TRACKING_FINAL).gds eco-synth
	signoff run $(ECO_CONFIG) -D build=$(TRACKING_BUILD) -D base=$(TRACKING_BASE) \
	    --out $(ECO_SIGNOFF_OUT)/whole -j $(ECO_JOBS) $(ECO_SIGNOFF_FLAGS)
