# ============================================================================
# leaf_span.tcl
# Distance from each leaf clock gate to the farthest register it clocks
# ============================================================================
#
# FILES="4_1_cts.odb 5_1_grt.odb" openroad -no_init -no_splash -exit flow/leaf_span.tcl
#
# A leaf gate (sg13g2_slgcp_1, drive 1) holds the 150 ps clock-pin slew limit
# only with its registers near it. For each database this prints how many
# leaf-gate nets have a register more than 100 um (Manhattan, between cell
# centres) from the gate, and the farthest. It is a report, not a check: it
# judges nothing and exits 1 only when it cannot read its input.

if {![info exists ::env(FILES)] || [llength $::env(FILES)] == 0} {
  puts "FAIL  leaf span: FILES is not set"
  exit 1
}
foreach file $::env(FILES) {
  if {![file readable $file]} {
    puts "FAIL  leaf span: cannot read $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set over 0
  set worst 0.0
  set worst_net ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    incr nets
    set box [$inst getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set far 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [[$iterm getInst] getBBox]
      set d [expr {(abs(([$sink xMin] + [$sink xMax]) / 2.0 - $gx) + \
                    abs(([$sink yMin] + [$sink yMax]) / 2.0 - $gy)) / $dbu}]
      if {$d > $far} { set far $d }
    }
    if {$far > 100.0} { incr over }
    if {$far > $worst} {
      set worst $far
      set worst_net [$net getName]
    }
  }
  puts [format "%s: %d leaf-gate nets, %d with a register over 100 um from its gate, farthest %.1f um (%s)" \
          [file tail $file] $nets $over $worst $worst_net]
  odb::dbDatabase_destroy $db
}
