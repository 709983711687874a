# Yosys script for a hardened level, run by the flow in place of its own

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, flat except for the modules named in SYNTH_KEEP_MODULES
# (name patterns), which keep their own cells, so that every cell of one of
# their instances carries the instance's path into the floorplan.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
foreach pattern [env_var_or_empty SYNTH_KEEP_MODULES] {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# clock gates on register enables
set rtl_gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
source $::env(FLOW_SCRIPTS)/clock_gate_test_enable.tcl

# registers named after their RTL signal, bit by bit
splitnets
yosys rename -wire t:*DFF*

# flops from the first threshold voltage only
dfflibmap -liberty [lindex $::env($::env(CORNER)_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
