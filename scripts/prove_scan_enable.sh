#!/usr/bin/env bash
# SymbiYosys proof of the clock root's scan enable assertions
# usage: prove_scan_enable.sh RTL_DIR WORK
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd) || exit 1
mkdir -p "$2"
work=$(cd "$2" && pwd)
tasks="gates_shut cover"

# The clock root's third assertion uses $onehot0, which read_slang does not
# lower, so the RTL is read without its assertions and the harness states the
# one of the multicycle again. expose turns the enables and the ring into
# ports for the harness. The kit's clock gate gets a plain model, since the
# proof never looks at the gated clocks, and SymbiYosys refuses a blackbox.
cat > "$work/scan_enable.sby" <<EOT
[tasks]
$(printf '%s\n' $tasks)

[options]
gates_shut: mode prove
gates_shut: depth 8
cover: mode cover
cover: depth 30
timeout 900

[engines]
smtbmc yices

[script]
read_verilog icg_cell.v
read_slang --ignore-assertions altay_pkg.sv clock_root.sv clock_gate.sv --top clock_root
expose clock_root/group_enable clock_root/top_enable clock_root/ring
gates_shut: read_slang altay_pkg.sv scan_enable_proof.sv --top scan_enable_proof
cover: read_slang altay_pkg.sv scan_enable_proof.sv --top scan_enable_proof
prep -top scan_enable_proof
select -assert-count 1 c:scan_enable_gates_shut
select -assert-count 1 c:ring_one_hot
cover: chformal -assert -remove

[files]
$rtl/altay_pkg.sv
$rtl/clock_root.sv
$rtl/clock_gate.sv
$here/scan_enable_proof.sv

[file icg_cell.v]
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOT

# One sby run per task, so that a task's failure cannot hold up another. The
# outer time-out catches an sby that hangs after its own one.
status=0
start=$(date +%s)
for task in $tasks; do
  directory="$work/scan_enable_$task"
  timeout 1000 sby -f -j 2 -d "$directory" "$work/scan_enable.sby" "$task" > "$work/$task.log" 2>&1
  code=$?
  result=$(cut -d' ' -f1 "$directory/status" 2>/dev/null)
  result=${result:-ERROR}
  elapsed=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$directory/logfile.txt" 2>/dev/null)
  failed=$(sed -n 's/.*summary:   failed assertion scan_enable_proof\.\([a-z_]*\) .* step \([0-9]*\)$/\1 in step \2/p' \
    "$directory/logfile.txt" 2>/dev/null | head -1)

  # only sby's own PASS passes; a time-out, an error or a missing status fails
  if [ $code -eq 0 ] && [ "$result" = PASS ]; then
    echo "$task: PASS (${elapsed:-?} s)"
  else
    status=1
    echo "$task: $result${failed:+ ($failed)} (${elapsed:-?} s, log $directory/logfile.txt)"
  fi
done
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "prove_scan_enable: proved in $seconds s"
else
  echo "prove_scan_enable: not proved ($seconds s)"
fi
exit $status
