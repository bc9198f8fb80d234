# ============================================================================
# setup.tcl
# Shared names, floorplan geometry and helpers for the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan constants (um)
# ----------------------------------------------------------------------------
set ::ldg(halo)            40.0
set ::ldg(pair_channel)    100.0
set ::ldg(back_gap)        40.0
set ::ldg(east_strip)      300.0
set ::ldg(south_base)      0.1875
set ::ldg(pad_depth)       320.0
set ::ldg(pad_clearance)   60.0
set ::ldg(seal_offset)     140.0
set ::ldg(row_height)      3.78
set ::ldg(site_width)      0.48
set ::ldg(core_side_min)   1600.0
set ::ldg(core_side_max)   1800.0

set ::ldg(signal_layers)   {Metal1 Metal2 Metal3 Metal4 Metal5}

# ----------------------------------------------------------------------------
# Object names
# ----------------------------------------------------------------------------
set ::ldg(macros) {
  u_tone_param u_tone_state u_corr_sine u_tone_sine
  u_corr_acc u_coef u_hist0 u_hist1 u_hist2 u_hist3
}
set ::ldg(root_gate)       u_core/u_clkrst/u_cg_run.u_cell

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc ldg_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ldg_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core box in um: x0 y0 x1 y1
proc ldg_core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ldg_um [$core xMin]] [ldg_um [$core yMin]] \
               [ldg_um [$core xMax]] [ldg_um [$core yMax]]]
}

# The macro (block master) instance of one memory, found by its wrapper name
proc ldg_find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set full [$inst getName]
    if {[regexp "(^|\[/.\])${name}(\[/.\]u_macro)?\$" $full]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "LDG: memory $name matches [llength $found] macro instances"
  }
  return [lindex $found 0]
}

# The root clock gate, the kit cell inside the u_cg_run wrapper
proc ldg_root_gate {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[$inst getName] eq $::ldg(root_gate)} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "LDG: root clock gate matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc ldg_input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------
# The column stands up to two halos off the east edge, so that the nets of its
# channels can leave eastwards too. The north edge must first hold two halos
# west of the accumulator, the accumulator, two halos and the column.
proc ldg_east_gap {side} {
  set halo $::ldg(halo)
  set spare [expr {$side - 2 * $halo - 596.48 - 2 * $halo - 784.48}]
  return [expr {max(0.0, min(2 * $halo, $spare))}]
}

# Lower-left corner (core coordinates, um) and orientation of every memory for
# a core of side S. Pins lie on the bottom edge of each macro, so R0 faces them
# south and MX faces them north.
proc ldg_macro_plan {side} {
  set halo    $::ldg(halo)
  set channel $::ldg(pair_channel)
  set back    $::ldg(back_gap)
  set plan {}

  # north-east column, two pin-to-pin pairs
  set wide   784.48
  set h64    64.36
  set h256   118.78
  set acc_width 596.48
  set column [expr {$side - $wide - [ldg_east_gap $side]}]
  set top    $side
  dict set plan u_tone_param [list $column [expr {$top - $h64}] R0]
  set top [expr {$top - $h64 - $channel}]
  dict set plan u_tone_state [list $column [expr {$top - $h64}] MX]
  set top [expr {$top - $h64 - $back}]
  dict set plan u_corr_sine  [list $column [expr {$top - $h256}] R0]
  set top [expr {$top - $h256 - $channel}]
  dict set plan u_tone_sine  [list $column [expr {$top - $h256}] MX]
  set column_bottom [expr {$top - $h256}]

  # north-west accumulator, centred in the space west of the column and at
  # least two halos off the west edge, so that the west pads reach the core
  set west_gap  [expr {max(2 * $halo, ($column - 2 * $halo - $acc_width) / 2.0)}]
  dict set plan u_corr_acc [list $west_gap [expr {$side - $h256}] R0]

  # coefficients north of the centre, pins facing it, leaving 20 um beyond
  # the halo at the centre for the root gate and the filter sequencer
  set coef_width 416.64
  set coef_right [expr {min($side / 2.0 + $coef_width / 2.0, $column - 2 * $halo)}]
  dict set plan u_coef [list [expr {$coef_right - $coef_width}] [expr {$side / 2.0 + 60.0}] R0]

  # east band: lanes 0 and 1 between a pin-to-pin pair, two halos below the
  # column, with a strip along the east edge for the CIC, shaper and outputs
  set hist_width 416.64
  set hist_right [expr {$side - $::ldg(east_strip)}]
  set hist_top   [expr {$column_bottom - 2 * $halo}]
  dict set plan u_hist0 [list [expr {$hist_right - $hist_width}] [expr {$hist_top - $h256}] R0]
  set hist_top [expr {$hist_top - $h256 - $channel}]
  dict set plan u_hist1 [list [expr {$hist_right - $hist_width}] [expr {$hist_top - $h256}] MX]

  # south band: lanes 2 and 3 between a pin-to-pin pair, west of the centre
  # and above a strip along the south edge for the CIC, shaper and outputs
  set south_right [expr {$side / 2.0 - 143.0}]
  set south_base  [expr {$side * $::ldg(south_base)}]
  dict set plan u_hist3 [list [expr {$south_right - $hist_width}] $south_base MX]
  dict set plan u_hist2 [list [expr {$south_right - $hist_width}] \
                              [expr {$south_base + $h256 + $channel}] R0]
  return $plan
}

# Space between the memories of each pin-to-pin pair, in database units:
# lower and upper memory, then the box from the lower's top edge to the
# upper's bottom edge, one halo wider than the pair on either side.
proc ldg_pair_channels {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set halo  [ldg_dbu $::ldg(halo)]
  set channels {}
  foreach {lower upper} {u_tone_sine u_corr_sine u_tone_state u_tone_param \
                         u_hist1 u_hist0 u_hist3 u_hist2} {
    set lbox [[ldg_find_macro $lower] getBBox]
    set ubox [[ldg_find_macro $upper] getBBox]
    if {[$ubox yMin] <= [$lbox yMax]} { error "LDG: $upper does not stand above $lower" }
    lappend channels [list $lower $upper \
      [expr {max([$core xMin], min([$lbox xMin], [$ubox xMin]) - $halo)}] [$lbox yMax] \
      [expr {min([$core xMax], max([$lbox xMax], [$ubox xMax]) + $halo)}] [$ubox yMin]]
  }
  return $channels
}

# ----------------------------------------------------------------------------
# Pad plan
# ----------------------------------------------------------------------------
# Order of the pads on each side: west and east from bottom to top, north and
# south from left to right. A bus bit goes by port_bit.
proc ldg_pad_order {side} {
  set dac0 {}
  set dac1 {}
  set dac2 {}
  set dac3 {}
  foreach bit {0 1 2 3 4 5} {
    lappend dac0 u_pad_dac0_d_$bit
    lappend dac1 u_pad_dac1_d_[expr {5 - $bit}]
    lappend dac2 u_pad_dac2_d_[expr {5 - $bit}]
    lappend dac3 u_pad_dac3_d_$bit
  }
  switch $side {
    west {
      return {
        u_pad_vdd_w1 u_pad_iovss_w u_pad_vss_w1 u_pad_rst_n u_pad_trig
        u_pad_iovdd_w u_pad_vdd_w2 u_pad_vss_w2 u_pad_clk u_pad_vss_w3
        u_pad_tdm_bclk u_pad_tdm_fs u_pad_tdm_sd
        u_pad_ring_clk u_pad_ring_sel u_pad_ring_din u_pad_ring_dout
      }
    }
    north {
      return {
        u_pad_test_mode u_pad_scan_en u_pad_scan_in_0 u_pad_scan_out_0
        u_pad_scan_in_1 u_pad_scan_out_1 u_pad_vdd_n1 u_pad_stat_run
        u_pad_stat_fault u_pad_scan_in_2 u_pad_scan_out_2 u_pad_vss_n1
        u_pad_scan_in_3 u_pad_scan_out_3 u_pad_iovdd_n u_pad_vdd_n2 u_pad_iovss_n
      }
    }
    east {
      return [concat $dac1 u_pad_dac_clk_e $dac0 \
                     u_pad_vss_e1 u_pad_iovss_e u_pad_vdd_e1 u_pad_iovdd_e]
    }
    south {
      return [concat u_pad_vss_s1 $dac2 u_pad_iovdd_s u_pad_dac_clk_s \
                     u_pad_iovss_s $dac3 u_pad_vdd_s1]
    }
  }
  error "LDG: unknown pad side $side"
}

# ----------------------------------------------------------------------------
# Test-mode timing and design rules
# ----------------------------------------------------------------------------
# The flow's constraints are the functional ones, so the test-mode paths were
# never repaired for setup: in run sign4c rst_n reached 3,150 reset pins
# through the reset stages' bypass in 11.4 ns (one period allowed) in capture
# and shift mode. They are repaired with test_mode held high in the
# functional constraints, whose bound on rst_n is the capture mode's. A
# capture mode of its own, read in the stage's session, stops OpenROAD
# (signal 11 in Sdc::makeClock).
#
# The functional constraints time the ring and TDM inputs against ring_clk
# and tdm_bclk, which reach no register with test_mode high. In run sign6
# those inputs were left out here, and capture setup missed by 1.335 ns from
# ring_sel through the functional hold cells and drive-1 fanout chains to the
# ring's leaf clock gates. They are now timed as the capture constraints time
# them: against clk, 40% of its period after the edge (the tester's
# interface in the capture constraints). Their functional input delays are
# taken off for the repair and set again after it, with the values of the
# functional constraints (tester interface section). Outputs are left out,
# as the capture constraints check no output setup.
proc ldg_test_mode_inputs {on} {
  set ring_in [get_ports {ring_sel ring_din}]
  set tdm_in  [get_ports {tdm_fs tdm_sd}]
  if {$on} {
    set period [get_property [get_clocks clk] period]
    unset_input_delay -clock [get_clocks ring_clk] $ring_in
    unset_input_delay -clock [get_clocks tdm_bclk] $tdm_in
    set_input_delay -clock clk -max [expr {0.4 * $period}] [concat $ring_in $tdm_in]
    set_input_delay -clock clk -min [expr {0.4 * $period}] [concat $ring_in $tdm_in]
    set_false_path -to [get_ports ring_dout]
  } else {
    set ring_period [get_property [get_clocks ring_clk] period]
    unset_input_delay -clock [get_clocks clk] [concat $ring_in $tdm_in]
    set_input_delay -clock ring_clk -max [expr {0.4 * $ring_period}] $ring_in
    set_input_delay -clock ring_clk -min 0.0 $ring_in
    set_input_delay -clock tdm_bclk -max 18.0 $tdm_in
    set_input_delay -clock tdm_bclk -min 2.0  $tdm_in
    unset_path_exceptions -to [get_ports ring_dout]
  }
}

# With keep_hold 1 the delay cells of the hold repair stay as they are: the
# repair may neither remove nor resize them. In a trial on run sign6's tree
# the repair after the hold repair removed the two delay cells behind ring_sel,
# and functional hold then missed by 0.738 ns.
proc ldg_test_mode_setup {{keep_hold 0}} {
  set_case_analysis 1 [get_ports test_mode]
  ldg_test_mode_inputs 1
  if {$keep_hold} {
    set delays [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*"]
    puts "LDG: [llength $delays] delay cells kept through the test-mode setup repair"
    if {[llength $delays] > 0} { set_dont_touch $delays }
    repair_timing -setup -setup_margin 0.0 -match_cell_footprint -skip_buffer_removal
    if {[llength $delays] > 0} { unset_dont_touch $delays }
  } else {
    repair_timing -setup -setup_margin 0.0 -match_cell_footprint
  }
  ldg_test_mode_inputs 0
  set_case_analysis 0 [get_ports test_mode]
}

# Worst setup slack in ns with test_mode high, timed as in ldg_test_mode_setup
proc ldg_test_mode_slack {} {
  set_case_analysis 1 [get_ports test_mode]
  ldg_test_mode_inputs 1
  set slack [sta::worst_slack_cmd max]
  report_checks -path_delay max -format end -group_path_count 5
  ldg_test_mode_inputs 0
  set_case_analysis 0 [get_ports test_mode]
  return $slack
}

# Hold with test_mode high. The functional constraints time the ring and TDM
# inputs against their own clocks, which test mode replaces by clk, so their
# hold there is no real check (the tester changes them 40% of a period after
# clk) and is left out. In run sign4c the repair put 2.3 ns of delay cells
# behind ring_sel, which then missed capture setup at the ring's leaf gates by
# 3.6 ns.
proc ldg_test_mode_hold {margin {setup_margin 0.0}} {
  set inputs [get_ports {ring_sel ring_din tdm_fs tdm_sd}]
  set_case_analysis 1 [get_ports test_mode]
  set_false_path -hold -from $inputs
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -match_cell_footprint
  unset_path_exceptions -hold -from $inputs
  set_case_analysis 0 [get_ports test_mode]
}

# The resizer leaves nets that the case analysis holds constant, so test_mode
# crossed the die from its pad to 35 bypass selects unbuffered (3.29 ns of
# slew in run sign4c). Design rules are repaired with it free.
proc ldg_repair_design {test_mode} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis $test_mode [get_ports test_mode]
}

# Memory inputs whose slew is over 80% of the memory's 0.595 ns limit get a
# buffer beside the pin. The resizer repairs slew at drivers only: in run
# sign4c the write masks came 400 um from their arbiter at 2.29 ns. The
# buffers are made in the tree stage only: on the guides, nets made this way
# stop the router's incremental update (signal 11, run sign5).
set ::ldg_memory_buf 0
proc ldg_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc ldg_buffer_memory_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [[$inst getBBox] yMin]
    set top    [[$inst getBBox] yMax]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew < 0.476} continue
      set driver [ldg_net_driver $net]
      if {$driver ne "NULL" && [string match ldg_memory_buf_* [$driver getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set y [expr {abs($y - $bottom) < abs($y - $top) ? $bottom - 4000 : $top + 200}]
      while {[$block findInst ldg_memory_buf_$::ldg_memory_buf] ne "NULL"} {
        incr ::ldg_memory_buf
      }
      set name ldg_memory_buf_$::ldg_memory_buf
      set buffer [odb::dbInst_create $block $master $name]
      set driven [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $driven
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      $buffer setLocation [expr {$x - 1000}] $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "LDG: $count memory inputs buffered at the pin"
  return $count
}

# Register cells that the resizer may not choose while registers must keep
# their size and place (flow/grt_repair.tcl, flow/eco.tcl): every flop and
# latch size of the library that the flow does not already keep out. A
# resized cell is free in legalization and can leave its leaf clock gate
# (runs/signoff_run.rst, "Run sign14").
proc ldg_register_cells {} {
  set cells {}
  foreach name {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dlhq_1
                sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1
                sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
    if {$name in $::env(DONT_USE_CELLS)} continue
    set found [get_lib_cells -quiet */$name]
    if {[llength $found] == 0} { error "LDG: no Liberty cell $name to keep registers at their size" }
    lappend cells {*}$found
  }
  return $cells
}
