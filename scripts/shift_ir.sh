#!/usr/bin/env bash
# Static drop per rail at the current of one shift group, tile and top
#
#   scripts/shift_ir.sh [--out DIR] [--jobs N] TILE_ODB TILE_SPEF TOP_ODB TOP_SPEF
#
# A shift group fires once every four core cycles, so the charge of one shift
# edge drawn within one core cycle is four times the group's mean power over
# its shift period. Each level is held to its share of the 3% (tile 1.0%,
# top 2.0%), and their sum to the 3%. A SPEF given as "estimate" is estimated
# from the placement.
set -u

out=build/shift_ir
jobs=3
tile_share=1.0
top_share=2.0
total_limit=3.0
scale=4
while [ $# -gt 4 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "shift_ir: ERROR unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 4 ]; then
  echo "shift_ir: ERROR usage: shift_ir.sh [--out DIR] [--jobs N] TILE_ODB TILE_SPEF TOP_ODB TOP_SPEF"
  exit 2
fi

project=$(cd "$(dirname "$0")/.." && pwd)
scripts=$project/scripts
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libraries=$(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* | tr '\n' ' ')
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.log

fail() {
  echo "shift_ir: ERROR $*"
  exit 2
}
for file in "$1" "$3"; do
  [ -r "$file" ] || fail "cannot read $file"
done
spef_design() {
  awk '/^\*DESIGN/ { gsub(/"/, "", $2); print $2; exit }' "$1"
}
for argument in "2 altay_tile" "4 altay_rtr"; do
  read -r index design <<< "$argument"
  spef=${!index}
  [ "$spef" = estimate ] && continue
  [ -r "$spef" ] || fail "cannot read $spef"
  [ "$(spef_design "$spef")" = $design ] || fail "$spef is the SPEF of '$(spef_design "$spef")', not of $design"
done
openroad_step() {
  local name=$1
  shift
  env "$@" openroad -exit -no_init -no_splash -threads "$jobs" "$script" > "$out/$name.log" 2>&1
  local status=$?
  grep -e '^shift_ir: ' -e '^ir: ' "$out/$name.log" | grep -v ' done$'
  [ $status -eq 0 ] || fail "$name stopped with exit $status, see $out/$name.log"
}

# shift power of each level
script=$scripts/shift_ir.tcl
openroad_step tile_power SHIFT_LEVEL=tile SHIFT_ODB="$(realpath "$1")" SHIFT_PARASITICS="$2" SHIFT_LIBS="$libraries" \
  SHIFT_SDC="$project/constraints/altay_tile_shift.sdc" SHIFT_OUTPUT="$out/tile_shift.tsv"
openroad_step top_power SHIFT_LEVEL=top SHIFT_ODB="$(realpath "$3")" SHIFT_PARASITICS="$4" SHIFT_LIBS="$libraries" \
  SHIFT_SDC="$project/constraints/altay_rtr_shift.sdc" SHIFT_OUTPUT="$out/block_shift.tsv" \
  SHIFT_TILE_POWER="$out/tile_shift.tsv"

# drop of each level at the one-group current
script=$scripts/ir_scaled.tcl
openroad_step tile_drop IR_LEVEL=tile IR_ODB="$(realpath "$1")" IR_POWER="$out/tile_shift.tsv" IR_SCALE=$scale \
  IR_OUT="$out/tile"
openroad_step top_drop IR_LEVEL=top IR_ODB="$(realpath "$3")" IR_POWER="$out/block_shift.tsv" IR_SCALE=$scale \
  IR_GROUPS=1 IR_OUT="$out/top" IR_BUMPS_TCL="$project/flow/top/bumps.tcl"
for name in tile_drop top_drop; do
  grep -q '^ir: .* done$' "$out/$name.log" || fail "$name did not finish, see $out/$name.log"
done

cat "$out/tile_drop.log" "$out/top_drop.log" | awk -v tile_share=$tile_share -v top_share=$top_share \
  -v total_limit=$total_limit -v estimated="$([ "$2" = estimate ] || [ "$4" = estimate ] && echo ', placement-estimated parasitics')" '
  $1 == "ir:" && $5 == "drop" {
    percent = $8 + 0
    key = $2 " " $4
    if (!(key in worst) || percent > worst[key]) { worst[key] = percent; where[key] = $3 }
  }
  END {
    verdict = "PASS"
    line = ""
    for (n = 1; n <= 2; n++) {
      net = n == 1 ? "VDD" : "VSS"
      if (!(("tile " net) in worst) || !(("top " net) in worst)) { print "shift_ir: ERROR no drop for " net; exit 2 }
      tile = worst["tile " net]; top = worst["top " net]
      if (tile > tile_share || top > top_share || tile + top > total_limit) verdict = "FAIL"
      line = line sprintf("%s%s %.2f%% (tile %.2f%% + top %.2f%%, %s)", line == "" ? "" : ", ", net, tile + top, tile, top, where["top " net])
    }
    printf "shift_ir: %s at the one-group current%s, limit 3%% (tile %s%%, top %s%%): %s\n", line, estimated, tile_share, top_share, verdict
    exit verdict == "PASS" ? 0 : 1
  }'
