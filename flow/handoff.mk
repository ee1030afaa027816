# ------------------------------------------------------------------
# handoff.mk
# Views of both txc revisions for chip integration
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# make handoff builds the base revision from the flow's final database and
# the tracking revision from the ECO's, each in a folder of its own under
# HANDOFF_ROOT. One revision of any database is built by
# make handoff-revision HANDOFF_REVISION=NAME HANDOFF_ODB=build/NAME/final/txc.odb
HANDOFF_ROOT     ?= $(BUILD_DIR)/handoff
HANDOFF_REVISION ?= base
HANDOFF_ODB      ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
HANDOFF_DIR      ?= $(HANDOFF_ROOT)/$(HANDOFF_REVISION)

# The GDS streamed beside the database, which the gds rule builds for the
# base revision
HANDOFF_GDS      ?= $(HANDOFF_ODB:.odb=.gds)

# The kit's extraction rules of each corner, as in the ECO rounds
HANDOFF_RULES     = $(ECO_RULES)
HANDOFF_CORNERS   = $(foreach item,$(HANDOFF_RULES),$(firstword $(subst :, ,$(item))))
HANDOFF_MODES     = func shift

HANDOFF_OPENROAD  = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_LOGS      = $(HANDOFF_DIR)/logs
HANDOFF_SRAM_LIBS = $(foreach sram,$(SRAM_MASTERS),$(VIEWS_DIR)/$(sram).lib)
HANDOFF_SPEFS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)

HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
                $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
                $(HANDOFF_DIR)/$(DESIGN_NAME).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
                $(HANDOFF_DIR)/pin_order.txt

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

.PHONY: handoff handoff-revision

# Each revision is built by a sub-make of its own, which is given its
# database, GDS and folder, so that a HANDOFF_DIR or HANDOFF_ODB on the
# command line can never put both revisions into one folder
handoff:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=base \
	    HANDOFF_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb HANDOFF_GDS=$(FINAL_DIR)/$(DESIGN_NAME).gds \
	    HANDOFF_DIR=$(HANDOFF_ROOT)/base
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=tracking \
	    HANDOFF_ODB=$(TRACKING_FINAL).odb HANDOFF_GDS=$(TRACKING_FINAL).gds \
	    HANDOFF_DIR=$(HANDOFF_ROOT)/tracking

handoff-revision: $(HANDOFF_FILES)
	ls -l $(HANDOFF_FILES)

# A GDS older than its database misses the database's last edit, so it is
# refused rather than copied
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_GDS) $(HANDOFF_ODB)
	test $(HANDOFF_GDS) -nt $(HANDOFF_ODB) || { echo "$(HANDOFF_GDS) is older than $(HANDOFF_ODB)"; exit 1; }
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v &: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	    $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/views.log; exit 1; }

# One process a corner for the extraction and for the timing model
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_ODB) flow/eco_extract.tcl
	mkdir -p $(HANDOFF_LOGS)
	rules=$(patsubst $*:%,%,$(filter $*:%,$(HANDOFF_RULES))); \
	test -n "$$rules" || { echo "no extraction rules for corner $*"; exit 1; }; \
	ECO_INPUT=$(HANDOFF_ODB) ECO_RULES=$$rules ECO_SPEF=$@ \
	    $(HANDOFF_OPENROAD) flow/eco_extract.tcl > $(HANDOFF_LOGS)/extract_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/extract_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_ODB) $(SDC_FILE) \
                                     $(CELL_LIB_DIR)/sky130_fd_sc_hd__%.lib $(HANDOFF_SRAM_LIBS) \
                                     flow/handoff_timing.tcl flow/common.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(SDC_FILE) HANDOFF_SPEF=$< HANDOFF_LIB=$@ \
	REPORT_DIR=$(HANDOFF_DIR)/reports \
	    $(HANDOFF_OPENROAD) flow/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/timing_$*.log; exit 1; }

# Each mode's constraints as the timer holds them after reading the
# project's SDC on this database with the three corners' parasitics. The
# file sources nothing and names each port budget's reference register.
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(HANDOFF_ODB) $(HANDOFF_SPEFS) $(HANDOFF_SRAM_LIBS) \
                                     flow/handoff_sdc.tcl flow/common.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$< HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEF_DIR=$(HANDOFF_DIR) \
	HANDOFF_OUTPUT=$@ REPORT_DIR=$(HANDOFF_DIR)/reports \
	    $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_ODB) flow/handoff_pins.py
	mkdir -p $(HANDOFF_LOGS)
	$(ODB_PYTHON) flow/handoff_pins.py $(HANDOFF_ODB) $@ > $(HANDOFF_LOGS)/pins.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/pins.log; exit 1; }
	tail -n 1 $(HANDOFF_LOGS)/pins.log
