#!/usr/bin/env bash
# Standard-cell power with all links idle against full-load power
#
#   scripts/idle_power.sh [--out DIR] [--jobs N] [--full TEST] [--limit PCT]
#       TILE_ODB TILE_SPEF TOP_ODB TOP_SPEF
#
# Both levels' netlists are simulated together under the testbench's
# +test=idle and the full-load test (power_virus unless --full says
# otherwise). A SPEF given as "estimate" is estimated from the placement.
# The instance powers of the full-load run are kept for functional_ir.sh.
set -u

out=build/idle_power
jobs=3
full=power_virus
limit=15
skip=100
while [ $# -gt 4 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --full) full=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) echo "idle_power: ERROR unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 4 ]; then
  echo "idle_power: ERROR usage: idle_power.sh [--out DIR] [--jobs N] [--full TEST] [--limit PCT] TILE_ODB TILE_SPEF TOP_ODB TOP_SPEF"
  exit 2
fi

project=$(cd "$(dirname "$0")/.." && pwd)
scripts=$project/scripts
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=$(ls $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* | tr '\n' ' ')
mkdir -p "$out"
out=$(realpath "$out")
log=$out/idle_power.log
: > "$log"

fail() {
  echo "idle_power: ERROR $*"
  exit 2
}
run() {
  echo "+ $*" >> "$log"
  "$@" >> "$log" 2>&1 || fail "$1 failed, see $log"
}

spef_design() {
  awk '/^\*DESIGN/ { gsub(/"/, "", $2); print $2; exit }' "$1"
}

# netlists, and parasitics where they are to be estimated
for level in tile top; do
  if [ $level = tile ]; then odb=$1 spef=$2 design=altay_tile; else odb=$3 spef=$4 design=altay_rtr; fi
  [ -r "$odb" ] || fail "cannot read $odb"
  if [ "$spef" != estimate ]; then
    [ -r "$spef" ] || fail "cannot read $spef"
    [ "$(spef_design "$spef")" = $design ] || fail "$spef is the SPEF of '$(spef_design "$spef")', not of $design"
  fi
  cat > "$out/$level.tcl" <<EOF
read_db $(realpath "$odb")
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  set type [\$master getType]
  if {![\$master isBlock] && (\$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* \$type])} {
    lappend physical [\$master getName]
  }
}
write_verilog -remove_cells [lsort -unique \$physical] $out/$level.v
if {"$spef" eq "estimate"} {
  foreach library {$libraries} { read_liberty \$library }
  source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$level.spef
}
EOF
  run openroad -exit -no_init -no_splash -threads "$jobs" "$out/$level.tcl"
  [ "$spef" = estimate ] || cp "$spef" "$out/$level.spef"
done

# Cell models from the TT Liberty, and one for the clock gate, which
# read_liberty leaves out. Nothing inside a cell is traced, because every pin
# takes the activity of its net, and tracing the cells made the build of the
# tile's netlist 2.6 times longer (14 minutes).
run yosys -q -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) write_verilog -noattr $out/cells_liberty.v"
{ echo '/*verilator tracing_off*/'; cat "$out/cells_liberty.v"; } > "$out/cells.v"
for gate in $(grep -oh 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$out/tile.v" "$out/top.v" | sort -u); do
  cat >> "$out/cells.v" <<EOF
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  /*verilator tracing_off*/
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done

# The dump covers the steady part of each test, from 100 cycles after all
# links are quiet (idle test) or after the generators start (traffic tests)
# until that ends.
cat > "$out/power_window.sv" <<'EOF'
module power_window;
  string dump_file = "activity.saif";
  int skip = 100;
  int waited = 0;
  bit dumping = 1'b0;
  realtime started;
  bit active;

  initial begin
    void'($value$plusargs("power_dump=%s", dump_file));
    void'($value$plusargs("power_skip=%d", skip));
  end

  always @(posedge altay_tb.clk) begin
    active = altay_tb.bench != null && (altay_tb.bench.quiet_ports == '1 || altay_tb.bench.gen_on[0]);
    if (!dumping && active) begin
      waited++;
      if (waited > skip) begin
        $dumpfile(dump_file);
        $dumpvars(0, altay_tb.dut);
        dumping = 1'b1;
        started = $realtime;
      end
    end else if (dumping && !active) begin
      $display("POWER_WINDOW %0d fs from %0.3f ns, bench errors %0d", longint'(($realtime - started) * 1e6),
               started, altay_tb.bench.error_count);
      $finish;
    end
  end

  final begin
    if (dumping && active)
      $display("POWER_WINDOW %0d fs from %0.3f ns, bench errors %0d", longint'(($realtime - started) * 1e6),
               started, altay_tb.bench.error_count);
  end
endmodule

bind altay_tb power_window u_power_window();
EOF

# simulation of both netlists
run verilator --binary --timing -j "$jobs" --x-initial unique --x-assign unique --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module altay_tb --trace-saif --trace-underscore \
  --Mdir "$out/obj" -o altay_tb "$project/rtl/altay_pkg.sv" "$out/tile.v" "$out/top.v" "$out/cells.v" \
  "$project/tb/altay_ref.sv" "$project/tb/altay_tb.sv" "$out/power_window.sv"

declare -A total
for test in idle "$full"; do
  "$out/obj/altay_tb" +test=$test +period_ns=0.941 +power_dump="$out/$test.saif" +power_skip=$skip \
    > "$out/$test.sim.log" 2>&1
  window=$(grep '^POWER_WINDOW' "$out/$test.sim.log" | tail -1)
  [ -n "$window" ] || fail "the $test run dumped no power window, see $out/$test.sim.log"
  window_fs=$(echo "$window" | awk '{print $2}')
  start_ns=$(echo "$window" | awk '{print $5}')
  errors=$(echo "$window" | awk '{print $NF}')
  [ "$errors" = 0 ] || fail "the $test run had $errors bench errors before its window ended, see $out/$test.sim.log"
  echo "idle_power: $test window $((window_fs / 1000000)) ns from $start_ns ns"
  run python3 "$scripts/idle_power.py" "$out/$test.saif" "$out/$test.activity.tsv" --window-fs "$window_fs"

  POWER_LABEL=$test POWER_LIBS=$libraries POWER_TILE_NETLIST=$out/tile.v POWER_TOP_NETLIST=$out/top.v \
  POWER_TILE_SPEF=$out/tile.spef POWER_TOP_SPEF=$out/top.spef POWER_SDC=$project/constraints/altay_rtr_func.sdc \
  POWER_ACTIVITY=$out/$test.activity.tsv POWER_INSTANCES=$out/$test.instances.tsv \
  POWER_REPORT=$out/$test.power.rpt \
    sta -no_init -no_splash -threads 1 -exit "$scripts/idle_power.tcl" > "$out/$test.power.log" 2>&1
  grep '^power: ' "$out/$test.power.log"
  line=$(grep "^power: $test total " "$out/$test.power.log")
  [ -n "$line" ] || fail "no power for $test, see $out/$test.power.log"
  total[$test]=$(echo "$line" | awk '{print $4}')
done

awk -v idle="${total[idle]}" -v full="${total[$full]}" -v name="$full" -v limit="$limit" \
  -v estimated="$([ "$2" = estimate ] || [ "$4" = estimate ] && echo ', placement-estimated parasitics')" 'BEGIN {
  share = 100 * idle / full
  verdict = share <= limit ? "PASS" : "FAIL"
  printf "idle_power: idle %.2f mW is %.1f%% of %s %.2f mW (TT%s), limit %s%%: %s\n", idle, share, name, full, estimated, limit, verdict
  exit share <= limit ? 0 : 1
}'
