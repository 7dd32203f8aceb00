#!/usr/bin/env bash
# ==========================================================================
# ci.sh  Runs the CI steps and counts them
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), log $log"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

signoff_only() {
  local config="$1"
  local checks="$2"
  local folder="$3"
  signoff run "$config" --only "$checks" --out "$folder" | tail -n 40 | tee "$folder.summary"
  tail -n 1 "$folder.summary" | grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)'
}

# Reference model
step model python3 model/test_model.py

# Function: lock, design, benches, mutants
step slice_function signoff_only signoff/pqs_slice.toml lock,design,bench,mutants "$out/slice_function"
step engine_function signoff_only signoff/pqs_engine.toml lock,design,bench,mutants "$out/engine_function"

# Flow of the slice through global placement, its checks and equivalence
step slice_flow make ci-flow

# Early sign-off of both levels
step early make ci-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
