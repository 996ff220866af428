# Llandovery-TSC: top-level make targets

THREADS ?= 4
export THREADS

.PHONY: all test bench lock early signoff model clean

all: test

include tb/bench.mk
include flow/flow.mk

lock:
	signoff lock

bench:
	signoff run signoff/tsc.toml --only lock,design,bench --out build/signoff-bench

test: bench

clean:
	rm -rf build/*

# the continuous-integration sequence; each step prints PASS or FAIL and the summary line counts them
.PHONY: ci
ci:
	@bash scripts/ci_steps.sh
