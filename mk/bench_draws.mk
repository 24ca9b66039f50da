# ============================================================================
# bench_draws.mk  Benchmark layer cycles over random draws
# ============================================================================

BENCH_DRAWS_SEEDS ?= $(shell seq 1 24)
BENCH_DRAWS_DIR   ?= $(BUILD)/bench_draws
BENCH_DRAWS_JOBS  ?= 3

.PHONY: bench-draws
bench-draws:
	BENCH_DRAWS_DIR=$(BENCH_DRAWS_DIR) BENCH_DRAWS_JOBS=$(BENCH_DRAWS_JOBS) \
	  scripts/benchmark_draws.sh $(BENCH_DRAWS_SEEDS)
