#!/usr/bin/env bash
# Landing checks: function at both levels, the metal spacing check on its
# bad and good layouts, the tile through placement, early
# sign-off at both levels, the top's placement, and the floorplan and scan
# targets.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; the verdict line is also checked
verdict() {
  local log=$1
  shift
  signoff "$@" | tee "$log.out"
  local code=${PIPESTATUS[0]}
  ((code == 0)) && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log.out"
}

step tile_function verdict "$out/tile_function" run signoff/altay_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/so_tile_function"
step top_function verdict "$out/top_function" run signoff/altay_rtr.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/so_top_function"
step metal_spacing_case bash tests/cases/metal_spacing/run.sh "$out/metal_spacing_case"
step tile_place make tile-place tile-abstract THREADS="$threads"
step tile_check_placed make tile-check-placed THREADS="$threads"
step tile_early verdict "$out/tile_early" run signoff/altay_tile.toml --early build/tile/results/asap7/altay_tile/base/3_place.odb
step top_synth make top-synth THREADS="$threads"
step top_early verdict "$out/top_early" run signoff/altay_rtr.toml --early build/top/results/asap7/altay_rtr/base/1_2_yosys.v
step top_place make top-place THREADS="$threads"
step floorplan make top-check THREADS="$threads"
step tile_chains python3 scripts/check_chains.py build/tile/altay_tile_scan_chains.txt --count 4 --flops 4462
step top_chains python3 scripts/check_chains.py build/top/top_chains.txt --count 3

echo "ci: $passed passed, $failed failed"
((failed == 0)) || { echo "failed: ${failures[*]}"; exit 1; }
