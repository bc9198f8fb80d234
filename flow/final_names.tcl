# ============================================================================
# final_names.tcl
# Net names that clash with instance names
# ============================================================================

# A net named like an instance is legal in the database, but the written
# netlist then declares one identifier twice, which simulators refuse. Such
# nets take a suffix before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL"} { incr suffix }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "LDG: $renamed nets renamed apart from instances"
