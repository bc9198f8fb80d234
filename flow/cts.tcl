# ============================================================================
# cts.tcl
# Clock trunk, branch balance and repair after CTS
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc ldg_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set ::ldg_root [ldg_root_gate]

proc ldg_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc ldg_is_leaf_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $::ldg_root}]
}

# The tree cell that drives a tree cell, or nothing above the tree
proc ldg_tree_parent {inst} {
  if {![string match clkbuf_* [$inst getName]] && ![string match ldg_clk_* [$inst getName]]} {
    return ""
  }
  set net [[lindex [ldg_input_iterms $inst] 0] getNet]
  if {$net eq "NULL"} { return "" }
  return [ldg_driver $net]
}

# Latest clock arrival at an STA pin in ns; with both corners loaded this is
# the slow corner's.
proc ldg_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [expr {[$path arrival] * 1e9}]
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The nets from the clock pad to the root gate at the core centre are routed at
# twice the minimum width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2

set net [[$::ldg_root findITerm CLK] getNet]
set trunk {}
while {$net ne "NULL"} {
  lappend trunk $net
  set source [ldg_driver $net]
  if {$source eq ""} break
  if {![string match "*buf*" [[$source getMaster] getName]] && \
      ![string match "*inv*" [[$source getMaster] getName]]} break
  set net [[lindex [ldg_input_iterms $source] 0] getNet]
}
foreach net $trunk {
  $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
}
puts "LDG: clock trunk of [llength $trunk] nets: [join [lmap net $trunk {$net getName}] {, }]"

# ----------------------------------------------------------------------------
# Tree cells in the memory channels
# ----------------------------------------------------------------------------
# The tree builder puts each branch point at the centre of its sinks and
# legalizes it to the nearest free row. For a tree whose sinks lie on both
# sides of the memory column, that centre falls inside a memory, and the
# nearest row is the 20 um strip of a pin-to-pin channel. In run sign8 the
# whole ring_clk tree stood at y = 1622 um between u_tone_sine and
# u_corr_sine, and its nets reached the leaf gates south of u_tone_sine round
# the column, at up to 1,151 ps. No layer up to Metal5 crosses a memory
# vertically, so such a net can only leave the channel at one of its ends.
# With LDG_STRIP_ENDS=1, a tree cell in a channel whose loads all lie outside
# it moves to the open end nearer its loads, lowest cells first. A buffer
# with loads nearer each end gets a copy at the other end. The root buffer
# and the clock muxes are not copied but move whole to the end that holds
# most of their loads, so that only one net runs along the channel.
set ::ldg_strip_ends [expr {[info exists ::env(LDG_STRIP_ENDS)] && $::env(LDG_STRIP_ENDS)}]
set ::ldg_channels [expr {$::ldg_strip_ends ? [ldg_pair_channels] : {}}]

proc ldg_channel_at {channels x y} {
  foreach channel $channels {
    lassign $channel lower upper x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $channel }
  }
  return ""
}

proc ldg_channel_ends {} {
  set block [ord::get_db_block]
  set channels $::ldg_channels
  set core [$block getCoreArea]
  set margin [ldg_dbu 10.0]
  set row [ldg_dbu $::ldg(row_height)]

  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [ldg_driver $net]
    if {$driver eq "" || $driver eq $::ldg_root} continue
    if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
    if {[$driver getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$driver getLocation] x y
    set channel [ldg_channel_at $channels $x $y]
    if {$channel eq ""} continue
    set depth 0
    for {set above $driver} {$above ne ""} {set above [ldg_tree_parent $above]} { incr depth }
    lappend cells [list $depth $driver $channel]
  }

  set moved 0
  set split 0
  set kept 0
  set index 0
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    lassign $entry depth cell channel
    lassign $channel lower upper x0 y0 x1 y1
    set width [[$cell getMaster] getWidth]
    set y [expr {($y0 + $y1) / 2 - $row / 2}]
    set ends {}
    if {$x0 - $margin - $width > [$core xMin]} { dict set ends west [expr {$x0 - $margin - $width}] }
    if {$x1 + $margin + $width < [$core xMax]} { dict set ends east [expr {$x1 + $margin}] }
    if {[dict size $ends] == 0} { incr kept; continue }

    # Loads by the nearer end; a memory or a cell inside the channel keeps
    # the cell where it is. The tree builder's dummy loads, which drive
    # nothing, go with their driver.
    set net [ldg_output_net $cell]
    set sides {}
    set dummies {}
    set inside 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![[$load getMaster] isSequential] && ![[$load getMaster] isBlock] && [ldg_output_net $load] eq "NULL"} {
        lappend dummies $load
        continue
      }
      lassign [$load getLocation] lx ly
      if {[[$load getMaster] isBlock] || [ldg_channel_at [list $channel] $lx $ly] ne ""} {
        set inside 1
        break
      }
      set best ""
      dict for {side ex} $ends {
        set distance [expr {abs($lx - $ex) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $side
          set best_distance $distance
        }
      }
      dict lappend sides $best $iterm
    }
    if {$inside || [dict size $sides] == 0} { incr kept; continue }

    set main ""
    dict for {side loads} $sides {
      if {$main eq "" || [llength $loads] > [llength [dict get $sides $main]]} { set main $side }
    }
    foreach inst [concat [list $cell] $dummies] {
      $inst setLocation [dict get $ends $main] $y
      $inst setPlacementStatus PLACED
    }
    incr moved

    set parent [ldg_tree_parent $cell]
    if {[dict size $sides] < 2 || ![string match *buf* [[$cell getMaster] getName]]} continue
    if {$parent eq "" || ![string match *buf* [[$parent getMaster] getName]]} continue
    set above [[lindex [ldg_input_iterms $cell] 0] getNet]
    if {[ldg_sink_count $above] >= 8} continue
    dict for {side loads} $sides {
      if {$side eq $main} continue
      set name "ldg_clk_copy_end_$index"
      incr index
      set copy [odb::dbInst_create $block [$cell getMaster] $name]
      set driven [odb::dbNet_create $block ${name}_net]
      $driven setSigType CLOCK
      [$copy findITerm A] connect $above
      [$copy findITerm X] connect $driven
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
      }
      $copy setLocation [dict get $ends $side] $y
      $copy setPlacementStatus PLACED
      incr split
    }
  }
  puts "LDG: [llength $cells] clock tree cells in memory channels: $moved moved to a channel end, $split copies at the other end, $kept left with loads in the channel"
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# The tree builder hangs some registers and leaf clock gates straight on its
# upper nets, far from the buffer that drives them: in run sign6, 397 of 4,694
# such pins stood over 100 um from their driver at the tree stage, up to
# 896 um (u_tone_param's bist_addr_q[4]). Routed, they had the worst clock-pin
# slew (806 ps against 150 ps at the typical corner, 22 pins over) and some of
# the latest arrivals. Each such pin over 80 um from its driver moves to the
# nearest sink-cluster buffer of the same tree that has room under the fanout
# limit of 8, within 60 um. The rest, in groups within 50 um of each other,
# get a buffer of their own beside the driver, so that the upper net keeps a
# short load and the long wire has a driver of its own. In two trials on run
# sign6's placement a buffer at the group instead, behind the long wire, took
# the latest arrival from 3.07 ns to 3.44 and 4.10 ns. With LDG_STRIP_ENDS=1,
# a pin inside a pin-to-pin channel takes the nearest sink-cluster buffer of
# its tree in the same channel at any distance, because that net runs along
# the strip, while the net of its own driver reaches it only round the column
# (run sign8: u_tone_param's bist_addr_q[4], 819 ps at sign-off).
set ::ldg_far_reach  80.0
set ::ldg_near_reach 60.0
set ::ldg_far_group  50.0

# The net at the top of the tree above a tree cell
proc ldg_tree_top {inst} {
  set top $inst
  for {set above [ldg_tree_parent $inst]} {$above ne ""} {set above [ldg_tree_parent $above]} {
    set top $above
  }
  return [[[lindex [ldg_input_iterms $top] 0] getNet] getName]
}

proc ldg_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The root gate, and a leaf gate that drives tree buffers, head a tree of
# their own and stay where the tree builder put them. In the first trial
# the root gate moved behind a buffer, which delayed every pin below it.
proc ldg_drives_tree {inst} {
  if {$inst eq $::ldg_root} { return 1 }
  set net [ldg_output_net $inst]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_* $name] || [string match ldg_clk_* $name]} { return 1 }
  }
  return 0
}

proc ldg_move_far_sinks {} {
  set block [ord::get_db_block]
  # Sink-cluster buffers of the tree builder
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [ldg_output_net $inst]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $net $x $y [ldg_tree_top $inst]]
  }
  set moved 0
  set buffered 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [ldg_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    if {![string match clkbuf_* [$driver getName]] && ![string match ldg_clk_* [$driver getName]]} continue
    lassign [$driver getLocation] dx dy
    set top [ldg_tree_top $driver]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[ldg_drives_tree $inst]} continue
      lassign [$inst getLocation] x y
      if {(abs($x - $dx) + abs($y - $dy)) / 1000.0 <= $::ldg_far_reach} continue
      set best ""
      set best_distance $::ldg_near_reach
      set best_same 0
      set channel [expr {$::ldg_strip_ends ? [ldg_channel_at $::ldg_channels $x $y] : ""}]
      foreach leaf $leaves {
        lassign $leaf cell leaf_net lx ly leaf_top
        if {$leaf_net eq $net || $leaf_top ne $top} continue
        set distance [expr {(abs($x - $lx) + abs($y - $ly)) / 1000.0}]
        set same [expr {$channel ne "" && [ldg_channel_at [list $channel] $lx $ly] ne ""}]
        if {$same < $best_same || ($same == $best_same && $distance >= $best_distance)} continue
        if {[ldg_sink_count $leaf_net] >= 8} continue
        set best $leaf_net
        set best_distance $distance
        set best_same $same
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      } else {
        lappend far [list $iterm $x $y]
      }
    }
    # Greedy groups: a pin joins the first group whose first pin is within
    # reach, else starts one.
    set groups {}
    foreach entry $far {
      lassign $entry iterm x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex [lindex $groups $g] 0] first fx fy
        if {(abs($x - $fx) + abs($y - $fy)) / 1000.0 <= $::ldg_far_group} {
          lset groups $g [concat [lindex $groups $g] [list $entry]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $entry] }
    }
    foreach group $groups {
      set name "ldg_clk_far_$index"
      incr index
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set driven [odb::dbNet_create $block ${name}_net]
      $driven setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $driven
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $driven
        incr buffered
      }
      $cell setLocation $dx $dy
      $cell setPlacementStatus PLACED
    }
  }
  puts "LDG: clock pins over $::ldg_far_reach um from their driver: $moved moved to a sink-cluster buffer, $buffered on $index buffers beside their driver"
}
if {$::ldg_strip_ends} {
  ldg_channel_ends
}
ldg_move_far_sinks
detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Port budgets and the forwarded clocks follow the built tree, so the
# constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(SDC_PROJECT)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Tree buffers above the clock pins of clk, each with the earliest and latest
# arrival of the pins that it drives itself (through leaf gates) and the
# latest arrival of every pin below it. Arrivals are in ns at the slow corner.
proc ldg_tree_arrivals {} {
  sta::find_timing
  set early {}
  set own {}
  set late {}
  set ::ldg_load_arrival {}
  foreach pin [sta::find_register_clk_pins [get_clocks clk] "rise_fall" 1 1] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || "clk" ni [get_property $clocks full_name]} continue
    set arrival [ldg_arrival $pin]
    if {$arrival eq ""} continue
    set load [sta::sta_to_db_pin $pin]
    set driver [ldg_driver [$load getNet]]
    if {$driver ne "" && [ldg_is_leaf_gate $driver]} {
      set load [$driver findITerm CLK]
      set driver [ldg_driver [$load getNet]]
    }
    if {$driver eq ""} continue
    if {![dict exists $::ldg_load_arrival $load] || $arrival < [dict get $::ldg_load_arrival $load]} {
      dict set ::ldg_load_arrival $load $arrival
    }
    if {![dict exists $early $driver] || $arrival < [dict get $early $driver]} {
      dict set early $driver $arrival
    }
    if {![dict exists $own $driver] || $arrival > [dict get $own $driver]} {
      dict set own $driver $arrival
    }
    while {$driver ne ""} {
      if {![dict exists $late $driver] || $arrival > [dict get $late $driver]} {
        dict set late $driver $arrival
      }
      set driver [ldg_tree_parent $driver]
    }
  }
  return [list $early $own $late]
}

proc ldg_tree_span {arrivals label} {
  lassign $arrivals early own late
  set first [tcl::mathfunc::min {*}[dict values $early]]
  set last  [tcl::mathfunc::max {*}[dict values $early] {*}[dict values $late]]
  puts [format "LDG: %s clock arrivals %.3f to %.3f ns below %d tree buffers" \
          $label $first $last [dict size $early]]
  return [list $first $last]
}

# Delay cells and the delay in ns that each adds at the slow corner ahead of a
# tree buffer
set ::ldg_delays {
  sg13g2_dlygate4sd3_1 0.69
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.31
  sg13g2_buf_2         0.16
  sg13g2_buf_4         0.13
}

# A tree buffer whose own pins start before the window that ends at the latest
# pin of clk gets a delay cell ahead of it, as far as the latest pin below it
# allows. Buffers above one that was delayed wait for the next round, and a
# cell that overshot is taken out and a smaller one tried later. A buffer held
# back by later pins, further down its tree or among its own, hands its early
# pins to a copy of itself, which is delayed in the next round.
proc ldg_balance {arrivals drivers window latest tag} {
  set block [ord::get_db_block]
  lassign $arrivals early own late
  set added {}
  set held {}
  set ordered {}
  foreach driver $drivers {
    set depth 0
    for {set above $driver} {$above ne ""} {set above [ldg_tree_parent $above]} { incr depth }
    lappend ordered [list $depth $driver]
  }
  set copies 0
  foreach entry [lsort -integer -decreasing -index 0 $ordered] {
    set driver [lindex $entry 1]
    if {![dict exists $early $driver] || [dict exists $held $driver]} continue
    if {![string match clkbuf_* [$driver getName]] && ![string match ldg_clk_copy_* [$driver getName]] && \
        ![string match ldg_clk_far_* [$driver getName]]} continue
    set need  [expr {$latest - $window - [dict get $early $driver]}]
    set allow [expr {$latest - [dict get $late $driver]}]
    set smallest [lindex $::ldg_delays end]
    if {$need < $smallest - 0.05} continue
    if {$allow < $smallest} {
      set limit [expr {min($latest - $window - $smallest + 0.05, $latest - $smallest)}]
      if {[ldg_copy_driver $driver $limit] > 0} {
        incr copies
      }
      continue
    }
    set limit [expr {[dict exists $::ldg_cap $driver] ? [dict get $::ldg_cap $driver] : 1e9}]
    set master ""
    foreach {name delay} $::ldg_delays {
      if {$delay <= $need + 0.05 && $delay <= $allow && $delay < $limit} {
        set master $name
        break
      }
    }
    if {$master eq ""} continue
    set input [lindex [ldg_input_iterms $driver] 0]
    set name "ldg_clk_${tag}_$::ldg_pad_index"
    incr ::ldg_pad_index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set added $driver [list $cell [dict get $::ldg_delays $master]]
    for {set above [ldg_tree_parent $cell]} {$above ne ""} {set above [ldg_tree_parent $above]} {
      dict set held $above 1
    }
  }
  estimate_parasitics -placement

  lassign [ldg_tree_arrivals] early own late
  set removed 0
  dict for {driver entry} $added {
    lassign $entry cell delay
    if {[dict get $late $driver] <= $latest + 0.02} continue
    set upper [[$cell findITerm A] getNet]
    set lower [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    set input [lindex [ldg_input_iterms $driver] 0]
    $input disconnect
    $input connect $upper
    odb::dbNet_destroy $lower
    dict set ::ldg_cap $driver $delay
    incr removed
  }
  if {$removed > 0} { estimate_parasitics -placement }
  return [list [expr {[dict size $added] + $copies}] $removed]
}

# The clock pins and leaf gates of a tree buffer that are clocked before the
# limit move to a copy of it. The copy stands beside it, so that the net above
# gains no wire.
proc ldg_copy_driver {driver limit} {
  set block [ord::get_db_block]
  # The copy is one more load on the net above, which must keep within the
  # fanout limit of 8 (run sign4c: 12).
  set above [[lindex [ldg_input_iterms $driver] 0] getNet]
  if {[llength [$above getITerms]] > 8} {
    return 0
  }
  set pins {}
  foreach iterm [[ldg_output_net $driver] getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $::ldg_load_arrival $iterm]} continue
    if {[dict get $::ldg_load_arrival $iterm] < $limit} { lappend pins $iterm }
  }
  if {[llength $pins] == 0} { return 0 }
  set name "ldg_clk_copy_$::ldg_copy_index"
  incr ::ldg_copy_index
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[lindex [ldg_input_iterms $driver] 0] getNet]
  [$copy findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return [llength $pins]
}

# The window is 0.35 ns, well inside the specification's 0.6 ns of skew,
# because the delay cells come in coarse steps and routing moves the
# arrivals again.
set window 0.35
set ::ldg_pad_index 0
set ::ldg_copy_index 0
set ::ldg_cap {}
set arrivals [ldg_tree_arrivals]
lassign [ldg_tree_span $arrivals "functional"] first latest
for {set round 0} {$round < 12} {incr round} {
  lassign [ldg_balance $arrivals [dict keys [lindex $arrivals 0]] $window $latest func] added removed
  set arrivals [ldg_tree_arrivals]
  ldg_tree_span $arrivals "functional round $round, $added delay cells ($removed taken out),"
  if {$added == 0} break
}

# The ring and TDM branches are on clk only in test mode. With
# LDG_TEST_BALANCE=1 they are timed there and brought into the same window.
# It is off by default: in run sign16 the window's delay cells (up to 1.29 ns
# on one register's clock path, estimated on placement parasitics) put the
# ring registers on ring_sel's and ring_din's paths 0.8 to 1.25 ns after the
# mean clk arrival of 2.48 ns in capture mode once routed (sign-off's port
# skew, limit 0.5 ns), where the same paths without those cells come to
# about 2.4 to 2.7 ns. Without them the TDM receiver's registers come 0.9 ns
# early instead (run sign20: 1.54 to 1.64 ns in capture mode, also over the
# limit), so neither setting meets port skew yet. Hold in test mode is
# repaired below either way.
set functional [dict keys [lindex $arrivals 0]]
set_case_analysis 1 [get_ports test_mode]
if {$::env(LDG_TEST_BALANCE)} {
  set arrivals [ldg_tree_arrivals]
  for {set round 0} {$round < 12} {incr round} {
    set test [lmap driver [dict keys [lindex $arrivals 0]] {
      expr {$driver in $functional ? [continue] : $driver}
    }]
    lassign [ldg_balance $arrivals $test $window $latest test] added removed
    set arrivals [ldg_tree_arrivals]
    ldg_tree_span $arrivals "test-mode round $round, $added delay cells ($removed taken out),"
    if {$added == 0} break
  }
} else {
  ldg_tree_span [ldg_tree_arrivals] "test-mode branches left unbalanced (LDG_TEST_BALANCE=0),"
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Nothing after the placement stage repaired slew, capacitance or fanout. In
# run sign3b the reset nets of u_tone and u_corr held 290 to 350 fF on fanout
# buffers of drive 1 (0.3 pF already in the placement estimate of the tree
# stage's database) and set the worst setup and recovery paths (-3.70 and
# -5.60 ns routed). Slew, capacitance and fanout are repaired
# here once more, before the timing repair (test_mode is still held high).
estimate_parasitics -placement
ldg_buffer_memory_inputs
estimate_parasitics -placement
ldg_repair_design 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The flow's constraints hold test_mode low, where the crossings into the ring
# and TDM registers carry no hold check. They are repaired for hold here with
# test_mode high, and scan_en still free for the shift paths.
ldg_test_mode_hold $::env(HOLD_SLACK_MARGIN)

repair_timing_helper
detailed_placement
check_placement -verbose
