# ============================================================================
# synth.tcl
# Yosys synthesis with clock gates and kept unit hierarchy
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------
# Units keep their own module so that cells can be counted per unit and found
# by name later. Single-cell wrappers, reset stages and the arbiters join
# their parent.
synth -run :fine
foreach module [split [string trim [tee -q -s result.string select -list-mod *ldg_*]] "\n"] {
  if {$module eq $::env(DESIGN_NAME)} continue
  if {[regexp {^ldg_(sync|reset_stage|icg|clkmux|mem_arb)(\$|$)} $module]} continue
  select -module $module
  setattr -mod -set keep_hierarchy 1
  select -clear
}
synth -flatten -run coarse:fine
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Registers that share an enable take a gate with a test enable. Its SCE pin is
# tied low here and joined to scan_en when the flops become scan flops, so the
# gates stay open during shift.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# ABC maps against the typical library, about 1.5 times faster than the slow
# corner, so ABC_CLOCK_PERIOD_IN_PS carries the slow corner's logic budget
# scaled to typical. The stock scripts ignore the target, hence this one.
set timing_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc {*}[lreplace $abc_args 0 1 -script $timing_script]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
