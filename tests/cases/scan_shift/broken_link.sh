#!/usr/bin/env bash
# Must fail: tile chain 1 skips the flop at position 599
# usage: broken_link.sh TILE_NETLIST TILE_CHAINS WORK
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
netlist=$1
chains=$2
work=$3

python3 "$here/../break_netlist.py" link --netlist "$netlist" --chains "$chains" --chain 1 --position 600 \
  --out "$work/broken_link.v" || exit 1

python3 "$project/scripts/scan_shift_sim.py" --level tile --netlist "$work/broken_link.v" --chains "$chains" \
  --threads "${CHECK_THREADS:-3}" --work "$work/sim"
if [ $? -eq 0 ]; then
  echo "broken_link: the scan shift simulation passed a broken chain"
  exit 1
fi
echo "broken_link: rejected as expected"
