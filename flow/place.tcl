# ============================================================================
# place.tcl
# Scan chains and clock structure on the global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location once the cells have settled, before timing
# repair, so that repair sees the shift paths.
ldg_scan_stitch $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Leaf clock gates
# ----------------------------------------------------------------------------
# Synthesis gives each enable one gate, however many flops it clocks. Each gate
# is cloned so that every copy drives a compact group of a few flops without
# a buffer, and the tree is built above the gates.
proc ldg_sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ldg_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [ldg_sink_groups [lrange $sorted $half end] $size]]
}

proc ldg_split_clock_gates {size} {
  set block [ord::get_db_block]
  set root [ldg_root_gate]
  set clones 0
  set gates 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || $gate eq $root} continue
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $gate} continue
      lassign [ldg_inst_centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $size} continue
    incr gates
    set groups [ldg_sink_groups $sinks $size]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_leaf$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out getName]_leaf$index"]
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    # The original gate moves to the middle of the group that it kept.
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups 0] {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups 0]]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  puts "LDG: $gates clock gates split into $clones more copies of at most $size flops"
}

ldg_split_clock_gates $::env(LEAF_GATE_FLOPS)

# ----------------------------------------------------------------------------
# Always-on branch
# ----------------------------------------------------------------------------
# The always-on registers hang on a buffer beside the root gate, so that both
# branches leave the trunk at the core centre and their trees are built from
# the same point. Fed straight from the pad, they would be clocked about 3 ns
# before the gated branch.
proc ldg_aon_root {} {
  set block [ord::get_db_block]
  set gate  [ldg_root_gate]
  set trunk [[[$block findInst u_pad_clk] findITerm p2c] getNet]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set buffer [odb::dbInst_create $block $master ldg_clk_aon_root]
  set net [odb::dbNet_create $block ldg_clk_aon]
  set moved 0
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "LDG: always-on branch of $moved clock pins on [$buffer getName] beside [$gate getName]"
}

ldg_aon_root

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Pin-to-pin channels
# ----------------------------------------------------------------------------
# The blockages of flow/macros.tcl served global placement only.
set removed 0
foreach channel [ldg_pair_channels] {
  lassign $channel lower upper x0 y0 x1 y1
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
}
puts "LDG: $removed channel blockages taken away"
