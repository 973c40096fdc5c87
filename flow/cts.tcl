# Clock tree
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
source flow/open.tcl
open_checkpoint 3_place

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Follow a clock net back through buffers and inverters to its port or clock gate
proc clock_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Find the clock net of the register nearest to an instance among those clocked from one source
proc nearest_leaf {target source} {
  lassign [$target getLocation] target_x target_y
  set ranked {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {[clock_source $net] eq $source} {
      return $net
    }
  }
  utl::error FLW 50 "no register is clocked from $source"
}

# Time the clock wires on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs on a macro tree of their own and clock them far earlier than the
# registers, which costs hundreds of hold buffers, so they join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [clock_source [$iterm getNet]]]
  $iterm disconnect
}

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable

# Hang each SRAM on the leaf net of the nearest register clocked from the same source
foreach entry $sram_clocks {
  lassign $entry iterm source
  set leaf [nearest_leaf [$iterm getInst] $source]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName] clocked from [$leaf getName]"
}
repair_clock_nets
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets count from the registers' mean arrival
set clock_tree_built 1
read_constraints constraints/func.sdc

# Free the scan controls so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair hold at the fast corner
# The SRAM inputs need 50 ps of hold, several buffers each, so the delay cells that the platform bars by name are
# let in for this repair only.
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells

# Hold the scan controls again and repair setup in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 20

# Legalize with room to move, since repair drops some wire buffers over macros, far from any row
detailed_placement -max_displacement {1000 300}
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 4_cts
