#!/usr/bin/env bash
# Static drop per rail at 1.25 times the power virus's power, tile and top
#
#   scripts/functional_ir.sh [--out DIR] [--jobs N] [--signoff REPORT]... POWER_TSV TILE_ODB TOP_ODB
#
# POWER_TSV holds the power virus's instance powers (copy, instance, watts),
# as idle_power.sh writes them. Each level is held to its share of the 3%
# (tile 0.5%, top 2.5%, the shares at the power virus's own power scaled by
# 1.25), and their sum to the 3%. Sign-off's own drop figure is printed
# beside it from each report.json given with --signoff.
set -u

out=build/functional_ir
jobs=3
scale=1.25
tile_share=0.5
top_share=2.5
total_limit=3.0
reports=()
while [ $# -gt 3 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --signoff) reports+=("$2"); shift 2 ;;
    *) echo "functional_ir: ERROR unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "functional_ir: ERROR usage: functional_ir.sh [--out DIR] [--jobs N] [--signoff REPORT]... POWER_TSV TILE_ODB TOP_ODB"
  exit 2
fi

project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.log

fail() {
  echo "functional_ir: ERROR $*"
  exit 2
}
for file in "$@"; do
  [ -r "$file" ] || fail "cannot read $file"
done

# sign-off's figure, from each report given
signoff=""
for report in "${reports[@]}"; do
  [ -r "$report" ] || fail "cannot read $report"
  figure=$(python3 - "$report" <<'EOF'
import json, sys
def find(node):
    if isinstance(node, dict):
        for key, value in node.items():
            if key == "ir_drop_pct" and isinstance(value, (int, float)):
                return value
            found = find(value)
            if found is not None:
                return found
    elif isinstance(node, list):
        for value in node:
            found = find(value)
            if found is not None:
                return found
    return None
report = json.load(open(sys.argv[1]))
value = find(report.get("figures", report))
if value is None:
    sys.exit(1)
print("%s %.3f%%" % (report.get("name", sys.argv[1]), value))
EOF
  ) || fail "no ir_drop_pct in $report"
  signoff="$signoff, sign-off $figure at 1x"
done

for level in tile top; do
  if [ $level = tile ]; then odb=$2; else odb=$3; fi
  env IR_LEVEL=$level IR_ODB="$(realpath "$odb")" IR_POWER="$(realpath "$1")" IR_SCALE=$scale \
    IR_OUT="$out/$level" IR_BUMPS_TCL="$project/flow/top/bumps.tcl" \
    openroad -exit -no_init -no_splash -threads "$jobs" "$project/scripts/ir_scaled.tcl" > "$out/$level.log" 2>&1
  status=$?
  grep '^ir: ' "$out/$level.log" | grep -v ' done$'
  [ $status -eq 0 ] && grep -q '^ir: .* done$' "$out/$level.log" || fail "$level stopped with exit $status, see $out/$level.log"
done

cat "$out/tile.log" "$out/top.log" | awk -v tile_share=$tile_share -v top_share=$top_share \
  -v total_limit=$total_limit -v scale=$scale -v signoff="$signoff" '
  $1 == "ir:" && $5 == "drop" { worst[$2 " " $4] = $8 + 0 }
  END {
    verdict = "PASS"
    line = ""
    for (n = 1; n <= 2; n++) {
      net = n == 1 ? "VDD" : "VSS"
      if (!(("tile " net) in worst) || !(("top " net) in worst)) { print "functional_ir: ERROR no drop for " net; exit 2 }
      tile = worst["tile " net]; top = worst["top " net]
      if (tile > tile_share || top > top_share || tile + top > total_limit) verdict = "FAIL"
      line = line sprintf("%s%s %.2f%% (tile %.2f%% + top %.2f%%)", line == "" ? "" : ", ", net, tile + top, tile, top)
    }
    printf "functional_ir: %s at %s x the power virus%s, limit 3%% (tile %s%%, top %s%%): %s\n", line, scale, signoff, tile_share, top_share, verdict
    exit verdict == "PASS" ? 0 : 1
  }'
