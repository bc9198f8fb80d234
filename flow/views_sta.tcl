# ============================================================================
# views_sta.tcl
# Hand-off views read back in OpenSTA
# ============================================================================

set views  $::env(VIEWS)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

proc fail {message} {
  puts "FAIL  views: $::mode $::corner: $message"
  exit 1
}

proc captured {command} {
  sta::redirect_string_begin
  if {[catch {uplevel #0 $command} message]} {
    sta::redirect_string_end
    fail "$command: $message"
  }
  return [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES); set cap_scale 1.12 }
  typ  { set libs $::env(TYP_LIB_FILES);  set cap_scale 1.0 }
  fast { set libs $::env(FAST_LIB_FILES); set cap_scale 0.88 }
  default { fail "unknown corner" }
}
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_verilog $views/ldg_chip.v; link_design ldg_chip} message]} {
  fail "netlist: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef $views/ldg_chip_$corner.spef
if {[catch {open $spef r} handle]} { fail "cannot read $spef" }
set unit ""
for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
  regexp {^\*C_UNIT\s+(\S+)\s+PF} $text -> unit
}
close $handle
if {$unit eq "" || abs($unit - $cap_scale) > 1e-6} {
  fail "$spef scales capacitance by '$unit', not $cap_scale"
}
if {[catch {read_spef $spef} message]} { fail "parasitics: $message" }

# A driver may stay unannotated only where its net has no wire: an output
# left open (dummy loads), or a pad pin that meets its port and bond pad by
# abutment.
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "cannot read report_parasitic_annotation"
}
if {$partial > 0} { fail "$partial drivers are partly annotated by $spef" }
set section ""
set listed 0
set wired {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
    set section [expr {$partly eq "" ? "open" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "open"} continue
  incr listed
  if {[get_ports -quiet $name] ne ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { fail "unparsed unannotated driver '$name'" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net] {
    if {$load ne $pin && [[$load instance] liberty_cell] ne "NULL"} {
      lappend wired $name
      break
    }
  }
}
if {$listed != $unannotated} { fail "listed $listed of $unannotated unannotated drivers" }
if {[llength $wired]} {
  fail "[llength $wired] connected drivers have no parasitics, first [lindex $wired 0]"
}

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------
# The SDC carries clocks, budgets, derates and exceptions. The checks below
# are the timer's own settings, which an SDC cannot hold.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_sdc $views/ldg_chip_$mode.sdc} message]} { fail "constraints: $message" }

set slack {}
foreach side {max min} {
  set text [captured [list report_worst_slack -$side -digits 4]]
  if {![regexp "worst slack $side (\\S+)" $text -> value] || ![string is double -strict $value]} {
    fail "no finite $side slack: [string trim $text]"
  }
  lappend slack $value
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model gives the supplies as inputs, so it must hold the ports of the
# netlist with supply pins, and no other.
if {$mode eq "func"} {
  set supplies {}
  set handle [open $views/ldg_chip_pg.v r]
  while {[gets $handle line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*inout\s+(\S+)\s*;} $line -> name]} { lappend supplies $name }
  }
  close $handle
  if {$supplies eq ""} { fail "ldg_chip_pg.v declares no supply port" }
  set model $views/ldg_chip_$corner.lib
  if {[catch {read_liberty $model} message]} { fail "timing model: $message" }
  set cell [get_lib_cells -quiet ldg_chip_$corner/ldg_chip]
  if {$cell eq ""} { fail "$model holds no cell ldg_chip" }
  set model_ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [sta::liberty_port_direction $pin] ni {input output bidirect tristate}} continue
    lappend model_ports [get_name $pin]
  }
  set model_ports [lsort $model_ports]
  set ports [lsort [concat $supplies [lmap port [get_ports *] { get_name $port }]]]
  if {$model_ports ne $ports} {
    fail "$model has [llength $model_ports] pins against the netlist's [llength $ports] ports"
  }
}

puts "PASS  views: $mode $corner setup [lindex $slack 0] hold [lindex $slack 1]\
  ($unannotated drivers on nets without wires)"
