# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Pad-side nets
# ----------------------------------------------------------------------------
proc ldg_pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "LDG: pad $pad is not in the netlist"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${pad}_$pin]
    $iterm connect $net
  }
  return $net
}

proc ldg_is_scan_flop {inst} {
  return [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
}

proc ldg_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
# Every flop becomes its scan twin, and every clock gate takes scan_en on its
# test enable, so that the gates pass the clock during shift.
proc ldg_scan_replace {} {
  set block [ord::get_db_block]
  scan_replace

  set scan_en [ldg_pad_net u_pad_scan_en p2c]
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq $scan_en} continue
    ldg_connect $inst SCE $scan_en
    incr gates
  }

  set plain 0
  set scan  0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
      incr scan
    } elseif {[string match "sg13g2_df*" $master]} {
      incr plain
    }
  }
  puts "LDG: $scan scan flops, $plain flops left without scan, $gates clock gates tied to scan_en"
  if {$plain > 0} {
    error "LDG: $plain flops have no scan twin"
  }
  ldg_remove_dead_ties
}

# Tie cells whose only load was rewired
proc ldg_remove_dead_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {$other ne $iterm} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed > 0} {
    puts "LDG: removed $removed unused tie cells"
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The source of a flop's clock, traced back through buffers, inverters and clock
# gates to a clock mux or a pad.
proc ldg_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_*  { set net [[$source findITerm CLK] getNet] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set net [[$source findITerm A] getNet] }
      default        { return [$source getName] }
    }
  }
  error "LDG: clock of [$inst getName] cannot be traced"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A flop whose output feeds only the data input of one flop of its own domain
# stays next to that flop in the chain, so that a synchronizer's first stage
# always shifts into its own second stage and no chain ends on it.
proc ldg_scan_units {flops domain} {
  set block [ord::get_db_block]
  array set next {}
  array set prev {}
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![ldg_is_scan_flop $other]} continue
    if {[dict get $domain $other] ne [dict get $domain $inst]} continue
    if {[info exists prev($other)]} continue
    set next($inst) $other
    set prev($other) $inst
  }

  # Heads first, then whatever is left on closed loops
  set units {}
  array set seen {}
  foreach pass {heads rest} {
    foreach start $flops {
      if {[info exists seen($start)]} continue
      if {$pass eq "heads" && [info exists prev($start)]} continue
      set unit {}
      set inst $start
      while {$inst ne "" && ![info exists seen($inst)]} {
        set seen($inst) 1
        lappend unit $inst
        set inst [expr {[info exists next($inst)] ? $next($inst) : ""}]
      }
      lappend units $unit
    }
  }
  return $units
}

proc ldg_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units of one domain in serpentine order over vertical strips
proc ldg_scan_order {units strips} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[ldg_inst_centre [lindex $unit 0]] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set part [lsort -integer -index 1 [lrange $keyed $first $last]]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    foreach item $part {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc ldg_lockup {block after clock_net index} {
  set master [[ord::get_db] findMaster sg13g2_dllrq_1]
  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  set latch [odb::dbInst_create $block $master ldg_scan_lockup_$index]
  set tie [odb::dbInst_create $block $tie_master ldg_scan_lockup_tie_$index]
  lassign [ldg_inst_centre $after] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block ldg_scan_lockup_high_$index]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [[$after findITerm Q] getNet]
  [$latch findITerm GATE_N] connect $clock_net
  set out [odb::dbNet_create $block ldg_scan_lockup_q_$index]
  [$latch findITerm Q] connect $out
  return $out
}

proc ldg_scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  set domain {}
  foreach inst [$block getInsts] {
    if {![ldg_is_scan_flop $inst]} continue
    lappend flops $inst
    dict set domain $inst [ldg_clock_root $inst]
  }
  set total [llength $flops]
  if {$total == 0} {
    error "LDG: no scan flops to stitch"
  }

  # Units by clock domain
  set by_domain {}
  foreach unit [ldg_scan_units $flops $domain] {
    dict lappend by_domain [dict get $domain [lindex $unit 0]] $unit
  }
  set sizes {}
  dict for {name units} $by_domain {
    set size 0
    foreach unit $units { incr size [llength $unit] }
    lappend sizes [list $name $size]
  }
  # The largest domain is the main clock's. Every other domain opens a chain
  # of its own and hands over to main-clock flops through one lockup latch, so
  # that no chain joins two domains that are timed apart in functional mode.
  set sizes [lsort -integer -decreasing -index 1 $sizes]
  set members {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    dict set members $chain {}
    lappend lengths 0
  }
  set index 0
  foreach item [lrange $sizes 1 end] {
    lassign $item name size
    puts "LDG: scan domain $name, $size flops, chain [expr {$index % $chains}]"
    set chain [expr {$index % $chains}]
    foreach unit [ldg_scan_order [dict get $by_domain $name] 1] {
      dict lappend members $chain {*}$unit
      lset lengths $chain [expr {[lindex $lengths $chain] + [llength $unit]}]
    }
    incr index
  }

  # Main-clock units in serpentine order fill the chains up to equal length,
  # never splitting a unit.
  lassign [lindex $sizes 0] main size
  puts "LDG: scan domain $main, $size flops"
  set target [expr {double($total) / $chains}]
  set chain 0
  foreach unit [ldg_scan_order [dict get $by_domain $main] $chains] {
    while {$chain < $chains - 1 && [lindex $lengths $chain] >= $target} {
      incr chain
    }
    dict lappend members $chain {*}$unit
    lset lengths $chain [expr {[lindex $lengths $chain] + [llength $unit]}]
  }

  # Wiring
  set scan_en [ldg_pad_net u_pad_scan_en p2c]
  set lockups 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set source [ldg_pad_net u_pad_scan_in_$chain p2c]
    set previous ""
    foreach inst [dict get $members $chain] {
      if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
        # Domains meet: a lockup latch on the launching clock holds the bit
        # for half a cycle, because the two trees are not balanced together.
        set source [ldg_lockup $block $previous [[$previous findITerm CLK] getNet] $lockups]
        incr lockups
      }
      ldg_connect $inst SCD $source
      ldg_connect $inst SCE $scan_en
      set source [[$inst findITerm Q] getNet]
      set previous $inst
    }
    set out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    if {[$out getNet] ne "NULL"} {
      $out disconnect
    }
    $out connect $source
    lappend lengths [llength [dict get $members $chain]]
  }
  ldg_remove_dead_ties

  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "LDG: scan chains $lengths, $lockups lockup latches"
  puts [format "LDG: chain imbalance %.2f%%" [expr {100.0 * ($longest - $shortest) / $longest}]]
}
