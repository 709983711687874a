#!/usr/bin/env bash
# SLVT share of the tile, the top and the whole block against the specification's limit
#
#   scripts/slvt_share.sh [--copies N] [--limit PCT] [--lef FILE]... TILE.odb|def TOP.odb|def
#
# A DEF is read with the platform's LEFs and those given by --lef.
set -u

copies=8
limit=32
lefs=()
while [ $# -gt 2 ]; do
  case "$1" in
    --copies) copies=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --lef) lefs+=("$2"); shift 2 ;;
    *) echo "slvt_share: ERROR unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "slvt_share: ERROR usage: slvt_share.sh [--copies N] [--limit PCT] [--lef FILE]... TILE TOP"
  exit 2
fi

platform_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
export SLVT_TILE=$1 SLVT_TOP=$2 SLVT_COPIES=$copies SLVT_LIMIT_PCT=$limit
export SLVT_LEFS="$platform_lef/asap7_tech_1x_201209.lef $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform_lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef ${lefs[*]:-}"

output=$(openroad -exit -no_init -no_splash -threads 1 "$(dirname "$0")/slvt_share.tcl" 2>&1)
status=$?
echo "$output" | grep -v -e '^\[INFO ODB' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^license' -e '^$'
summary=$(echo "$output" | grep '^slvt_share: ' | tail -1)
if [ -z "$summary" ]; then
  echo "slvt_share: ERROR no result from openroad (exit $status)"
  exit 2
fi
if [ $status -eq 0 ] && [[ "$summary" != *": PASS" ]]; then
  exit 1
fi
exit $status
