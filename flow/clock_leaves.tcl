# ============================================================================
# clock_leaves.tcl
# Leaf gates and test clock muxes ahead of CTS
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set root  [ldg_root_gate]

proc ldg_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ldg_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# ----------------------------------------------------------------------------
# Distant flops
# ----------------------------------------------------------------------------
# The groups of the leaf gates are split at global placement, and a few flops
# ended far from the rest of their group. A gate of drive strength 1 at the end
# of such a wire clocked them up to 1 ns late, so every flop more than 100 um
# from its group gets a copy of the gate beside it, on the same enable.
set radius [ldg_dbu 100.0]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $root} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[ldg_centre [$iterm getInst]]] }
  }
  if {[llength $sinks] < 2} continue

  # The group that stays on the gate starts from the flop nearest to it.
  set anchor [list $gate {*}[ldg_centre $gate]]
  set seed [lindex $sinks 0]
  foreach sink $sinks {
    if {[ldg_distance $sink $anchor] < [ldg_distance $seed $anchor]} { set seed $sink }
  }
  set index 0
  while {[llength $sinks] > 0} {
    set group {}
    set rest {}
    foreach sink $sinks {
      if {[ldg_distance $sink $seed] <= $radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    if {$index > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_near$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_near$index"]
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
    set sinks $rest
    set seed [lindex $sinks 0]
  }
}
puts "LDG: $copies leaf gate copies beside distant flops"

# ----------------------------------------------------------------------------
# Flops far from their gate
# ----------------------------------------------------------------------------
# The groups above are measured between flops, so a gate can still stand far
# from the group that it kept. A gate placed at the centre of flops on both
# sides of a memory lands in the channel between the pair (run sign8:
# u_ring/_2773__leaf20 in the hist channel, 370 um from cmd_q[49], 355 ps at
# the typical corner). A gate of drive strength 1 holds the 150 ps limit only
# with its flops within about 50 um: in the same run, groups of three that
# spread 60 to 85 um from their gate had 150 to 190 ps. With
# LDG_STRIP_ENDS=1, flops over 50 um from their gate are grouped within
# 50 um, and each group gets a copy of the gate on the flop nearest its
# centre, a spot that is known to be legal. A gate left with no near flop
# moves to its first group instead.
if {[info exists ::env(LDG_STRIP_ENDS)] && $::env(LDG_STRIP_ENDS)} {
  set reach       [ldg_dbu 50.0]
  set group_reach [ldg_dbu 50.0]
  set moved 0
  set added 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $root} { lappend gates $inst }
  }
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set anchor [list $gate {*}[ldg_centre $gate]]
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [list $iterm {*}[ldg_centre [$iterm getInst]]]
      if {[ldg_distance $sink $anchor] <= $reach} {
        lappend near $sink
      } else {
        lappend far $sink
      }
    }
    if {[llength $far] == 0} continue

    set groups {}
    foreach sink $far {
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        if {[ldg_distance $sink [lindex $groups $g 0]] <= $group_reach} {
          lset groups $g [concat [lindex $groups $g] [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $sink] }
    }

    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set centre [list "" [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set spot [lindex $group 0]
      foreach sink $group {
        if {[ldg_distance $sink $centre] < [ldg_distance $spot $centre]} { set spot $sink }
      }
      lassign [[[lindex $spot 0] getInst] getLocation] x y

      if {[llength $near] == 0} {
        $gate setLocation $x $y
        set near $group
        incr moved
        continue
      }

      incr index
      while {[$block findInst "[$gate getName]_far$index"] ne "NULL"} { incr index }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_far$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_far$index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  puts "LDG: flops over 50 um from their leaf gate: $moved gates moved to them, $added gate copies beside them"
}

# ----------------------------------------------------------------------------
# Test clock muxes
# ----------------------------------------------------------------------------
# In test mode the ring and TDM registers take clk through their muxes. Fed
# from the always-on branch, they were clocked 1.4 ns after the rest of clk and
# missed hold on every crossing. The muxes take clk from the pad net instead,
# so that the flow can delay their branches into the window of the others.
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
foreach mux [$block getInsts] {
  if {![string match *u_mux_ring* [$mux getName]] && ![string match *u_mux_tdm* [$mux getName]]} continue
  set input [$mux findITerm A1]
  $input disconnect
  $input connect $pad_net
  puts "LDG: [$mux getName] takes clk from [$pad_net getName]"
}

# ----------------------------------------------------------------------------
# Leaf gate nets
# ----------------------------------------------------------------------------
# A leaf gate drives its few flops directly. Left to itself, the tree builder
# puts two buffers of its own behind every gate, 0.3 ns more insertion.
set leaves {}
foreach cell [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  if {[sta::sta_to_db_inst $cell] eq $root} continue
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  if {[llength $net] == 1} { lappend leaves $net }
}
set_cts_config -skip_nets $leaves
puts "LDG: [llength $leaves] leaf gate nets left without tree buffers"
