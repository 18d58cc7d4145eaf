#!/bin/bash
# the project's test command: each step counts once, and the last line gives the totals
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci

passed=0
failed=0
failures=()

count() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name FAILED"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@"
  count "$name" $?
}

# a step that runs beside the others; its output is printed when it is collected
background_names=()
background_pids=()
step_beside() {
  local name=$1
  shift
  echo "== $name (beside): $*"
  "$@" > build/ci/$name.log 2>&1 &
  background_names+=("$name")
  background_pids+=($!)
}

collect() {
  local index
  for index in "${!background_pids[@]}"; do
    wait "${background_pids[$index]}"
    local status=$?
    echo "== ${background_names[$index]} output"
    cat build/ci/${background_names[$index]}.log
    count "${background_names[$index]}" $status
  done
}

way_results=build/flow/l1d_way/results/asap7/l1d_way/base
top_results=build/flow/l1d_cache/results/asap7/l1d_cache/base

# sources, lock and bench at both levels
step way-bench signoff run signoff/l1d_way.toml --only lock,design,bench -j 4 --out build/ci/l1d_way.bench
step top-bench signoff run signoff/l1d_cache.toml --only lock,design,bench -j 4 --out build/ci/l1d_cache.bench

# line and branch coverage of each level's RTL by the bench runs
step way-coverage signoff run signoff/l1d_way.toml --only coverage -j 4 --out build/ci/l1d_way.coverage
step top-coverage signoff run signoff/l1d_cache.toml --only coverage -j 4 --out build/ci/l1d_cache.coverage

# mutants of each level's modules, beside the flow
step_beside top-mutants signoff run signoff/l1d_cache.toml --only mutants -j 3 --out build/ci/l1d_cache.mutants
step_beside way-mutants signoff run signoff/l1d_way.toml --only mutants -j 3 --out build/ci/l1d_way.mutants

# the way through global placement, held to its floorplan, scan chains and constraints
step way-place make way-abstract
step way-floorplan make way-check-floorplan
step way-floorplan-selftest make checks-floorplan-selftest
step way-early signoff run signoff/l1d_way.toml --early $way_results/3_place.odb -j 4 --out build/ci/l1d_way.early

# the top's synthesized netlist against its constraints
step top-synth make top-synth TOP_NUM_CORES=8 TOP_WAY_ABSTRACT=$PWD/$way_results
step top-early signoff run signoff/l1d_cache.toml --early $top_results/1_2_yosys.v -j 4 --out build/ci/l1d_cache.early

collect

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
