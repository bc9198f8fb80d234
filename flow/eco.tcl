# ============================================================================
# eco.tcl
# Design-rule, setup and hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set start   $::env(ECO_START)
set finish  $::env(ECO_FINISH)
set reports $::env(ECO_REPORTS)
set step    $::env(ECO_STEP)
file mkdir $reports
set started [clock seconds]

proc ldg_step {label} {
  puts [format "LDG: %-40s %5.1f min" $label [expr {([clock seconds] - $::started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction rewrites the wires of every net as ordered paths, each running
# from the driver through several vias. The detailed router reads such a path
# back with the wrong layer after its second via, and joins a turn onto an
# extended end into one diagonal wire (DRT-1010). On run sign3b's database
# that put 147,066 segments of 50,978 nets on the wrong layer. The routed
# database is therefore extracted in a step of its own, which writes the SPEF
# files and discards its copy of the database.
proc ldg_ordered_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net isWireOrdered]} { incr count }
  }
  return $count
}

# One extraction with the flow's rules, scaled in capacitance to the max and
# min RC corners (12% either side of nominal), as sign-off reads them.
proc ldg_extract {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}_nominal.spef
  set handle [open ${prefix}_nominal.spef r]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $handle
  }
  file delete ${prefix}_nominal.spef
}

if {$step eq "parasitics"} {
  read_db $start
  ldg_extract $reports/eco
  ldg_step "parasitics written"
  exit
}
if {$step ne "repair"} {
  error "LDG: unknown ECO step $step"
}

# ----------------------------------------------------------------------------
# Libraries, modes and corners
# ----------------------------------------------------------------------------
# The functional constraints form the default mode, whose scenes are the two
# corners. Shift and capture get a scene at each corner of their own, so that
# every repair below sees all six.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $start
if {[ldg_ordered_nets] > 0} {
  error "LDG: [ldg_ordered_nets] nets of $start have ordered wires, which the detailed router misreads"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set scenes {slow slow fast fast}
foreach mode {shift capture} {
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes ${mode}_$corner $corner
  }
}
set_mode default
set_dont_use $::env(DONT_USE_CELLS)
# Registers keep their size (ECO_KEEP_REGISTERS=1). In trial t31's round 1
# the setup repair sized u_ring's cmd_q[74] up to sg13g2_sdfrbpq_2, and
# legalization, which frees resized cells, moved it 105.5 um from its leaf
# clock gate; the global-route stage keeps registers the same way.
if {$::env(ECO_KEEP_REGISTERS)} {
  set kept [ldg_register_cells]
  set_dont_use $kept
  puts "LDG: [llength $kept] register cells out of the resizer's choice"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------
foreach {scene corner} $scenes {
  read_spef -corner $scene $reports/eco_$corner.spef
}
file delete $reports/eco_slow.spef $reports/eco_fast.spef

# The wire RC must be set after the last scene is defined, or estimation
# indexes past its tables and aborts. Nets that the repair adds or changes are
# estimated from their placement.
source $::env(PLATFORM_DIR)/setRC.tcl
ldg_step "parasitics read"

proc ldg_timing_summary {label} {
  puts "LDG: $label (worst of all modes and corners)"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}
ldg_timing_summary "before the ECO"
# The state before the edits, on the same extraction, for the Makefile's loop:
# a round that reads worse than its start is undone.
set handle [open $reports/eco_status_before w]
puts $handle [format "before setup %.3f ns hold %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end \
  > $reports/eco_before_hold.rpt

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] \
    [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc ldg_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [ldg_net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The pads drive the board, so the repair leaves their nets alone.
remove_fillers
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}

source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# Leaf gates with slow clock pins get a copy that takes their farther
# registers (flow/eco_clock.tcl, ldg_split_leaf_gates), ahead of the fanout
# split below. ECO_SPLIT_SLEW is the slow corner's clock-pin slew in ns above
# which a gate is split; 0 leaves this out.
source $::env(FLOW_DIR)/eco_clock.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
if {$::env(ECO_SPLIT_SLEW) > 0} {
  set split [ldg_split_leaf_gates $::env(ECO_SPLIT_SLEW)]
  puts "LDG: $split leaf gates split"
}

# Clock fanout
# Branch balancing hands early pins to copies of a tree buffer, which can
# leave the buffer above over the kit's fanout limit of 8. Its loads are
# shared out, in order of position, among itself and copies beside it.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
  if {![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
    puts "LDG: clock net [$net getName] has [llength $loads] loads behind [[$driver getMaster] getName], left as it is"
    continue
  }
  set parts [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $parts - 1) / $parts}]
  set ordered [lsort -integer -index 0 [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {$x + $y}] $iterm
  }]]
  set input [[lindex [ldg_input_iterms $driver] 0] getNet]
  lassign [$driver getLocation] x y
  for {set part 1} {$part < $parts} {incr part} {
    set name "[$driver getName]_split$part"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [lindex [ldg_input_iterms $copy] 0] connect $input
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $branch }
    }
    foreach entry [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts "LDG: clock net [$net getName] of [llength $loads] loads shared among $parts buffers"
}

ldg_timing_summary "after the clock fanout split"

# Clock tree on the extraction (flow/eco_clock.tcl): far sinks get buffers of
# their own, the balancing cells and tree buffers are resized, and sinks that
# arrive more than 0.58 ns before the latest move behind delay cells. It is
# off by default (ECO_CLOCK=1 runs it): in run sign5's second trial the new
# clock nets, estimated as lumped loads until routed, came out late enough in
# the extraction to leave -0.918 ns of hold in the ring registers. The
# procedures were read above, ahead of the leaf-gate split.
set ::ldg_eco_index 0

# Leaf gates with a register more than 100 um away drive their registers
# through a clock buffer beside them (flow/eco_clock.tcl,
# ldg_buffer_leaf_gates). With sg13g2_buf_8, run sign12's round 4 left one
# clk pin over 150 ps at the typical corner (166 ps, 357 um from its gate)
# and hold met (+0.031 ns). With sg13g2_buf_16 (trial t22, the same round
# with the leaf-gate buffers alone) legalization found no room beside four
# of the gates and moved those buffers 114 to 156 um, and hold read
# -1.514 ns, so the buffer is sg13g2_buf_8. ECO_LEAF=0 leaves this out.
if {$::env(ECO_LEAF)} {
  set buffered [ldg_buffer_leaf_gates 100 sg13g2_buf_8]
  puts "LDG: $buffered leaf gates buffered"
  ldg_timing_summary "after the leaf-gate buffers"
}
if {$::env(ECO_CLOCK)} {
  set split [ldg_split_far_sinks 300 150 0.3]
  puts "LDG: $split clock nets split"
  set sinks [ldg_clk_sinks]
  ldg_rebalance $sinks 150 0.2
  lassign [ldg_clk_spread $sinks] first last arrivals
  set delayed [ldg_delay_early $arrivals [expr {$last - 0.58}] $last]
  puts "LDG: $delayed delay cells ahead of early sinks"
  set sinks [ldg_clk_sinks]
  ldg_rebalance $sinks 150 0.2
  ldg_step "clock tree edited"
  ldg_timing_summary "after the clock-tree edits"
}

# Design rules and setup
# The repair on the guides (flow/grt_repair.tcl) meets setup and the design
# rules there, but its incremental reroutes and the antenna repair give some
# nets detours round the memories after its last round. In run sign5 one ring
# net (u_ring _1658_/Y, a drive-1 gate 400 um from seven of its eight loads)
# reached 491 fF against 300 on extracted wires and cost 3.5 ns of a
# functional path, and the capture-mode paths from ring_sel ran through chains
# of drive-1 fanout buffers (0.7 to 0.9 ns a stage). Both are repaired here on
# the extraction, in every mode and at both corners, setup with the ECO's
# setup margin. Unchanged cells stay where they are (they are locked in
# legalization below). ECO_SETUP=0 leaves this out and repairs hold only.
#
# Setup is repaired by sizing and pin swaps only. The nets of new cells are
# estimated from placement until they are routed, and in run sign5's second
# trial (ECO_DRV=1, ECO_CLOCK=1) that estimate met setup at +0.033 ns while
# the extraction of the routed result read -2.752 ns: repair_design had put a
# drive-1 fanout buffer (fanout14370) on 8 loads spread over 1.1 mm, 0.58 pF
# and 2.76 ns once routed. The design-rule repair is therefore off by default
# (ECO_DRV=1 runs it).
if {$::env(ECO_SETUP)} {
  if {$::env(ECO_DRV)} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    ldg_step "design rules repaired"
    ldg_timing_summary "after the design-rule repair"
  }
  # Slow stages that sizing cannot mend. A gate that has no larger size in
  # the library (sg13g2_nand4_1 has none) cannot drive a long wire: in run
  # sign11 u_ring's _2102_ drove 115 fF to a load 310 um away with a slew of
  # 2.06 ns and 1.68 ns of delay, and round 3 ended at -0.084 ns there
  # (u_ring cmd_q[75] to resp_data_q[29]) after sizing and pin swaps: each
  # round's swaps met the margin on the estimate and their reroute took it
  # back. Ahead of the sizing, on each path that misses the setup margin,
  # every output pin whose slew is over ECO_LONG_SLEW ns gets a buffer beside
  # its driver, which takes over all loads of the net. A net on a clock or a
  # pad is left alone. ECO_LONG_SLEW=0 leaves this out.
  if {$::env(ECO_LONG_SLEW) > 0} {
    set buffered {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                   -slack_max $::env(ECO_SETUP_MARGIN)] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_LONG_SLEW)} continue
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        set name [get_full_name $net]
        if {[dict exists $buffered $name] || [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set before [llength [$block getInsts]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ldg_slow -net_name ldg_slow_net \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[llength [$block getInsts]] != $before + 1} {
          error "LDG: no buffer was inserted on $name"
        }
        dict set buffered $name 1
        puts [format "LDG: buffer on %s (driver %s, %s), slew %.3f ns, endpoint %s slack %.3f ns" \
                $name [$driver getName] [[$driver getMaster] getName] $slew \
                [get_full_name [get_property $end endpoint]] [get_property $end slack]]
      }
    }
    puts "LDG: [dict size $buffered] buffers on slow stages"
    ldg_timing_summary "after the buffers on slow stages"
  }

}

# Setup by sizing and pin swaps, and hold
# Setup is repaired with the ECO's setup margin. Hold buffers are kept off any
# path whose setup slack would fall below that margin, in any mode or corner.
#
# A buffer limit in ECO_HOLD_ARGS ends the hold repair with RSZ-0060, and the
# round then goes on with the buffers placed so far. Every other error stops
# it. The margin is the ECO's own (ECO_HOLD_MARGIN, 0.01 ns): with the flow's
# 0.05 ns, run sign6's trial put about 750 hold buffers on 748 endpoints that
# met hold by less than that (worst +0.006 ns), and freed 9,479 cells around
# them in legalization.
proc ldg_repair_setup {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  ldg_step "setup repaired"
  ldg_timing_summary "after the setup repair"
}
proc ldg_repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_HOLD_ARGS)} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    puts "LDG: hold repair stopped at its buffer limit"
  }
  ldg_step "hold repaired"
}

# Cells on a clock net (tree cells, leaf gates, registers) stay locked: in
# run sign6's ECO trial, which freed them too, their rerouted clock nets
# brought clk to the ring registers up to 2.3 ns later (hold -1.808 ns,
# setup -11.566 ns on the extraction).
proc ldg_on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A new or resized cell, against the database before the edits
proc ldg_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::before_insts $name]} { return new }
  if {[lindex [dict get $::before_insts $name] 2] ne [[$inst getMaster] getName]} { return resized }
  return ""
}

# Legalization
# Unchanged cells are locked in legalization, except those within
# ::ldg(eco_room) um along the row, or one row above or below, of a new or
# resized cell. In run sign5's third trial, with every unchanged cell
# locked, resized cells had to leave their place to find room: a buffer
# sized up to sg13g2_buf_16 (u_core/wire3628) went 289.5 um, and clock
# buffers added at the centre of their sinks up to 208 um. Neighbours that
# move have their nets routed again like any changed cell's. Cells in
# ::ldg_restored (put back by ldg_undo_far) stay locked too, with room freed
# round them, and neighbours that an earlier legalization of the round moved
# stay free. Returns each cell's distance from its place before, in um.
set ::ldg(eco_room) 10.0
set ::ldg_restored {}
proc ldg_legalize {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set room [expr {round($::ldg(eco_room) * $dbu)}]
  set row_height [expr {round($::ldg(row_height) * $dbu)}]
  set windows {}
  foreach inst [$block getInsts] {
    if {[ldg_changed $inst] eq "" && ![dict exists $::ldg_restored [$inst getName]]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
      dict lappend windows $r [list [expr {[$box xMin] - $room}] [expr {[$box xMax] + $room}]]
    }
  }
  set locked {}
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::before_insts $name]} continue
    if {[dict exists $::ldg_restored $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
    if {[ldg_changed $inst] ne ""} continue
    # A neighbour that an earlier legalization of the round moved stays free.
    if {[$inst getLocation] ne [lindex [dict get $::before_insts $name] 0]} {
      incr freed
      continue
    }
    if {[ldg_on_clock_net $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set near 0
    if {[dict exists $windows $row]} {
      foreach window [dict get $windows $row] {
        lassign $window x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      incr freed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "LDG: [llength $locked] cells locked, $freed unchanged cells free to make room"
  set placed_at {}
  foreach inst [$block getInsts] {
    dict set placed_at [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moves {}
  set far 0
  set farthest 0
  foreach inst [$block getInsts] {
    lassign [dict get $placed_at [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > 0} { dict set moves [$inst getName] $distance }
    if {$distance > 20} { incr far }
    if {$distance > 60} {
      puts [format "LDG: %s (%s) moved %.1f um in legalization" \
              [$inst getName] [[$inst getMaster] getName] $distance]
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "LDG: legalization moved %d cells over 20 um, farthest %.1f um" $far $farthest]
  return $moves
}

# A new buffer or delay cell is taken out: the loads of its new net rejoin
# the net that was there before the edits, which then keeps its buffering as
# it was (do-not-touch for the rest of the round), so that a later pass does not put the same cell
# back. Returns the net kept.
proc ldg_remove_buffer {inst} {
  set input [ldg_input_iterms $inst]
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend output $iterm }
  }
  if {[llength $input] != 1 || [llength $output] != 1} {
    error "LDG: [$inst getName] is not a buffer"
  }
  set in_net [[lindex $input 0] getNet]
  set out_net [[lindex $output 0] getNet]
  if {[dict exists $::before_nets [$out_net getName]] && ![dict exists $::before_nets [$in_net getName]]} {
    set keep $out_net
    set drop $in_net
  } else {
    set keep $in_net
    set drop $out_net
  }
  if {[llength [$drop getBTerms]] > 0} {
    error "LDG: [$inst getName] drives a pad net, [$drop getName]"
  }
  set moved {}
  foreach iterm [$drop getITerms] {
    if {[$iterm getInst] ne $inst} { lappend moved $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $drop
  return $keep
}

# Far moves
# In run sign16's ECO round 1 the setup repair's estimate met setup at
# +0.188 ns after legalization, and the round's own extraction read
# -0.609 ns (u_ring cmd_q[72] to resp_data_q[14]): fanout2883, sized from
# sg13g2_buf_2 to sg13g2_buf_4, found room 78 um away, and two of seven hold
# delay cells that legalization had moved 98 to 150 um joined the net of
# fanout2885 on the same path (0.082 pF before, 0.215 pF routed). A changed
# cell or a freed neighbour that legalization moves more than ECO_MAX_MOVE um
# is therefore taken back: a resized cell gets its old size and place and is
# kept from the resizer (do-not-touch) for the rest of the round, a new
# buffer or delay cell is taken out (ldg_remove_buffer), and a neighbour goes
# back to its place. Those cells stay locked, and legalization runs again, up
# to four times. A new cell with more than ECO_FAR_SLACK ns of setup slack
# through it is left where legalization put it: the hold delay cells of that
# round fed memory data inputs, whose paths have nanoseconds to spare.
# Neighbours always go back. In run sign18's round 1, which left them where
# legalization put them when they had over 1 ns of slack through them (an
# estimate that does not see their new wires), u_tone's _07942_ among them at
# 134.7 um, the extraction read -0.846 ns at u_tone_state's A_WEN, which the
# estimate had at +0.188 ns or better (that round's database was not kept,
# so the path was not traced). ECO_MAX_MOVE=0 leaves this out.
# Returns the count of cells resized back or taken out and the count of cells
# put back.
proc ldg_setup_slack {name} {
  set slack 1e30
  if {[catch {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
  }]} {
    puts "LDG: no setup slack found through $name"
    return -1e30
  }
  return $slack
}
proc ldg_undo_far {moves} {
  set block [ord::get_db_block]
  set undone 0
  set restored 0
  dict for {name distance} $moves {
    if {$distance <= $::env(ECO_MAX_MOVE)} continue
    set inst [$block findInst $name]
    set kind [ldg_changed $inst]
    if {$kind eq "new"} {
      set slack [ldg_setup_slack $name]
      if {$slack > $::env(ECO_FAR_SLACK)} {
        puts [format "LDG: new cell %s moved %.1f um with %.3f ns of setup slack through it, left there" \
                $name $distance $slack]
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master] || [ldg_on_clock_net $inst]} {
        puts [format "LDG: new cell %s (%s) moved %.1f um and is kept" $name $master $distance]
        continue
      }
      set kept [ldg_remove_buffer $inst]
      $kept setDoNotTouch 1
      lappend ::ldg_kept net [$kept getName]
      puts [format "LDG: new cell %s (%s) moved %.1f um and is taken out; %s kept as it was" \
              $name $master $distance [$kept getName]]
      incr undone
      continue
    }
    lassign [dict get $::before_insts $name] location orient master
    if {$kind eq "resized"} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      lappend ::ldg_kept inst $name
      puts [format "LDG: %s moved %.1f um as %s and is back at %s" \
              $name $distance [[$inst getMaster] getName] $master]
      incr undone
    } else {
      puts [format "LDG: neighbour %s moved %.1f um and is put back" $name $distance]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    dict set ::ldg_restored $name 1
    incr restored
  }
  return [list $undone $restored]
}

# The repair and legalization run up to ECO_PASSES times: a pass that takes
# cells back (ldg_undo_far) repairs again around them.
proc ldg_place_changed {} {
  for {set step 1} {$step <= 4} {incr step} {
    set moves [ldg_legalize]
    if {$::env(ECO_MAX_MOVE) <= 0} { return 0 }
    if {$step == 4} {
      set far [llength [lmap {name distance} $moves {
        expr {$distance > $::env(ECO_MAX_MOVE) ? $name : [continue]}
      }]]
      puts "LDG: after four legalizations $far cells moved over $::env(ECO_MAX_MOVE) um in the last, left there"
      return
    }
    lassign [ldg_undo_far $moves] undone restored
    incr ::ldg_undone $undone
    if {$undone + $restored == 0} return
  }
}
set ::ldg_undone 0
set ::ldg_kept {}
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set before_pass $::ldg_undone
  if {$::env(ECO_SETUP)} { ldg_repair_setup }
  ldg_repair_hold
  ldg_place_changed
  # A buffer put into a net at a hardened block leaves that pin without its
  # diode (flow/macro_diodes.tcl); it gets one on the legal placement, and
  # its net is routed again like any changed net.
  ldg_macro_diodes "ECO pass $pass"
  ldg_step "pass $pass placed, [expr {$::ldg_undone - $before_pass}] cells taken back"
  if {$::ldg_undone == $before_pass} break
}
foreach {kind name} $::ldg_kept {
  if {$kind eq "net"} {
    set object [$block findNet $name]
  } else {
    set object [$block findInst $name]
  }
  if {$object ne "NULL"} { $object setDoNotTouch 0 }
}
check_placement -verbose
set missing [ldg_macro_diodes_missing]
if {$missing > 0} { error "LDG: $missing pins at hardened blocks have no diode after the repair" }
ldg_timing_summary "after repair, changed nets estimated"
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end \
  > $reports/eco_after_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/eco_after_setup.rpt
# ECO_PLACE_ONLY=1 ends a trial here, with nothing written.
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
  ldg_step "placed only (ECO_PLACE_ONLY)"
  exit
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net keeps its wires unless it is new, gained or lost a pin, or has a pin
# on a cell that was added, moved, flipped or resized.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} continue
  dict set changed_insts $name 1
}
set cleared 0
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set reroute [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [ldg_net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {!$reroute} continue
  incr touched
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr cleared
}
puts "LDG: [dict size $changed_insts] cells added, moved or resized; $touched nets to route, wires of $cleared cleared"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
ldg_step "incremental global route"

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
# The router reads the database afresh here, and later rounds in this
# session work from its own copy.
if {[ldg_ordered_nets] > 0} {
  error "LDG: [ldg_ordered_nets] nets have ordered wires ahead of detailed routing"
}
set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
ldg_step "detailed route"
# The changed nets were routed globally with -allow_congestion, so the
# antenna repair's reroute allows it too; without it the detailed router stops
# at DRT-0352 (run sign5's ECO trial).
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  ldg_step "antenna round [expr {$round + 1}]"
}
check_antennas -report_file $reports/eco_antennas.log

# The clock trunk. In trial 5 on run sign6's routed database the detailed
# router rewrote the three double-width trunk nets, which the round had not
# touched, and left them open without a marker of its own (sign-off's
# routing check found them). Their wires are cleared and routed once more on
# their guides after everything else, as the flow's detailed route first
# routed them.
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk $net }
}
if {[llength $trunk] == 0} { error "LDG: no net has the clock_trunk rule" }
foreach net $trunk {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "LDG: [llength $trunk] trunk nets cleared and routed again: [join [lmap net $trunk {$net getName}] {, }]"
detailed_route {*}$route_args
ldg_step "trunk routed again"
foreach net $trunk {
  if {[$net getWire] eq "NULL"} { error "LDG: trunk net [$net getName] has no wire after its route" }
}

foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 0
}

global_connect
write_db $finish
ldg_step "written"

# ----------------------------------------------------------------------------
# Timing of the written database
# ----------------------------------------------------------------------------
# Extraction orders the wires in this session only, after the database is
# written.
ldg_extract $reports/eco_final
foreach {scene corner} $scenes {
  read_spef -corner $scene $reports/eco_final_$corner.spef
}
file delete $reports/eco_final_slow.spef $reports/eco_final_fast.spef
ldg_timing_summary "after the ECO, extracted"
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end \
  > $reports/eco_final_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/eco_final_setup.rpt
ldg_step "extracted again"

# The round's verdict for the Makefile's loop: met when setup and hold meet in
# every mode and corner on this extraction (the command gives seconds).
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
set verdict [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 ? "met" : "missed"}]
set handle [open $reports/eco_status w]
puts $handle [format "%s setup %.3f ns hold %.3f ns" $verdict $setup_slack $hold_slack]
close $handle
puts [format "LDG: round %s: setup %.3f ns, hold %.3f ns" $verdict $setup_slack $hold_slack]
