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
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable

# Clock each SRAM by a buffer of its own at its clock pin, fed from the level above the nearest register leaf
# Hung straight on a leaf net, the pin sat up to 80 um from the leaf buffer, with 230 ps of slew and 100 ps
# of extra latency, which the SRAM inputs' 50 ps hold then had to make up in delay cells. The long feed wire
# is split below like any other.
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry iterm source
  set macro [$iterm getInst]
  set leaf [nearest_leaf $macro $source]
  set feed $leaf
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set feed [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  $iterm connect $feed

  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set margin [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $margin}]
  } else {
    set x [expr {[$macro_box xMax] + $margin}]
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$feed getName] -load_pins [list [$macro getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
  puts "cts: [$macro getName] clocked from [$feed getName] through sram_clock_buffer_$sram_index"
  incr sram_index
}
repair_clock_nets
estimate_parasitics -placement

# Split leaf nets whose sinks the tree builder spread too far for an 80 ps edge
# A far group of sinks gets a buffer of its own at its centre. The limit of 65 ps leaves room for the routed wires.
set splits {}
foreach clock_net [$block getNets] {
  if {[$clock_net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [get_pins [$iterm getName /]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= 65.0} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y

  # Feed the new buffers from the level above where the driver is a buffer, so that their sinks keep the
  # latency of the driver's other sinks
  set feed_net $clock_net
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed_net [[[$driver getInst] findITerm A] getNet]
  }
  set far {}
  set far_locations {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 30 * $dbu} {
      lappend far $iterm
      lappend far_locations [list $x $y]
    }
  }
  # Group the far sinks that lie within 20 um of a group's first sink
  set groups {}
  foreach pin $far location $far_locations {
    lassign $location x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= 20 * $dbu} {
        set group [lindex $groups $i]
        lset groups $i [list [lindex $group 0] [concat [lindex $group 1] [list $pin]] \
          [concat [lindex $group 2] [list $location]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $location [list $pin] [list $location]]
    }
  }

  # Buffer each group at its centre, or halfway to a lone sink
  foreach group $groups {
    lassign $group first pins locations
    set count [llength $pins]
    set center_x 0
    set center_y 0
    foreach location $locations {
      lassign $location x y
      incr center_x $x
      incr center_y $y
    }
    set center_x [expr {$center_x / $count}]
    set center_y [expr {$center_y / $count}]
    if {$count == 1} {
      set center_x [expr {($center_x + $driver_x) / 2}]
      set center_y [expr {($center_y + $driver_y) / 2}]
    }
    set pin_names [lmap iterm $pins { $iterm getName / }]
    if {$feed_net ne $clock_net} {
      foreach name $pin_names {
        disconnect_pin [get_nets [$clock_net getName]] [get_pins $name]
        connect_pin [get_nets [$feed_net getName]] [get_pins $name]
      }
    }
    lappend splits [list [$feed_net getName] $pin_names \
      [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]]
    puts [format "cts: split %s (%.1f ps), %d sinks to clock_split_buffer_%d" [$clock_net getName] $worst \
      $count [expr {[llength $splits] - 1}]]
  }
}

# Insert the split buffers once the moved sinks are timed on their new nets
estimate_parasitics -placement
set split_index 0
foreach split $splits {
  lassign $split feed_name pin_names location
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $feed_name -load_pins $pin_names -location $location \
    -buffer_name clock_split_buffer_$split_index -net_name clock_split_$split_index
  incr split_index
}
estimate_parasitics -placement

# Give the registers on free branches the median latency of those behind clock gates
# The tree builder balances each gate's clock pin rather than the registers below it, which left the free
# registers up to 50 ps early. A BUFx12f stage adds about 22 ps at SS.
proc median_latency {kind} {
  set arrivals {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq "ring_clk" || ($kind eq "free") != ($source eq "clk")} continue
    lappend arrivals [get_property [get_pins [[$inst findITerm CLK] getName /]] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set gated [median_latency gated]
set free [median_latency free]
set stages [expr {int(round(($gated - $free) / 22.0))}]
puts [format "cts: median latency %.1f ps behind gates, %.1f ps on free branches, %d delay stages" $gated $free \
  [expr {max($stages, 0)}]]
set root [[[$block findNet clk_regs] getFirstOutput] getInst]
lassign [$root getLocation] root_x root_y
for {set i 0} {$i < $stages} {incr i} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[[$root findITerm A] getNet] getName] \
    -load_pins [list [$root getName]/A] -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clock_balance_buffer_$i -net_name clock_balance_$i
}
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
puts [format "cts: median latency %.1f ps behind gates, %.1f ps on free branches" [median_latency gated] \
  [median_latency free]]
save_checkpoint 4_1_tree

# Read the constraints again with the tree built, so that port budgets count from the registers' mean arrival
set clock_tree_built 1
read_constraints constraints/func.sdc

# Repair setup in functional mode at the slow corner
repair_timing -setup -repair_tns 20

# Free the scan controls so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair hold at the fast corner without breaking setup
# The SRAM inputs need 50 ps of hold, several buffers each, so the delay cells that the platform bars by name are
# let in for this repair only.
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
