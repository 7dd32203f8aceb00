#!/usr/bin/env bash
# ==========================================================================
# ci.sh  Runs the CI checks and counts them
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One check: its log, and a result file that the count reads
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" | tee "$out/$name.result"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s), log $out/$name.log" | tee "$out/$name.result"
    tail -n 20 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run that must end in PARTIAL, PASS or OPEN
signoff_run() {
  local folder="$1"
  shift
  signoff run "$@" --out "$folder" | tail -n 40
  python3 -c 'import json, sys; v = json.load(open(sys.argv[1] + "/report.json"))["verdict"]; print("verdict", v); sys.exit(v not in ("PARTIAL", "PASS", "OPEN"))' "$folder"
}

slice_flow() {
  make ci-flow
  signoff_run "$out/slice_early" signoff/pqs_slice.toml --early build/pqs_slice/place/place.def
}

engine_early() {
  make engine-synth
  signoff_run "$out/engine_early" signoff/pqs_engine.toml --early build/pqs_engine/synth/pqs_engine.v
}

# Reference model
step model python3 model/test_model.py

# Function checks of both levels beside the slice flow
step slice_function signoff_run "$out/slice_function" signoff/pqs_slice.toml --only lock,design,bench,coverage,mutants &
step engine_function signoff_run "$out/engine_function" signoff/pqs_engine.toml --only lock,design,bench,coverage,mutants &
step slice_flow slice_flow &
wait

# Early sign-off of the engine on its synthesized netlist
step engine_early engine_early

passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo
grep -h '^FAIL' "$out"/*.result || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
