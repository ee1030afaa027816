# ------------------------------------------------------------------
# checks.mk
# Latency check of the RTL
# ------------------------------------------------------------------

CHECKS_DIR     = build/checks
LATENCY_JOBS   = 2

# The RTL and the bench run measured, and the folder of the build. Another
# revision is named on the command line, e.g.
# make check-latency LATENCY_DESIGN=eco/design.json LATENCY_TEST=tracking_workload
LATENCY_DESIGN ?= design.json
LATENCY_TEST   ?= workload
LATENCY_BUILD  ?= $(CHECKS_DIR)/latency

.PHONY: check-latency

# Walker address to FIFO write in advancing clk_core cycles, measured on
# the RTL in the workload run of the bench
check-latency:
	python3 scripts/check_latency.py --design $(LATENCY_DESIGN) --test $(LATENCY_TEST) --build $(LATENCY_BUILD) \
	    --jobs $(LATENCY_JOBS)
