#!/usr/bin/env bash
# Must fail: tiles 1 and 2 trade their group clocks in the top
# usage: swapped_tile_clocks.sh TOP_NETLIST TOP_CHAINS TILE_NETLIST TILE_CHAINS WORK
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
work=$5

python3 "$here/../break_netlist.py" swap-clocks --netlist "$1" --out "$work/swapped_tile_clocks.v" || exit 1

python3 "$project/scripts/scan_shift_sim.py" --level top --netlist "$work/swapped_tile_clocks.v" --chains "$2" \
  --tile-netlist "$3" --tile-chains "$4" --threads "${CHECK_THREADS:-3}" --work "$work/sim"
if [ $? -eq 0 ]; then
  echo "swapped_tile_clocks: the scan shift simulation passed tiles on each other's clocks"
  exit 1
fi
echo "swapped_tile_clocks: rejected as expected"
