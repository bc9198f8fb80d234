# ============================================================================
# tree_parts.tcl
# Count the clock tree's parts in a database (for the specification's table)
# ============================================================================
#
# ODB=6_final.odb openroad -exit -no_init signoff/tree_parts.tcl
#
# Cells are told apart by the names that the flow gives them: clkbuf_* from
# the tree builder, ldg_clk_copy_* (copies that take a buffer's early pins),
# ldg_clk_far_* (buffers beside a driver for far pins), ldg_clk_func_* and
# ldg_clk_test_* (balancing cells), ldg_clk_aon_root (the always-on root
# buffer), other ldg_clk_* cells, and sg13g2_slgcp_1 gates (the root gate and
# the leaf gates). Every count is printed; a database without a tree fails.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL  tree parts: ODB is not set or cannot be read"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set counts [dict create tree_buffers 0 aon_root 0 copies 0 far_buffers 0 balancing_func 0 \
              balancing_test 0 other_clock 0 leaf_gates 0 root_gates 0]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* $name]} {
    dict incr counts tree_buffers
  } elseif {[string match ldg_clk_copy_* $name]} {
    dict incr counts copies
  } elseif {[string match ldg_clk_far_* $name]} {
    dict incr counts far_buffers
  } elseif {[string match ldg_clk_func_* $name]} {
    dict incr counts balancing_func
  } elseif {[string match ldg_clk_test_* $name]} {
    dict incr counts balancing_test
  } elseif {$name eq "ldg_clk_aon_root"} {
    dict incr counts aon_root
  } elseif {[string match ldg_clk_* $name]} {
    dict incr counts other_clock
  } elseif {$master eq "sg13g2_slgcp_1"} {
    if {$name eq "u_core/u_clkrst/u_cg_run.u_cell"} {
      dict incr counts root_gates
    } else {
      dict incr counts leaf_gates
    }
  }
}
if {[dict get $counts tree_buffers] == 0 || [dict get $counts root_gates] != 1} {
  puts "FAIL  tree parts: no tree buffers or no single root gate in $::env(ODB)"
  exit 1
}
dict for {part count} $counts {
  puts [format "tree parts: %-16s %6d" $part $count]
}
