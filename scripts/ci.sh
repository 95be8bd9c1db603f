#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one named step in the background, its log in build/ci
start_step() {
  local name=$1
  shift
  echo "CI: start $name"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}

# Wait for the named steps and count them
finish_steps() {
  wait
  local name
  for name in "$@"; do
    local rc
    rc=$(cat "build/ci/$name.rc" 2>/dev/null || echo 99)
    if [ "$rc" = "0" ]; then
      passed=$((passed + 1))
      echo "CI: pass $name"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "CI: FAIL $name (exit $rc), last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
  done
}

# Lock, design, bench and mutants at the top; the partitions are tested where they stand
start_step lock signoff lock
start_step bench_slc signoff run signoff/slc.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff_slc
start_step flow_bank make ci-flow flow-synth-slc_tag flow-synth-slc
finish_steps lock bench_slc flow_bank

start_step bench_slc_tag signoff run signoff/slc_tag.toml --only lock,design,bench -j 2 --out build/ci/signoff_slc_tag
start_step bench_slc_bank signoff run signoff/slc_bank.toml --only lock,design,bench -j 2 --out build/ci/signoff_slc_bank
start_step early_slc_bank signoff run signoff/slc_bank.toml --early build/slc_bank/4_3_chains.odb -j 2 --out build/ci/early_slc_bank
start_step early_slc_tag signoff run signoff/slc_tag.toml --early build/slc_tag/1_synth.v -j 2 --out build/ci/early_slc_tag
start_step early_slc signoff run signoff/slc.toml --early build/slc/1_synth.v -j 2 --out build/ci/early_slc
start_step floorplan_bad make flow-check-bad
finish_steps bench_slc_tag bench_slc_bank early_slc_bank early_slc_tag early_slc floorplan_bad

if [ -n "$failures" ]; then
  echo "CI: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
