# ==============================================================================
# bench.mk: testbench build and runs
# ==============================================================================

.PHONY: bench

bench:
	bash scripts/run_bench.sh

# The run free_segments over the seeds of mutant-test-97, which stop pay_* behind every port.
.PHONY: bench-free-seeds

bench-free-seeds:
	BENCH_OUT=$(CI_OUT)/bench-free-seeds BENCH_RUNS="$(subst ; +,;+,$(foreach seed,$(FREE_SEEDS),+test=free_segments +seed=$(seed);))" \
	    bash scripts/run_bench.sh
