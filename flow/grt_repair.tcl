# ============================================================================
# grt_repair.tcl
# Repair rounds on global-route parasitics with incremental reroutes
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

proc ldg_grt_summary {label} {
  puts "LDG: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The guides give long nets, clock nets included, their detours round the
# memories, which the placement estimate misses by up to three times
# (runs/rc_correlation.rst). After the antenna repair ahead of this hook the
# resizer refuses to start (EST-0104, run t1) until a placement estimate has
# cleared the nets that the diodes changed.
# Each round repairs on the guides, legalizes the new and resized cells and
# routes the changed nets again. The reroute can give other nets new detours
# round the memories (run sign4a: a 350 um ring net routed over 2 mm, -2.93 ns
# after one round), so rounds go on while setup is missed, functional or with
# test_mode high, three at most.
# Long nets of drive-1 logic gates (LDG_GRT_LONG_NET, um of half perimeter):
# a sg13g2_buf_4 beside the gate takes over the net's loads. Buffers,
# registers, delay cells, clock gates, pads and nets on a clock or a pad
# are left alone.
proc ldg_buffer_long_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || [llength $xs] < 2} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_.*_1$} $master] || [regexp {^sg13g2_(buf|dly|sdf|df|slgcp|lgcp|tie|antenna|IOPad)} $master]} continue
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$span > $limit} { lappend found [list $net $driver $span] }
  }
  foreach entry $found {
    lassign $entry net driver span
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} { error "LDG: no timing pin for the driver of [$net getName]" }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name ldg_long \
      -net_name ldg_long_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts "LDG: [llength $found] long nets of drive-1 gates buffered (over $limit um)"
}

# Far moves. Where the bounded legalization fails, the unbounded one can put
# a new or resized cell hundreds of um from its nets (run sign25: 51 cells a
# round over 60 um, up to 388 um, and u_tone's _07942_, resized, left a
# 9.6 ns slew in round 4). A cell moved over LDG_GRT_MAX_MOVE um is taken
# back: a new buffer, or a new delay cell with less than LDG_GRT_FAR_SLACK ns
# of setup slack through it, is removed, its loads joined to its input net
# as before the repair, and a resized or unchanged cell goes back to its size
# and place, and the changed cells are legalized again. The next round
# repairs those paths again.
proc ldg_grt_through_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} { set slack $value }
  }
  return $slack
}
proc ldg_grt_undo_far {round before moved} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(LDG_GRT_MAX_MOVE)
  # The resizer refuses parasitics left stale by the legalization (EST-0104,
  # run sign27's first try, at remove_buffers).
  estimate_parasitics -placement
  set remove {}
  set back {}
  set left 0
  set left_kinds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $moved $name]} continue
    lassign [dict get $moved $name] x0 y0
    lassign [$inst getLocation] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) <= $limit} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      if {[regexp {^sg13g2_buf} $master] ||
          ([regexp {^sg13g2_dlygate} $master] &&
           [ldg_grt_through_slack $inst] < $::env(LDG_GRT_FAR_SLACK) * 1e-9)} {
        lappend remove $name
      } else {
        incr left
        dict incr left_kinds [regsub {_[0-9]+$} $master ""]
      }
      continue
    }
    lappend back [list $inst [dict get $before $name] $x0 $y0]
  }
  foreach entry $back {
    lassign $entry inst master x0 y0
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setLocation $x0 $y0
  }
  # A buffer is taken out through the database: its loads rejoin its input
  # net, and its output net goes. remove_buffers refused this state
  # (EST-0104, run sign27, after a placement estimate too).
  set kept 0
  foreach name $remove {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "LDG: no cell $name to take out" }
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    if {$in_net eq "" || $out_net eq "" || $in_net eq "NULL" || $out_net eq "NULL" ||
        [llength [$out_net getBTerms]] > 0} {
      incr kept
      continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
  }
  if {$kept > 0} { puts "LDG: round $round, $kept far buffers kept (a port on the output, or a pin without a net)" }
  if {[llength $remove] > 0} { estimate_parasitics -placement }
  puts "LDG: round $round, far moves: [llength $remove] new buffers taken out, [llength $back] cells back at their size and place, $left new cells left where they are ($left_kinds)"
  if {[llength $back] + [llength $remove] == 0} return

  # The unchanged cells are locked; the cells put back, which can overlap a
  # neighbour there (run sign26's first try: a register put back onto an
  # unchanged buffer), move with the new and resized cells.
  set restored {}
  foreach entry $back {
    dict set restored [[lindex $entry 0] getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $restored $name]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set at {}
  foreach inst [$block getInsts] { dict set at [$inst getName] [$inst getLocation] }
  if {[catch {detailed_placement -max_displacement {60 20}} message] &&
      [catch {detailed_placement -max_displacement {150 40}} message]} {
    puts "LDG: round $round, bounded legalization after the far moves failed ($message), legalizing without a bound"
    detailed_placement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set far 0
  foreach inst [$block getInsts] {
    if {![dict exists $at [$inst getName]]} continue
    lassign [dict get $at [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > $limit} {
      incr far
      puts [format "LDG: round %d, %s (%s) moved %.1f um in the second legalization" \
              $round [$inst getName] [[$inst getMaster] getName] $distance]
    }
  }
  puts "LDG: round $round, after the far moves legalization moved $far cells over $limit um"
}

proc ldg_grt_round {round} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  estimate_parasitics -placement
  estimate_parasitics -global_routing
  ldg_grt_summary "round $round, global route before repair"
  if {$::env(LDG_GRT_LONG_NET) > 0} {
    ldg_buffer_long_nets $::env(LDG_GRT_LONG_NET)
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  ldg_repair_design 0
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  estimate_parasitics -global_routing
  ldg_test_mode_setup
  estimate_parasitics -global_routing

  # Hold. In run sign3b the routed clock reached the memory wrappers 0.4 to
  # 0.6 ns later than the tree stage's placement estimate (their clock nets
  # detour round the memory column), and the memories' data inputs missed
  # hold by up to 0.549 ns at the fast corner. The guides carry those
  # detours, so hold is repaired here too, in the functional constraints and,
  # as at the tree, with test_mode high. Hold buffers keep the setup margin.
  # Hold buffers keep LDG_GRT_HOLD_SETUP_MARGIN ns of setup slack on the
  # guides, because the round's reroute takes some of it back.
  if {$::env(LDG_GRT_HOLD)} {
    repair_timing -hold -hold_margin $::env(LDG_GRT_HOLD_MARGIN) -setup_margin $::env(LDG_GRT_HOLD_SETUP_MARGIN) -match_cell_footprint
    ldg_test_mode_hold $::env(LDG_GRT_HOLD_MARGIN) $::env(LDG_GRT_HOLD_SETUP_MARGIN)
    estimate_parasitics -global_routing
    # The functional hold repair puts delay cells behind the ring and TDM
    # inputs (their hold counts from ring_clk and tdm_bclk), which are the
    # start of test-mode setup paths: in run sign6 2.0 ns of them stood ahead
    # of ring_sel's capture paths. Test-mode setup is repaired once more
    # behind them, by sizing and buffering the paths' other cells, with the
    # delay cells kept; the faster cells can take hold margin, so hold is
    # repaired again and test-mode setup once more after it.
    for {set pass 0} {$pass < 2} {incr pass} {
      ldg_test_mode_setup 1
      estimate_parasitics -global_routing
      repair_timing -hold -hold_margin $::env(LDG_GRT_HOLD_MARGIN) -setup_margin $::env(LDG_GRT_HOLD_SETUP_MARGIN) -match_cell_footprint
      ldg_test_mode_hold $::env(LDG_GRT_HOLD_MARGIN) $::env(LDG_GRT_HOLD_SETUP_MARGIN)
      estimate_parasitics -global_routing
    }
    ldg_test_mode_setup 1
    estimate_parasitics -global_routing
  }
  ldg_grt_summary "round $round, global route after repair"
  puts [format "LDG: round %d, test-mode setup slack %.3f ns" $round [expr {[ldg_test_mode_slack] * 1e9}]]

  # Only new and resized cells move: the rest are locked around the
  # legalizer. In run sign3 the legalizer moved 229 unchanged cells by up to
  # 242 um along a channel between two memories that the repair had
  # overfilled. Where the new cells find no room within reach (run sign4b, 23
  # of 938 beside the memory column with the channels filled), every cell may
  # move.
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; continue }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "LDG: round $round, [llength $locked] cells locked, $added added by the repair"

  global_route -start_incremental
  set moved {}
  foreach inst [$block getInsts] {
    dict set moved [$inst getName] [$inst getLocation]
  }
  # A second bound comes before none: in run sign7 unbounded legalization
  # moved cells up to 310 um in the last round.
  if {[catch {detailed_placement -max_displacement {60 20}} message] &&
      [catch {detailed_placement -max_displacement {150 40}} message]} {
    puts "LDG: bounded legalization failed ($message), legalizing without a bound"
    if {[catch {detailed_placement} message]} {
      puts "LDG: legalization of the new cells alone failed ($message), legalizing every cell"
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set locked {}
      detailed_placement
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far 0
  set farthest 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $moved $name]} continue
    lassign [dict get $moved $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$distance > 60} { incr far }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "LDG: round %d, legalization moved %d cells over 60 um, farthest %.1f um" \
          $round $far $farthest]
  if {$::env(LDG_GRT_MAX_MOVE) > 0} {
    ldg_grt_undo_far $round $before $moved
  }
  check_placement -verbose
  # A repair that put a buffer into a net at a hardened block leaves that
  # pin without its diode: it gets one on the legal placement, before the
  # incremental route.
  ldg_macro_diodes "round $round"

  # Only the nets that the legalizer or the diodes changed are routed again.
  global_route -end_incremental -allow_congestion {*}$::env(LDG_GRT_TIMING_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  ldg_grt_summary "round $round, global route after the incremental route"
  set test_slack [ldg_test_mode_slack]
  puts [format "LDG: round %d, test-mode setup slack %.3f ns after the incremental route" $round [expr {$test_slack * 1e9}]]
  return [expr {min([sta::worst_slack_cmd max], $test_slack)}]
}

# Registers keep their size on the guides (LDG_GRT_KEEP_REGISTERS=1). A
# register that the setup repair sized up (sg13g2_sdfrbpq_1 to _2) is no
# longer locked around the legalizer, and when the bounded legalization
# fails (DPL-0036 on 30 new cells in round 1 of trial t24) the unbounded one
# moved 17 such registers 61 to 443 um away from the leaf gate that the tree
# stage had put beside them: the 15 clk pins over the clock-pin slew limit in
# run sign13 were every one on the net of such a register or its gate
# (u_ring cmd_q[11], 443 um, 435 ps at the typical corner).
# The register cells are taken out of the resizer's choice for the stage
# rather than the registers marked untouchable: a buffer after a marked
# driver is refused (RSZ-3003 at a scan lock-up latch's long net, first try
# of trial t30).
set ::ldg_kept_registers {}
if {$::env(LDG_GRT_KEEP_REGISTERS)} {
  set ::ldg_kept_registers [ldg_register_cells]
  set_dont_use $::ldg_kept_registers
  puts "LDG: [llength $::ldg_kept_registers] register cells out of the resizer's choice on the guides"
}

# Run sign7 stopped at the third round's -0.683 ns; trial g9 on its tree
# reached -0.097 ns in round 5.
for {set round 1} {$round <= 5} {incr round} {
  set slack [ldg_grt_round $round]
  if {$slack >= 0.0} break
}

# In run sign9 the estimate after the antenna repair stopped the stage with
# EST-0005 (no global routes), after a fourth iteration had left no
# violation. The chip is then routed globally again from the repaired
# placement before the estimate.
proc ldg_repair_antennas {label} {
  repair_antennas -iterations 5
  check_placement -verbose
  estimate_parasitics -placement
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "LDG: no global routes after the antenna repair ($message), routing again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_$label.rpt
    estimate_parasitics -global_routing
  }
}

ldg_repair_antennas 1
ldg_grt_summary "global route after the antenna repair"
# The antenna repair's diodes, jumpers and reroute took run sign7 from
# -0.683 to -1.545 ns (a 321 um net to u_corr_sine's data input rerouted to
# 0.387 pF behind a nor2_1), and trial g9 from -0.097 to -1.436 ns, with
# nothing after it to repair them. One more round follows while setup is
# missed, and the antenna repair again after it.
# Round 6 is kept only where it leaves the worst setup slack (functional or
# with test_mode high) above the slack before it. In run sign15 the state
# before it read -0.080 ns and round 6 with the second antenna repair
# -2.156 ns on one endpoint (u_ring resp_data_q[4]). The stage's database
# before the round is written beside the results, and where the round reads
# worse, a marker file names it; the Makefile's route target then takes it
# as the stage's result (5_1_grt.odb) and keeps the round's own database as
# 5_1_grt_round6.odb. Both carry their own global routes.
set ::ldg_grt_keep_file $::env(RESULTS_DIR)/5_1_grt_before_round6.odb
set ::ldg_grt_pick_file $::env(RESULTS_DIR)/5_1_grt_pick
file delete -force $::ldg_grt_keep_file $::ldg_grt_pick_file
set slack_before [expr {min([sta::worst_slack_cmd max], [ldg_test_mode_slack])}]
if {[sta::worst_slack_cmd max] < 0.0} {
  write_db $::ldg_grt_keep_file
  ldg_grt_round 6
  ldg_repair_antennas 2
  ldg_grt_summary "global route after round 6 and the antenna repair"
  set slack_after [expr {min([sta::worst_slack_cmd max], [ldg_test_mode_slack])}]
  if {$slack_after < $slack_before} {
    puts [format "LDG: round 6 left %.3f ns against %.3f ns before it; the stage's result is the database before it" \
            [expr {$slack_after * 1e9}] [expr {$slack_before * 1e9}]]
    set pick [open $::ldg_grt_pick_file w]
    puts $pick [format "%s %.4f %.4f" [file tail $::ldg_grt_keep_file] [expr {$slack_before * 1e9}] [expr {$slack_after * 1e9}]]
    close $pick
  } else {
    puts [format "LDG: round 6 kept, %.3f ns against %.3f ns before it" \
            [expr {$slack_after * 1e9}] [expr {$slack_before * 1e9}]]
  }
}
puts [format "LDG: test-mode setup slack %.3f ns after the antenna repair" [expr {[ldg_test_mode_slack] * 1e9}]]
if {[llength $::ldg_kept_registers] > 0} { unset_dont_use $::ldg_kept_registers }
global_connect
set missing [ldg_macro_diodes_missing]
if {$missing > 0} { error "LDG: $missing pins at hardened blocks have no diode after the stage's repair" }
