#!/usr/bin/env bash
# Must fail: the tx_valid register of tile port 0 loses its reset
# usage: unreset_valid.sh TILE_NETLIST WORK
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
netlist=$1
work=$2

python3 "$here/../break_netlist.py" unreset --netlist "$netlist" \
  --instance 'g_port[0].u_output.tx_valid$_SDFF_PN0_' --out "$work/unreset_valid.v" || exit 1

python3 "$project/scripts/four_state_reset.py" --level tile --netlist "$work/unreset_valid.v" --threads "${CHECK_THREADS:-3}" --work "$work/sim"
if [ $? -eq 0 ]; then
  echo "unreset_valid: the four-state reset check passed an unreset tx_valid"
  exit 1
fi
echo "unreset_valid: rejected as expected"
