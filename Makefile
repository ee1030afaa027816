# ------------------------------------------------------------------
# Makefile
# Implementation flow of the txc block
# ------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

export BUILD_DIR  = build/txc
export VIEWS_DIR  = $(BUILD_DIR)/views
export REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR           = $(BUILD_DIR)/logs

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# An empty depth keeps the RTL default; any other lands in its own folder
export DESCRIPTOR_DEPTH ?=
export SYNTH_DIR = $(BUILD_DIR)/synth$(if $(DESCRIPTOR_DEPTH),_depth$(DESCRIPTOR_DEPTH))
export NETLIST   = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE  = constraints/txc_func.sdc

OPENROAD   = openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PYTHON = openroad -no_init -no_splash -python -exit
PYTHON_EXE ?= python3
TIMED      = /usr/bin/time -f "$@ %e s" -a -o $(LOG_DIR)/runtime.txt

.PHONY: all views synth cell-counts floorplan scan global-place place reports image check-floorplan clean

all: place reports image check-floorplan

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The SRAM Liberty loses its 0.04 ns pin limit (the SDC holds those pins)
# and gets one copy for each corner, named after it. The LEF gains an
# antenna gate area on every input, so that the router protects the nets
# into the macro.
CORNERS    = $(SLOW_CORNER) $(FAST_CORNER)
SRAM_VIEWS = $(foreach sram,$(SRAM_MASTERS),$(VIEWS_DIR)/$(sram).lef $(VIEWS_DIR)/$(sram).lib \
                 $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(sram)_$(corner).lib))

views: $(SRAM_VIEWS)

$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS_DIR)/%_$(SLOW_CORNER).lib: $(VIEWS_DIR)/%.lib
	sed -e '1s/^library *(\([^)]*\))/library (\1_$(SLOW_CORNER))/' $< > $@

$(VIEWS_DIR)/%_$(FAST_CORNER).lib: $(VIEWS_DIR)/%.lib
	sed -e '1s/^library *(\([^)]*\))/library (\1_$(FAST_CORNER))/' $< > $@

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) | views
	mkdir -p $(@D) $(LOG_DIR)
	TMPDIR=/tmp $(TIMED) yosys -c flow/synth.tcl > $(SYNTH_DIR)/yosys.log 2>&1
	cat $(SYNTH_DIR)/cell_count.txt

DEPTHS = 64 96 128

cell-counts:
	for depth in $(DEPTHS); do $(MAKE) --no-print-directory synth DESCRIPTOR_DEPTH=$$depth || exit 1; done
	for depth in $(DEPTHS); do cat $(BUILD_DIR)/synth_depth$$depth/cell_count.txt; echo; done

# ------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ------------------------------------------------------------------

floorplan: $(BUILD_DIR)/floorplan.odb

$(BUILD_DIR)/netlist.odb: $(NETLIST) flow/load_netlist.tcl flow/common.tcl | views
	mkdir -p $(LOG_DIR)
	$(TIMED) $(OPENROAD) flow/load_netlist.tcl 2>&1 | tee $(LOG_DIR)/load_netlist.log

$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/netlist.odb flow/floorplan.py
	$(TIMED) $(ODB_PYTHON) flow/floorplan.py 2>&1 | tee $(LOG_DIR)/floorplan.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/macros.odb flow/power_grid.tcl flow/common.tcl
	$(TIMED) $(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(LOG_DIR)/power_grid.log

scan: $(BUILD_DIR)/scan.odb

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan_replace.py
	$(TIMED) $(ODB_PYTHON) flow/scan_replace.py 2>&1 | tee $(LOG_DIR)/scan_replace.log

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# An untimed placement (PLACE_TIMING_DRIVEN=0) is saved under a name of its
# own, so that design repair and every later stage can never read it
export GLOBAL_PLACE_ODB = $(BUILD_DIR)/global_place$(if $(filter 0,$(PLACE_TIMING_DRIVEN)),_untimed).odb

global-place: $(GLOBAL_PLACE_ODB)

place: $(BUILD_DIR)/detail_place.odb

$(GLOBAL_PLACE_ODB): $(BUILD_DIR)/scan.odb flow/global_place.tcl flow/common.tcl $(SDC_FILE)
	$(TIMED) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/global_place.log

$(BUILD_DIR)/repair_design.odb: $(BUILD_DIR)/global_place.odb flow/repair_design.tcl
	$(TIMED) $(OPENROAD) flow/repair_design.tcl 2>&1 | tee $(LOG_DIR)/repair_design.log

$(BUILD_DIR)/detail_place.odb: $(BUILD_DIR)/repair_design.odb flow/detail_place.tcl
	$(TIMED) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/detail_place.log

reports: $(REPORT_DIR)/detail_place_timing.rpt

$(REPORT_DIR)/detail_place_timing.rpt: $(BUILD_DIR)/detail_place.odb flow/report_timing.tcl $(SDC_FILE)
	mkdir -p $(@D)
	REPORT_STAGE=detail_place $(TIMED) $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/report_timing.log

image: runs/txc_place.png

# Any later database may be pictured, e.g. IMAGE_ODB=build/txc/final/txc.odb
export IMAGE_ODB ?= $(BUILD_DIR)/detail_place.odb
export IMAGE_DEF  = $(BUILD_DIR)/image/picture.def

runs/txc_place.png: $(IMAGE_ODB) flow/image_def.tcl flow/save_image.py
	mkdir -p $(dir $(IMAGE_DEF))
	$(OPENROAD) flow/image_def.tcl > $(LOG_DIR)/image.log 2>&1
	$(PYTHON_EXE) flow/save_image.py $(IMAGE_DEF) $@ | tee -a $(LOG_DIR)/image.log

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The check reads what the flow left and rebuilds nothing. Any later
# database may be given, e.g. CHECK_PLACED=build/txc/final/txc.odb
CHECK_PLACED ?= $(BUILD_DIR)/detail_place.odb

check-floorplan:
	$(ODB_PYTHON) scripts/check_floorplan.py $(CHECK_PLACED) $(BUILD_DIR)/macros.odb

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------
# Verification and integration checks
# ------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/txc.toml
SIGNOFF_OUT    = build/signoff

.PHONY: cases test-model bench coverage bench-depths mutants early check-global-place ci

cases:
	python3 model/make_cases.py

test-model:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j 4

# The bench at the other descriptor depths, outside sign-off, which runs the
# RTL default of 128
bench-depths:
	scripts/bench_depth.sh 64
	scripts/bench_depth.sh 96

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 6

# The early run holds the placed design's constraints and taps to the
# specification's limits in every mode and corner
early: $(GLOBAL_PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --early $(GLOBAL_PLACE_ODB)

check-global-place: $(GLOBAL_PLACE_ODB)
	$(ODB_PYTHON) scripts/check_floorplan.py $(GLOBAL_PLACE_ODB)

# CI places in a folder of its own and without timing-driven mode, since its
# checks read constraints, taps and the floorplan, not slack
CI_FLOW = BUILD_DIR=build/txc_ci PLACE_TIMING_DRIVEN=0

# The test command of the project: model checks, bench, coverage and mutants, then
# the flow through global placement with its entry checks, the early
# sign-off run and the floorplan check
ci:
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory coverage
	$(MAKE) --no-print-directory check-latency
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory global-place $(CI_FLOW)
	$(MAKE) --no-print-directory early $(CI_FLOW)
	$(MAKE) --no-print-directory check-global-place $(CI_FLOW)

# The whole sign-off from a clean checkout: every stage to GDS, the project's
# own checks of the final layout and netlist, then the sign-off command in
# both modes at every corner, whose figures are recorded in runs/signoff.csv.
# The skew check reads sign-off's extracted parasitics: placement estimates
# read run 8s's core skew at ss as 0.537 ns, its extraction as 0.764 ns.
# The tracking revision follows: the layout ECO on this folder's final
# database, the same checks of its database, netlist and patched RTL, its
# own sign-off configuration, recorded too, and the skew check on that
# run's parasitics.
# Every check runs, and the target fails at the end if any of them failed.
# The recipe is one shell line that calls $(MAKE), so 'make -n signoff'
# runs it too, sign-off run included: read it here instead.
FINAL_CHECKS    = check-latency scan-sim reset-xcheck
FINAL_ODB       = $(BUILD_DIR)/final/$(DESIGN_NAME).odb
TRACKING_CHECKS = eco-check-floorplan eco-scan-check eco-check-latency eco-scan-sim eco-reset-xcheck
TRACKING_FROM   = TRACKING_BASE=$(FINAL_ODB)

.PHONY: signoff

signoff: gds
	status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(FINAL_ODB) SCAN_STITCHED=1 || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(FINAL_ODB) || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT)/whole --record || status=1; \
	$(MAKE) --no-print-directory check-skew SKEW_DATABASE=$(FINAL_ODB) SKEW_SPEF_DIR=$(SIGNOFF_OUT)/whole/parasitics || status=1; \
	$(MAKE) --no-print-directory eco-layout $(TRACKING_FROM) || status=1; \
	for check in $(TRACKING_CHECKS); do $(MAKE) --no-print-directory $$check $(TRACKING_FROM) || status=1; done; \
	$(MAKE) --no-print-directory eco-signoff $(TRACKING_FROM) ECO_SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) --no-print-directory eco-check-skew $(TRACKING_FROM) || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Stages and checks kept in their own files
# ------------------------------------------------------------------

include flow/scan.mk
include flow/clock.mk
include flow/route.mk
include flow/checks.mk
include eco/eco.mk
include flow/handoff.mk
