#!/bin/bash
# the project's test command: each step counts once, and the last line gives the totals
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name FAILED"
  fi
}

# sources, lock and bench at both levels
step way-bench signoff run signoff/l1d_way.toml --only lock,design,bench --out build/ci/l1d_way.bench
step top-bench signoff run signoff/l1d_cache.toml --only lock,design,bench --out build/ci/l1d_cache.bench

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
