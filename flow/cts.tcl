# ============================================================================
# cts.tcl
# Clock trunk rule and timing repair after the tree
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The nets from the clock pad to the root gate at the core centre are routed at
# twice the minimum width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2

set gate [ldg_root_gate]
set net  [[$gate findITerm CLK] getNet]
set trunk {}
while {$net ne "NULL"} {
  lappend trunk $net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} break
  set source [$driver getInst]
  if {![string match "*buf*" [[$source getMaster] getName]] && \
      ![string match "*inv*" [[$source getMaster] getName]]} break
  set net [[lindex [ldg_input_iterms $source] 0] getNet]
}
foreach net $trunk {
  $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
}
puts "LDG: clock trunk of [llength $trunk] nets: [join [lmap net $trunk {$net getName}] {, }]"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Port budgets and the forwarded clocks follow the built tree, so the
# constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(SDC_PROJECT)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# The branch (gated or always-on) that clocks a register pin
proc ldg_branch {pin aon_net run_net} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $aon_net} { return aon }
    if {$net eq $run_net} { return run }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return other }
    set input [lindex [ldg_input_iterms $driver] 0]
    if {[$driver findITerm CLK] ne "NULL"} { set input [$driver findITerm CLK] }
    set net [$input getNet]
  }
  return other
}

# Mean arrival (ns, slow corner) of the registers on each branch
proc ldg_branch_means {aon_net run_net} {
  set sums {aon 0.0 run 0.0}
  set counts {aon 0 run 0}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set branch [ldg_branch $pin $aon_net $run_net]
    if {$branch eq "other"} continue
    set value [dict get $corners [lindex [dict keys $corners] 0]]
    if {[dict exists $corners slow]} { set value [dict get $corners slow] }
    dict set sums $branch [expr {[dict get $sums $branch] + $value * 1e9}]
    dict incr counts $branch
  }
  return [list [expr {[dict get $sums aon] / max(1, [dict get $counts aon])}] \
               [expr {[dict get $sums run] / max(1, [dict get $counts run])}]]
}

# The always-on branch is shallower than the gated one, whose registers sit
# below the root gate and a leaf gate. Cells after the always-on buffer delay
# its branch until the two mean arrivals lie within 0.15 ns, the larger delay
# cells first.
set block    [ord::get_db_block]
set aon_root [$block findInst ldg_clk_aon_root]
set aon_net  [[$aon_root findITerm X] getNet]
set run_net  [[[ldg_root_gate] findITerm GCLK] getNet]
for {set step 0} {$step < 12} {incr step} {
  lassign [ldg_branch_means $aon_net $run_net] aon_mean run_mean
  set gap [expr {$run_mean - $aon_mean}]
  puts [format "LDG: mean clock arrival %.3f ns always-on, %.3f ns gated" $aon_mean $run_mean]
  if {$gap < 0.15} break
  if {$gap >= 1.0} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$gap >= 0.45} {
    set master sg13g2_dlygate4sd1_1
  } else {
    set master sg13g2_buf_2
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ldg_clk_aon_delay_$step]
  set net [odb::dbNet_create $block ldg_clk_aon_delay_$step]
  foreach iterm [$aon_net getITerms] {
    if {[$iterm getInst] eq $aon_root} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $aon_net
  [$cell findITerm X] connect $net
  lassign [$aon_root getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
