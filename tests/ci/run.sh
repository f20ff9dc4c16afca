#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/../.."

threads=${THREADS:-4}

# Mutants repeat the bench many times; give them most of the machine
mutant_jobs=${MUTANT_JOBS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step, log it, and count the result
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Run a step in the background; wait_steps collects it
declare -A background=()
step_background() {
  local name=$1
  shift
  ( "$@" ) >"$out/$name.log" 2>&1 &
  background[$name]=$!
  echo "== $name started in the background: $*"
}

wait_steps() {
  local name
  for name in "${!background[@]}"; do
    if wait "${background[$name]}"; then
      passed=$((passed + 1))
      echo "== $name: pass"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "== $name: FAIL, last lines of $out/$name.log:"
      tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
  done
  background=()
}

# Install what the checks use
step tools bash tests/ci/install.sh

# Start the long flow runs first
step_background slice-place make slice-place THREADS=$threads
step_background top-synth make top-synth THREADS=$threads

# Function checks of both levels
step lock signoff lock
step_background slice-function signoff run signoff/vfu_slice.toml --only lock,design,bench,mutants,coverage -j "$threads" --out "$out/vfu_slice-function"
step top-function signoff run signoff/geyser_vfu.toml --only lock,design,bench,mutants,coverage -j "$mutant_jobs" --out "$out/geyser_vfu-function"
step xcheck bash tests/xcheck/run.sh

wait_steps

# Constraints, floorplan and scan of the placed design
step slice-early signoff run signoff/vfu_slice.toml --early build/vfu_slice/3_place.odb -j "$threads" --out "$out/vfu_slice-early"
step top-early signoff run signoff/geyser_vfu.toml --early build/geyser_vfu/1_synth.v -j "$threads" --out "$out/geyser_vfu-early"
step floorplan make floorplan-check

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
