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
