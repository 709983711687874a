#!/usr/bin/env bash
# Sequential equivalence of two versions of the switch allocator, flattened
# usage: prove.sh GOLD_REVISION GATE_RTL_DIR WORK
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
revision=$1
gate=$(cd "$2" && pwd)
mkdir -p "$3"
work=$(cd "$3" && pwd)
units="altay_pkg row_rotator wavefront_cell wavefront_array input_row output_control switch_allocator"

# gold sources from the repository's history
mkdir -p "$work/gold"
for unit in $units; do
  git -C "$project" show "$revision:rtl/$unit.sv" > "$work/gold/$unit.sv" || exit 1
done
files() { for unit in $units; do printf '%s/%s.sv ' "$1" "$unit"; done; }

# The arrival's code bits and the rotator in front of the rows changed their
# meaning where the valid bit is low, so their names are left unmatched.
{
  printf '%s\n' push_by_input push_by_row u_push_rotator.amount u_push_rotator.data_in \
    u_push_rotator.data_out u_push_rotator.select
  for row in $(seq 0 16); do
    printf '%s\n' "g_row[$row].push" "g_row[$row].u_row.push_code" "g_row[$row].u_row.push_vc" \
      "g_row[$row].u_row.push_head" "g_row[$row].u_row.push_sink" "g_row[$row].u_row.pushed_packet"
  done
} > "$work/unmatched.txt"

cat > "$work/prove.ys" <<EOT
read_slang -D SYNTHESIS --ignore-assertions $(files "$work/gold") --top switch_allocator
setattr -mod -unset keep_hierarchy
hierarchy -top switch_allocator
proc
flatten
opt_clean
rename switch_allocator gold
design -stash gold
read_slang -D SYNTHESIS --ignore-assertions $(files "$gate") --top switch_allocator
setattr -mod -unset keep_hierarchy
hierarchy -top switch_allocator
proc
flatten
opt_clean
rename switch_allocator gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOT

if yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null; then
  grep -A1 'Found .* \$equiv cells in equiv' "$work/prove.log" | tail -2
  echo "allocator_equiv: equivalent"
else
  grep -A1 'Found .* \$equiv cells in equiv' "$work/prove.log" | tail -2
  grep -m 10 'Unproven' "$work/prove.log"
  echo "allocator_equiv: not proven"
  exit 1
fi
