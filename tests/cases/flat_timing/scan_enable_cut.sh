#!/usr/bin/env bash
# Flat timing in shift mode with tile copy 3's scan_en pin tied high in the
# top's netlist, so that no path from the shift flag enters that copy: the
# check must name the copy and stop with 2.
#
#   tests/cases/flat_timing/scan_enable_cut.sh TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF OUT
set -u
if [ $# -ne 5 ]; then
  echo "usage: scan_enable_cut.sh TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF OUT"
  exit 2
fi
project=$(cd "$(dirname "$0")/../../.." && pwd)
out=$5
mkdir -p "$out"

perl -ne '
  $inside = 1 if /^\s*altay_tile\s+\\g_tile\[3\]\.u_tile\s/;
  $cut += s/\.scan_en\([^)]*\)/.scan_en(1'"'"'b1)/ if $inside;
  $inside = 0 if $inside && /\);\s*$/;
  print;
  END { exit($cut == 1 ? 0 : 1) }' "$3" > "$out/top_scan_enable_cut.v" \
  || { echo "scan_enable_cut: no scan_en connection of g_tile[3].u_tile in $3"; exit 2; }

"$project/scripts/flat_timing.sh" --out "$out/flat_timing" --jobs 2 --modes shift "$1" "$2" "$out/top_scan_enable_cut.v" "$4" \
  > "$out/flat_timing.log" 2>&1
status=$?
cat "$out/flat_timing.log"
if [ $status -eq 2 ] && grep -q 'ERROR no .* path from the shift flag to a .* endpoint in g_tile<3>.u_tile' "$out"/flat_timing/shift_*.log; then
  echo "scan_enable_cut: the check named tile copy 3 and stopped, as it must"
  exit 0
fi
echo "scan_enable_cut: the check did not stop on the cut scan enable (exit $status)"
exit 1
