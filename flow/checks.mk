# ------------------------------------------------------------------
# checks.mk
# Latency check of the RTL
# ------------------------------------------------------------------

CHECKS_DIR   = build/checks
LATENCY_JOBS = 2

.PHONY: check-latency

# Walker address to FIFO write in advancing clk_core cycles, measured on
# the RTL in the workload run of the bench
check-latency:
	python3 scripts/check_latency.py --build $(CHECKS_DIR)/latency --jobs $(LATENCY_JOBS)
