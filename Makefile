# DAVOS-L1D build and checks; every result lands under build/

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 8

.PHONY: all ci check bench early floorplan-check model clean

all: top-place

-include flow/way.mk
-include flow/top.mk
-include model/model.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/flat.mk

# the test command that CI runs
ci:
	scripts/ci.sh

bench:
	signoff run signoff/l1d_way.toml --only lock,design,bench --out build/signoff/l1d_way.bench
	signoff run signoff/l1d_cache.toml --only lock,design,bench --out build/signoff/l1d_cache.bench

clean:
	rm -rf build/*
