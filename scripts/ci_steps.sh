#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with the pass/fail count
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
  grep -E '^SIGNOFF|^(PASS|FAIL|OPEN|N/A) ' "$log" | sed 's/^/      /' || true
}

# Sign-off's lock, design, bench, coverage and mutant checks at both levels
step signoff-channel signoff run signoff/fseq_channel.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_fseq_channel
step signoff-top signoff run signoff/fseq_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_fseq_top

# The partition through global placement, with its stop checks and the floorplan targets
step place-channel make ci-place-fseq_channel
step check-floorplan-fails make test-check-floorplan
step stop-checks-fail make test-ci-checks

# Sign-off's early checks: the placed partition, the synthesized top
step early-channel signoff run signoff/fseq_channel.toml --early build/fseq_channel/global_place.odb -j 4 --out build/signoff/ci_early_fseq_channel
step synth-top make synth-fseq_top
step early-top signoff run signoff/fseq_top.toml --early build/fseq_top/synth.v -j 4 --out build/signoff/ci_early_fseq_top

# The project's own model and unit tests
step ecc-model python3 model/test_fseq_ecc.py
step ecc-unit-bench make bch-tb
step sched-unit-bench make sched-tb
step sched-lockstep make sched-lockstep
step sched-lockstep-fails make test-sched-lockstep
step rule-check-test make test-rules
step script-tests make test-scripts

# Scan shift through the placed partition's chains, and its failing input
step scan-shift-channel make scan-shift-fseq_channel
step scan-shift-fails make test-scan-shift

# Four-state run of the top RTL, and its failing inputs
step xsim make xsim
step xsim-fails make test-xsim

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
