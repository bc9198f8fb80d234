# ============================================================================
# eco_clock.tcl
# Clock-tree edits of the routed ECO (sourced by flow/eco.tcl)
# ============================================================================
#
# The tree is built and balanced on placement parasitics (flow/cts.tcl). On
# run sign5's extraction the clk pins spread from 2.262 to 3.622 ns at the
# slow corner (specification: 0.6 ns of skew, 3.5 ns of insertion), because
# routing moved the arrivals in two ways:
#  - a few tree nets run to sinks far from their driver, round the memory
#    column: clknet_7_111 drove the leaf buffers of four memories and two
#    registers 530 to 860 um away with 0.80 pF of wire, 1.06 ns of wire
#    delay and 1.24 ns of slew at the registers' clock pins;
#  - the delay cells that balanced the branches on placement parasitics
#    (ldg_clk_*) overshoot or fall short once the wires are extracted: the
#    ring registers behind ldg_clk_func_2 (0.80 ns) arrived up to 3.56 ns.
# The edits below answer each: far groups of sinks get a buffer of their own
# at their centre, and the balancing cells are resized, one at a time, while
# that narrows the spread of the extracted arrivals.

set ::ldg_clock_cells {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4
}

proc ldg_iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ldg_centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire capacitance per um of a clock net for nets that have no extracted
# parasitics yet (Metal3/Metal4, flow/wire_rc.tcl), in pF
set ::ldg_clock_wire_cap 0.00021

# The clk sinks of the functional mode: register clock pins and the
# memories' clock pins. With several modes loaded, pins carry no clocks
# property, and clk reaches the ring and TDM registers too (through the test
# clock muxes, u_clkrst/u_mux_*), which the functional mode clocks from their
# own pins; those are left out.
proc ldg_clk_sinks {} {
  sta::find_timing
  set sinks {}
  foreach pin [sta::find_register_clk_pins [get_clocks clk] "rise_fall" 1 1] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set muxed 0
    foreach step [$path pins] {
      if {[string match "*u_clkrst/u_mux_*" [get_full_name $step]]} {
        set muxed 1
        break
      }
    }
    if {!$muxed} { lappend sinks $pin }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [ldg_iterm_pin $iterm]
      if {$pin ne ""} { lappend sinks $pin }
    }
  }
  return $sinks
}

# Latest arrival (ns) at every sink, with the earliest and latest
proc ldg_clk_spread {sinks} {
  sta::find_timing
  set arrivals {}
  set first 1e9
  set last -1e9
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set arrival [expr {[$path arrival] * 1e9}]
    dict set arrivals [get_full_name $pin] $arrival
    set first [expr {min($first, $arrival)}]
    set last  [expr {max($last, $arrival)}]
  }
  return [list $first $last $arrivals]
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# A clock net whose sinks lie more than `reach` um from its driver, one of them
# with a slew over `slew` ns, is rebuilt (the trunk, with its own wire rule,
# stays as it is):
# its sinks are grouped (each within `radius` um of the group's first sink),
# every group whose centre lies beyond the reach gets a buffer at that centre,
# and the driver drives those buffers and the near sinks on a new net. The old
# net and its extracted wires are removed, so that no stale parasitics remain;
# the new nets carry a lumped wire load from their length until they are
# routed and extracted.
proc ldg_split_far_sinks {reach radius slew} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {$reach * $dbu}]
  set radius_dbu [expr {$radius * $dbu}]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  set added {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    lassign [ldg_centre_of [$driver getInst]] dx dy
    set far {}
    set near {}
    foreach iterm $loads {
      lassign [ldg_centre_of [$iterm getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $reach_dbu} {
        lappend far [list $distance $iterm $x $y]
      } else {
        lappend near $iterm
      }
    }
    if {[llength $far] == 0} continue
    set worst 0.0
    foreach entry $far {
      set pin [ldg_iterm_pin [lindex $entry 1]]
      if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    if {$worst <= $slew} continue
    # groups, farthest sinks first
    set groups {}
    foreach entry [lsort -integer -decreasing -index 0 $far] {
      lassign $entry distance iterm x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $radius_dbu} {
          lset groups $g [list $gx $gy [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }
    set name [$net getName]
    set rebuilt [odb::dbNet_create $block ${name}_eco]
    $rebuilt setSigType CLOCK
    set driver_inst [$driver getInst]
    set driver_term [$driver getMTerm]
    foreach iterm [concat [list $driver] $near] { $iterm disconnect }
    foreach group $groups {
      lassign $group gx gy members
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [ldg_centre_of [$iterm getInst]] x y
        incr sx $x
        incr sy $y
        $iterm disconnect
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      set buffer [odb::dbInst_create $block $master "ldg_clk_eco_$::ldg_eco_index"]
      set branch [odb::dbNet_create $block "ldg_clk_eco_$::ldg_eco_index"]
      incr ::ldg_eco_index
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $rebuilt
      [$buffer findITerm X] connect $branch
      foreach iterm $members { $iterm connect $branch }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend added [list $branch $cx $cy]
      lappend near [$buffer findITerm A]
    }
    odb::dbNet_destroy $net
    [$driver_inst findITerm [$driver_term getName]] connect $rebuilt
    foreach iterm $near {
      if {[$iterm getNet] eq "NULL"} { $iterm connect $rebuilt }
    }
    lappend added [list $rebuilt $dx $dy]
    puts [format "LDG: clock net %s: %d sinks beyond %d um (slew up to %.3f ns) in %d groups, each with a buffer at its centre" \
            $name [llength $far] $reach $worst [llength $groups]]
    incr count
  }
  # Lumped wire loads on the new nets (ldg_star_load)
  foreach entry $added {
    ldg_star_load [lindex $entry 0]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Balancing cells and tree buffers
# ----------------------------------------------------------------------------
# The balancing cells (ldg_clk_*) and the tree buffers (clkbuf_*, and the
# buffers added above) may each take the next faster or slower cell of their
# list. A cell on the path of the latest sink may get faster, one on the path
# of the earliest sink slower; the cell nearest to the sink is tried first. A
# change stays only if it narrows the spread without moving the latest sink
# later and without a slew over `slew` ns at the cell's loads. At most
# `trials` changes are tried.
set ::ldg_clock_ladders {
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4}
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

proc ldg_clk_path_cells {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set cells {}
  foreach step [$path pins] {
    if {[get_property $step direction] ne "output"} continue
    set inst [get_cells -of_objects $step]
    set name [get_full_name $inst]
    if {[string match ldg_clk_func_* $name] || [string match ldg_clk_test_* $name] || \
        [string match ldg_clk_eco_* $name] || [string match clkbuf_* $name]} {
      lappend cells $inst
    }
  }
  # OpenSTA lists the path's pins from the sink back to the clock source
  if {[llength $cells] > 1 && [string match clkbuf_0_* [get_full_name [lindex $cells 0]]]} {
    set cells [lreverse $cells]
  }
  return $cells
}

proc ldg_load_slew {cell} {
  set worst 0.0
  foreach out [get_pins -of_objects $cell -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc ldg_rebalance {sinks trials slew} {
  lassign [ldg_clk_spread $sinks] first last arrivals
  puts [format "LDG: clk arrivals %.3f to %.3f ns (spread %.3f) before the tree cells are resized" \
          $first $last [expr {$last - $first}]]
  set tried {}
  set changed 0
  for {set trial 0} {$trial < $trials} {incr trial} {
    set latest_pin ""
    set earliest_pin ""
    dict for {name arrival} $arrivals {
      if {$arrival == $last}  { set latest_pin $name }
      if {$arrival == $first} { set earliest_pin $name }
    }
    set move ""
    foreach {side pin step} [list late $latest_pin 1 early $earliest_pin -1] {
      foreach cell [ldg_clk_path_cells [get_pins $pin]] {
        set master [get_property $cell ref_name]
        foreach ladder $::ldg_clock_ladders {
          set index [lsearch -exact $ladder $master]
          if {$index >= 0} break
        }
        if {$index < 0} continue
        set next [expr {$index + $step}]
        if {$next < 0 || $next >= [llength $ladder]} continue
        set key "[get_full_name $cell] [lindex $ladder $next]"
        if {[dict exists $tried $key]} continue
        dict set tried $key 1
        set move [list $cell $master [lindex $ladder $next] $side]
        break
      }
      if {$move ne ""} break
    }
    if {$move eq ""} break
    lassign $move cell from to side
    set slew_before [ldg_load_slew $cell]
    replace_cell $cell $to
    lassign [ldg_clk_spread $sinks] new_first new_last new_arrivals
    set slew_after [ldg_load_slew $cell]
    if {$new_last - $new_first < $last - $first - 0.005 && $new_last <= $last + 0.005 && \
        ($slew_after <= $slew || $slew_after <= $slew_before)} {
      puts [format "LDG: %s %s -> %s (%s side): %.3f to %.3f ns" \
              [get_full_name $cell] $from $to $side $new_first $new_last]
      set first $new_first
      set last $new_last
      set arrivals $new_arrivals
      incr changed
    } else {
      replace_cell $cell $from
    }
  }
  lassign [ldg_clk_spread $sinks] first last arrivals
  puts [format "LDG: clk arrivals %.3f to %.3f ns (spread %.3f) after %d tree cells were resized" \
          $first $last [expr {$last - $first}] $changed]
  return $arrivals
}

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
# Sinks that arrive before `first` ns while the latest arrives at `last` ns,
# and that hang on a net with later sinks, move behind a delay cell of their
# own, placed at their centre: registers and memory pins one by one, and the
# registers behind a leaf gate as one through the gate's clock pin. The net
# keeps its extracted wires, so that its other sinks keep their arrivals; the
# delay cell's input is taken to have none of its own until it is routed, and
# its output net carries a lumped load (ldg_star_load). The delay cell is the slowest of the
# list whose nominal delay keeps the group's latest sink before `last`; the
# resizing of ldg_rebalance then trims it.
set ::ldg_delay_cells {
  sg13g2_dlygate4sd1_1 0.31
  sg13g2_buf_2         0.16
}

proc ldg_star_load {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} return
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [ldg_centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  # half the bounding box's perimeter, which is the Steiner length up to three
  # pins, with a fifth more for every further pin
  set count [llength $xs]
  set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu) * \
                    (1.0 + 0.2 * max(0, $count - 3))}]
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net ne ""} { set_load [expr {$length * $::ldg_clock_wire_cap}] $sta_net }
}

proc ldg_delay_early {arrivals first last} {
  set block [ord::get_db_block]
  # units: the iterm that takes the clock on a net, with the earliest and
  # latest arrival of the sinks behind it
  set units {}
  dict for {name arrival} $arrivals {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && \
          [$inst getName] ne $::ldg(root_gate)} {
        set iterm [$inst findITerm CLK]
      }
    }
    if {[dict exists $units $iterm]} {
      lassign [dict get $units $iterm] low high
      dict set units $iterm [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set units $iterm [list $arrival $arrival]
    }
  }
  # early units grouped by their net
  set groups {}
  dict for {iterm range} $units {
    lassign $range low high
    if {$low >= $first} continue
    dict lappend groups [$iterm getNet] [list $iterm $low $high]
  }
  set count 0
  dict for {net members} $groups {
    if {[llength $members] == [llength [$net getITerms]] - 1} continue
    set low 1e9
    set high -1e9
    foreach entry $members {
      lassign $entry iterm l h
      set low [expr {min($low, $l)}]
      set high [expr {max($high, $h)}]
    }
    set master ""
    foreach {name delay} $::ldg_delay_cells {
      if {$high + $delay <= $last - 0.05} {
        set master $name
        break
      }
    }
    if {$master eq ""} continue
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "ldg_clk_eco_$::ldg_eco_index"]
    set branch [odb::dbNet_create $block "ldg_clk_eco_$::ldg_eco_index"]
    incr ::ldg_eco_index
    $branch setSigType CLOCK
    set sx 0
    set sy 0
    foreach entry $members {
      set iterm [lindex $entry 0]
      set inst [$iterm getInst]
      set term [[$iterm getMTerm] getName]
      [$inst findITerm $term] disconnect
      [$inst findITerm $term] connect $branch
      lassign [ldg_centre_of $inst] x y
      incr sx $x
      incr sy $y
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
    $cell setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $cell setPlacementStatus PLACED
    ldg_star_load $branch
    puts [format "LDG: %d early sinks (%.3f to %.3f ns) of %s behind %s" \
            [llength $members] $low $high [$net getName] $master]
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Far registers of a leaf gate
# ----------------------------------------------------------------------------
# A leaf gate (sg13g2_slgcp_1, drive 1, the library's only size) clocks two or
# three registers. Moves after flow/clock_leaves.tcl (timing repair,
# legalization) left some of them far from their gate, and the drive-1 gate
# then brings the clock to every register of that net slowly: in run sign11,
# 14 clk pins on the nets of 7 leaf gates were over the clock-pin slew limit
# of 150 ps at the typical corner (worst 498 ps at u_ring's cmd_q[11], 467 um
# from its gate), each net with one register 142 to 467 um away. A gate with
# a register more than `reach` um away gets a clock buffer (`cell`) beside its
# output, which takes over all the gate's registers; the gate's clock, enable
# and scan-enable nets stay as they are.
#
# Copies of the gate beside the far registers were tried first (run sign12's
# round 4, runs/signoff_run.rst): they lengthened the shared enable nets by
# up to 1.7 mm once routed and took setup from -0.084 to -1.067 ns.
proc ldg_buffer_leaf_gates {reach cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {$reach * $dbu}]
  set root [ldg_root_gate]
  set buffered 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || $gate eq $root} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} continue
    lassign [ldg_centre_of $gate] gx gy
    set farthest 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr count
      lassign [ldg_centre_of [$iterm getInst]] x y
      set farthest [expr {max($farthest, abs($x - $gx) + abs($y - $gy))}]
    }
    if {$farthest <= $reach_dbu} continue
    lassign [$gate getLocation] x y
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name ldg_leaf_buf \
      -net_name ldg_leaf_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[llength [$block getInsts]] != $before + 1} {
      error "LDG: no buffer was inserted after leaf gate [$gate getName]"
    }
    set inner [[$gate findITerm GCLK] getNet]
    $inner setSigType CLOCK
    foreach iterm [$inner getITerms] {
      set buffer [$iterm getInst]
      if {$buffer ne $gate} { [[$buffer findITerm X] getNet] setSigType CLOCK }
    }
    puts [format "LDG: leaf gate %s: a register %.1f um away, %d registers behind a %s" \
            [$gate getName] [expr {$farthest / double($dbu)}] $count $cell]
    incr buffered
  }
  return $buffered
}

# Leaf gates whose clock pins are slow
# A leaf gate (sg13g2_slgcp_1, the library's only size) whose slowest
# register clock pin has more than LIMIT ns of slew at the slow corner hands
# the farther half of its registers to a copy of itself, which takes the
# same clock, enable and test-enable nets and stands at their centre. In run
# sign16 two leaf gates of u_corr with three registers each, 32 to 62 um away,
# gave 150.7 and 162.2 ps at the typical corner (0.246 and 0.265 ns at the
# slow corner), over the 150 ps limit. A copy leaves the registers' clock
# latency as it was or a little earlier, where a buffer after the gate would
# add a stage. A gate whose clock net already has eight loads is left, as a
# copy would break the fanout limit there. Returns the number of gates split.
proc ldg_split_leaf_gates {limit} {
  set block [ord::get_db_block]
  set root [ldg_root_gate]
  set split 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || $gate eq $root} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} continue
    set out [get_pins -of_objects [get_cells [$gate getName]] -filter "direction==output"]
    set worst 0
    foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit} continue
    set above [[$gate findITerm CLK] getNet]
    set above_loads [llength [lmap iterm [$above getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]]
    lassign [ldg_centre_of $gate] gx gy
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} continue
      lassign [ldg_centre_of [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $gx) + abs($y - $gy)}] $iterm $x $y]
    }
    if {[llength $loads] < 2 || $above_loads >= 8} {
      puts [format "LDG: leaf gate %s: %.3f ns of clock-pin slew, %d registers, %d loads on its clock net; left" \
              [$gate getName] $worst [llength $loads] $above_loads]
      continue
    }
    set moved [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set name "[$gate getName]_split"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [ldg_input_iterms $gate] {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    set sx 0
    set sy 0
    foreach entry $moved {
      lassign $entry distance iterm x y
      $iterm disconnect
      $iterm connect $branch
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $moved]
    $copy setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
    $copy setPlacementStatus PLACED
    puts [format "LDG: leaf gate %s: %.3f ns of clock-pin slew; %d of its %d registers moved to %s" \
            [$gate getName] $worst $count [llength $loads] $name]
    incr split
  }
  return $split
}
