# ============================================================================
# macro_diodes.tcl
# Antenna diodes at the edges of the hardened blocks (memories and pads)
# ============================================================================
#
# OpenROAD's check_antennas and repair_antennas read a hardened block only
# through its abstract, which leaves out the metal inside the block and the
# gates behind its inputs. In the GDS such a net counts the block's own wire
# and gates, and a net driven by a block counts the block's driver only from
# the layer that joins it. ldg_macro_diodes puts one sg13g2_antennanp beside
# each signal input of a memory or pad, and one beside each gate that a
# memory or pad output drives, so that each such net has a diode from its
# lowest metal, wherever the router takes it.
#
# Each diode carries the pin it serves (property ldg_diode_for, "inst/pin").
# A call gives a diode only where a served pin has none on its present net, so
# it can be called again after each repair that puts a buffer in such a net.
# It is called on a legal placement: where a spare diode (one whose pin left
# its net) stands near the pin, a new diode on the pin's net takes its spot,
# and otherwise a new diode takes the free sites nearest to the pin. Diodes
# are FIRM (fixed), so that no later legalization moves them away from their pins,
# which lengthens the nets that they stand on (run record "Runs sign21 to
# sign24" in runs/signoff_run.rst).
# Spare diodes that no pin needs stay where they are, on their nets. Every
# diode's supply pins are joined (global_connect). Returns the number of
# diodes on new spots.

set ::ldg(diode_master) sg13g2_antennanp
set ::ldg(diode_prefix) ldg_mdiode_
set ::ldg(diode_reuse)  20.0
# A new diode's distance from its pin (centre to centre, um) that is counted
# as far in the report
set ::ldg(diode_far)    60.0

proc ldg_hard_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

# Free sites of the rows, on a legal placement: ::ldg_rows holds each row as
# {yMin yMax xMin siteWidth sites orient}, ::ldg_row_levels the rows' yMin
# values in order with the rows that start there, and ::ldg_occupied(i) a
# string with one character a site of row i, 1 where a cell, a hard
# placement blockage or a diode placed by this file stands.
proc ldg_site_map {{blockages 1}} {
  set block [ord::get_db_block]
  set ::ldg_rows {}
  array unset ::ldg_occupied
  set levels {}
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site}]
    lappend ::ldg_rows [list [$box yMin] [$box yMax] [$box xMin] $site $sites [$row getOrient]]
    set ::ldg_occupied($index) [string repeat 0 $sites]
    dict lappend levels [$box yMin] $index
    incr index
  }
  if {$index == 0} { error "LDG: no rows for the antenna diodes" }
  set ::ldg_row_levels {}
  foreach y [lsort -integer [dict keys $levels]] {
    lappend ::ldg_row_levels [list $y [dict get $levels $y]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    ldg_site_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [expr {$blockages ? [$block getBlockages] : {}}] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    ldg_site_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Marks the sites that a box covers as taken
proc ldg_site_mark {x0 y0 x1 y1} {
  set count [llength $::ldg_row_levels]
  set first [expr {max(0, [lsearch -integer -sorted -bisect -index 0 $::ldg_row_levels $y0])}]
  for {set level $first} {$level < $count} {incr level} {
    lassign [lindex $::ldg_row_levels $level] y indices
    if {$y >= $y1} break
    foreach index $indices {
      lassign [lindex $::ldg_rows $index] ry0 ry1 rx0 site sites
      if {$ry1 <= $y0} continue
      set s0 [expr {max(0, ($x0 - $rx0) / $site)}]
      set s1 [expr {min($sites, ($x1 - $rx0 + $site - 1) / $site)}]
      if {$s1 <= $s0} continue
      set ::ldg_occupied($index) [string replace $::ldg_occupied($index) $s0 [expr {$s1 - 1}] \
                                    [string repeat 1 [expr {$s1 - $s0}]]]
    }
  }
}

# The free spot of a diode nearest to (x y), by the distance between the
# diode's centre and the point: {x y orient distance}, in dbu. The spot is
# taken at once.
proc ldg_free_spot {width height x y} {
  set best ""
  set best_distance 0
  set count [llength $::ldg_row_levels]
  # The row levels in order of their distance from y
  set first [lsearch -integer -sorted -bisect -index 0 $::ldg_row_levels $y]
  set below $first
  set above [expr {$first + 1}]
  while {$below >= 0 || $above < $count} {
    set take_below [expr {$below >= 0}]
    if {$take_below && $above < $count} {
      set dbelow [expr {abs([lindex $::ldg_row_levels $below 0] + $height / 2 - $y)}]
      set dabove [expr {abs([lindex $::ldg_row_levels $above 0] + $height / 2 - $y)}]
      set take_below [expr {$dbelow <= $dabove}]
    }
    if {$take_below} {
      set level [lindex $::ldg_row_levels $below]
      incr below -1
    } else {
      set level [lindex $::ldg_row_levels $above]
      incr above
    }
    set dy [expr {abs([lindex $level 0] + $height / 2 - $y)}]
    if {$best ne "" && $dy >= $best_distance} break
    foreach index [lindex $level 1] {
      lassign [lindex $::ldg_rows $index] ry0 ry1 rx0 site sites orient
      set need [expr {($width + $site - 1) / $site}]
      if {$sites < $need} continue
      set free [string repeat 0 $need]
      set target [expr {int(round(($x - $width / 2.0 - $rx0) / double($site)))}]
      set target [expr {min(max($target, 0), $sites - $need)}]
      foreach start [list [string first $free $::ldg_occupied($index) $target] \
                          [string last $free $::ldg_occupied($index) [expr {$target + $need - 1}]]] {
        if {$start < 0} continue
        set cx [expr {$rx0 + $start * $site}]
        set distance [expr {abs($cx + $width / 2 - $x) + $dy}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $cx $ry0 $orient $index $start $need]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} { error "LDG: no free site for an antenna diode near ($x $y)" }
  lassign $best cx cy orient index start need
  set ::ldg_occupied($index) [string replace $::ldg_occupied($index) $start [expr {$start + $need - 1}] \
                                [string repeat 1 $need]]
  return [list $cx $cy $orient $best_distance]
}

proc ldg_pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ldg_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A signal net that the router draws inside the core (no port, no supply)
proc ldg_diode_net {net} {
  if {$net eq "NULL" || [$net isSpecial]} { return 0 }
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 0 }
  return 1
}

# The pins that need a diode: {key iterm net}
proc ldg_diode_targets {} {
  set targets {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![ldg_hard_block $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![ldg_diode_net $net]} continue
      if {[$iterm isInputSignal]} {
        set key [ldg_pin_key $iterm]
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          lappend targets [list $key $iterm $net]
        }
      }
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set sink_inst [$sink getInst]
          if {[ldg_hard_block $sink_inst]} continue
          if {[[$sink_inst getMaster] getName] eq $::ldg(diode_master)} continue
          set key [ldg_pin_key $sink]
          if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend targets [list $key $sink $net]
          }
        }
      }
    }
  }
  return $targets
}

# A net that no cell drives, or that a tie cell drives. At the floorplan such
# a net gets no diode: the placement's tie repair gives each load of a tie
# net a tie cell of its own, named after the load (four sg13g2_tielo named
# u_pad_scan_out_N_M on a first try), and the diode comes after it.
proc ldg_constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

# With floorplan set, only pins whose cell is placed (the blocks' own inputs)
# and whose net is not constant are served, and the hard blockages are not
# read: the flow's blockages of global placement cover the channels in front
# of the memories' pins.
proc ldg_macro_diodes {label {floorplan 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::ldg(diode_master)]
  if {$master eq "NULL"} { error "LDG: no master $::ldg(diode_master)" }
  set width [$master getWidth]
  set targets [ldg_diode_targets]
  if {$floorplan} {
    set targets [lmap target $targets {
      expr {[[[lindex $target 1] getInst] getPlacementStatus] in {NONE UNPLACED} ||
            [ldg_constant_net [lindex $target 2]] ? [continue] : $target}
    }]
  }
  set wanted {}
  foreach target $targets {
    lassign $target key iterm net
    dict set wanted "$key [$net getName]" 1
  }

  # Diodes already standing, by served pin and net. A diode whose pin has
  # left its net, or no longer needs one, is spare: a repair that put a
  # buffer into the net moved the pin, or took the gate off a block's output.
  set served {}
  set spare {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "$::ldg(diode_prefix)*" [$inst getName]]} continue
    incr count
    set property [odb::dbStringProperty_find $inst ldg_diode_for]
    if {$property eq "NULL"} { error "LDG: diode [$inst getName] names no pin" }
    set net [[$inst findITerm A] getNet]
    set pair "[$property getValue] [expr {$net eq "NULL" ? "" : [$net getName]}]"
    if {$net ne "NULL" && [dict exists $wanted $pair] && ![dict exists $served $pair]} {
      dict set served $pair 1
    } else {
      dict set spare [$inst getName] [$property getValue]
    }
  }

  # A pin without a diode takes the spot of its own spare diode first (it
  # stands beside the pin already), then that of a spare one within
  # ::ldg(diode_reuse) um, and a new spot only where none is near, so that the repairs' buffers do not
  # leave a trail of diodes that fill the rows beside the memories.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::ldg(diode_reuse) * $dbu}]
  set by_key {}
  dict for {name key} $spare { dict lappend by_key $key $name }
  set height [$master getHeight]
  set mapped 0
  set added 0
  set moved 0
  set far 0
  set farthest 0.0
  set index $count
  foreach target $targets {
    lassign $target key iterm net
    if {[dict exists $served "$key [$net getName]"]} continue
    lassign [ldg_pin_centre $iterm] x y
    set diode ""
    if {[dict exists $by_key $key]} {
      foreach name [dict get $by_key $key] {
        if {[dict exists $spare $name]} { set diode [$block findInst $name]; break }
      }
    }
    if {$diode eq ""} {
      set best_distance $reach
      dict for {name _key} $spare {
        set inst [$block findInst $name]
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance <= $best_distance} {
          set diode $inst
          set best_distance $distance
        }
      }
    }
    # A spare diode is replaced by a new one on its legal spot, joined to the
    # pin's net: moving the spare's pin from one net to another by the
    # database alone left the timing graph with the old connection (run
    # sign23: ODB-1200 in round 2's repair).
    if {$diode ne ""} {
      set name [$diode getName]
      dict unset spare $name
      lassign [$diode getLocation] dx dy
      set orient [$diode getOrient]
      ldg_delete_diode $diode
      incr moved
    } else {
      if {!$mapped} {
        ldg_site_map [expr {!$floorplan}]
        set mapped 1
      }
      lassign [ldg_free_spot $width $height $x $y] dx dy orient distance
      set distance [expr {$distance / double($dbu)}]
      if {$distance > $::ldg(diode_far)} { incr far }
      set farthest [expr {max($farthest, $distance)}]
      incr added
    }
    while {[$block findInst "$::ldg(diode_prefix)$index"] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master "$::ldg(diode_prefix)$index"]
    if {$diode eq "NULL"} { error "LDG: diode $::ldg(diode_prefix)$index not made" }
    odb::dbStringProperty_create $diode ldg_diode_for $key
    $diode setOrient $orient
    $diode setLocation $dx $dy
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    dict set served "$key [$net getName]" 1
  }
  if {$added + $moved > 0} { global_connect }
  puts "LDG: $label: [llength $targets] pins at hardened blocks need a diode; $moved spare diodes replaced on their spots, $added diodes added ([expr {$count + $added}] in all, [dict size $spare] spare)"
  if {$added > 0} {
    puts [format "LDG: %s: new diodes on free sites, %d over %.0f um from their pin, farthest %.1f um" \
            $label $far $::ldg(diode_far) $farthest]
  }
  return $added
}

# Removes a diode through the timing network where one is linked, so that
# the timing graph loses it too.
proc ldg_delete_diode {diode} {
  if {[sta::network_is_linked]} {
    delete_instance [$diode getName]
  } else {
    odb::dbInst_destroy $diode
  }
}

# Every served pin has a diode on its net; returns the number without one.
proc ldg_macro_diodes_missing {} {
  set block [ord::get_db_block]
  set served {}
  foreach inst [$block getInsts] {
    if {![string match "$::ldg(diode_prefix)*" [$inst getName]]} continue
    set property [odb::dbStringProperty_find $inst ldg_diode_for]
    set net [[$inst findITerm A] getNet]
    if {$property eq "NULL" || $net eq "NULL"} continue
    dict set served "[$property getValue] [$net getName]" 1
  }
  set missing 0
  foreach target [ldg_diode_targets] {
    lassign $target key iterm net
    if {![dict exists $served "$key [$net getName]"]} {
      if {$missing < 20} { puts "LDG: no diode beside $key (net [$net getName])" }
      incr missing
    }
  }
  return $missing
}
