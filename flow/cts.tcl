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

# Keep the platform's clock wire estimate
# With M5's resistance in its place, the routed tree came out 20 to 60 ps slower at every sink and its long
# nets had 240 ps edges, while the platform's estimate was within 25 ps of the extracted latencies.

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
set_propagated_clock [all_clocks]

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

# Buffer the clock nets whose wires are too long for an 80 ps edge
# The tree builder reaches sinks up to 150 um from a driver, which gives 140 ps edges with the platform's clock wire
# estimate, the one that matched the routed tree. Each far group of sinks gets a buffer of its own, fed by the same
# driver and placed halfway towards the group, until no edge is slower than the limit. The latencies that this adds
# are balanced afterwards.
proc split_clock_nets {limit reach} {
  estimate_parasitics -placement
  set dbu $::dbu
  set splits {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    set worst 0.0
    foreach iterm $sinks {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
    if {$worst <= $limit} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y

    # Group the sinks beyond reach of the driver by nearness to a group's first sink
    set groups {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $dbu} continue
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach * $dbu / 2} {
          lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $iterm]]
      }
    }
    foreach group $groups {
      set pins [lindex $group 1]
      set center_x 0.0
      set center_y 0.0
      foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set center_x [expr {$center_x + $x / double([llength $pins])}]
        set center_y [expr {$center_y + $y / double([llength $pins])}]
      }
      set x [expr {($center_x + $driver_x) / 2.0 / $dbu}]
      set y [expr {($center_y + $driver_y) / 2.0 / $dbu}]
      lappend splits [list [$net getName] $pins [list $x $y] $worst]
    }
  }
  foreach split $splits {
    lassign $split net_name pins location worst
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name -load_pins [lmap iterm $pins { $iterm getName / }] \
      -location $location -buffer_name clock_repeater -net_name clock_repeater
    [[lindex $pins 0] getNet] setSigType CLOCK
    puts [format "cts: %s (%.1f ps), %d sinks behind a repeater at %.1f %.1f" $net_name $worst [llength $pins] \
      {*}$location]
  }
  return [llength $splits]
}
for {set pass 0} {$pass < 4} {incr pass} {
  if {[split_clock_nets 65.0 35.0] == 0} break
}

# Balance the leaf nets' latencies with delay stages ahead of the early leaf drivers
# The tree builder balances each clock gate's pin rather than the registers below it, and its wire model
# differs from the routed one, which left the registers' arrivals over 100 ps apart. Each round adds at most
# one stage ahead of every leaf driver whose latest sink is early, then times the tree again.
proc leaf_drivers {} {
  set drivers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks [$iterm getName /]
      }
    }
    if {$driver ne "" && [llength $sinks] > 0} {
      lappend drivers [list [$driver getInst] $sinks]
    }
  }
  return $drivers
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Give the registers of a net that also feeds buffers or clock gates a buffer of their own
# A delay stage ahead of such a net's driver would delay the branches below it too.
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {[llength $registers] == 0 || $others == 0} continue
  set center_x 0.0
  set center_y 0.0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set center_x [expr {$center_x + $x / double([llength $registers])}]
    set center_y [expr {$center_y + $y / double([llength $registers])}]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
    -load_pins [lmap iterm $registers { $iterm getName / }] \
    -location [list [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]] \
    -buffer_name clock_leaf_buffer -net_name clock_leaf
  [[lindex $registers 0] getNet] setSigType CLOCK
  incr isolated
}
puts "cts: $isolated leaf nets given a buffer of their own"

# Delay stages from the smallest, with the delay each adds at SS ahead of a BUFx12f
set delay_stages {
  {BUFx2_ASAP7_75t_L 20.0}
  {HB1xp67_ASAP7_75t_L 39.0}
  {HB2xp67_ASAP7_75t_L 52.0}
  {HB3xp67_ASAP7_75t_L 66.0}
  {HB4xp67_ASAP7_75t_L 79.0}
}
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
set balance_tolerance 8.0

# List the register and SRAM clock pins below a clock gate
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks [$iterm getName /]
      } else {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# List the points to balance, each with its clock input and the sinks it drives
# The clock gates come first: a delay that all registers below a gate need goes ahead of the gate, so that its
# clock pin keeps its place relative to those registers and the enable path loses nothing.
proc balance_points {phase} {
  set points {}
  if {$phase eq "gates"} {
    foreach inst [$::block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      if {[clock_source [[$inst findITerm CLK] getNet]] eq "ring_clk"} continue
      lappend points [list $inst CLK [gate_sinks $inst]]
    }
  } else {
    foreach entry [leaf_drivers] {
      lassign $entry inst sinks
      set input_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      if {[clock_source [[$inst findITerm $input_pin] getNet]] eq "ring_clk"} continue
      lappend points [list $inst $input_pin $sinks]
    }
  }
  return $points
}

set stage_index 0
set target ""
foreach phase {gates leaves} {
  set inserted {}
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement

    # Time every point, and learn each stage's delay from the points that got one in the round before
    set points {}
    foreach point [balance_points $phase] {
      lassign $point inst input_pin sinks
      lappend points [list $inst [latest_arrival $sinks] $input_pin]
    }
    set latest_of {}
    foreach point $points {
      dict set latest_of [[lindex $point 0] getName] [lindex $point 1]
    }
    set measured {}
    foreach entry $inserted {
      lassign $entry name cell before
      dict lappend measured $cell [expr {[dict get $latest_of $name] - $before}]
    }
    for {set i 0} {$i < [llength $delay_stages]} {incr i} {
      set cell [lindex $delay_stages $i 0]
      if {[dict exists $measured $cell]} {
        set values [dict get $measured $cell]
        lset delay_stages $i 1 [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
    set latest_values [lmap point $points { lindex $point 1 }]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap point [balance_points leaves] {
        latest_arrival [lindex $point 2] }]]
    }
    puts [format "cts: balance %s round %d, %d points from %.1f to %.1f ps, target %.1f ps, stages %s" $phase \
      $round [llength $points] [tcl::mathfunc::min {*}$latest_values] [tcl::mathfunc::max {*}$latest_values] $target \
      [lmap stage $delay_stages { format "%s=%.1f" [lindex [split [lindex $stage 0] _] 0] [lindex $stage 1] }]]

    # Add one stage ahead of each early point, the largest that stays within its deficit
    set inserted {}
    foreach point $points {
      lassign $point inst latest input_pin
      set deficit [expr {$target - $latest - $balance_tolerance}]
      if {$deficit <= 0} continue
      set cell [lindex $delay_stages 0 0]
      foreach stage $delay_stages {
        if {[lindex $stage 1] <= $deficit + $balance_tolerance} {
          set cell [lindex $stage 0]
        }
      }
      set input_net [[$inst findITerm $input_pin] getNet]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -net [$input_net getName] -load_pins [list [$inst getName]/$input_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_buffer_$stage_index -net_name clock_delay_$stage_index
      [[$inst findITerm $input_pin] getNet] setSigType CLOCK
      lappend inserted [list [$inst getName] $cell $latest]
      incr stage_index
    }
    puts "cts: balance $phase round $round added [llength $inserted] stages"
    if {[llength $inserted] == 0} break

    # Legalize the new stages before timing them, since they start stacked on their drivers
    detailed_placement -max_displacement {1000 300}
  }
}
set_dont_use $delay_cells
estimate_parasitics -placement

# Report the spread of the core clock's sinks
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[$master isBlock] ? "clk" : "CLK"}]
  if {!([$master isBlock] || [string match SDFH* [$master getName]])} continue
  if {[clock_source [[$inst findITerm $pin] getNet]] eq "ring_clk"} continue
  lappend arrivals [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}
puts [format "cts: core clock sinks from %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
# Stitch the core scan chains again in the order of the clock leaves
# Stitched by location before the tree, consecutive flops of a chain often sat on different leaves, and their
# shift paths then needed hold buffers for the leaves' skew and the derated branches between them: 5,364 of
# r08's 6,382 hold buffers were on scan inputs. Flops of one leaf now follow each other, and the leaves follow a
# serpentine through bands of the core. A chain still may not end on a synchronizer's first stage, the stage1
# register of the two-flop synchronizer wrapper.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[clock_source $clock_net] eq "ring_clk"} continue
  dict lappend leaf_flops [$clock_net getName] $inst
}
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine_key {x y} {
  set band [expr {$y / $::band_height}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}
set keyed {}
dict for {net_name insts} $leaf_flops {
  set driver [[$block findNet $net_name] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set ordered {}
  foreach inst $insts {
    lassign [$inst getLocation] flop_x flop_y
    lappend ordered [list {*}[serpentine_key $flop_x $flop_y] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
  lappend keyed [list {*}[serpentine_key $x $y] $ordered]
}
set core_flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend core_flops {*}[lindex $entry 2]
}

set core_chains [expr {$scan_chains - 1}]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set freed {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set insts [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set last [expr {[llength $insts] - 1}]
  while {[string match *stage1\$* [[lindex $insts $last] getName]] && $last > 0} {
    set insts [lreplace $insts [expr {$last - 1}] $last [lindex $insts $last] [lindex $insts [expr {$last - 1}]]]
    incr last -1
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    lappend freed [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output_input [[$block findInst scan_out_buffer_$chain] findITerm A]
  lappend freed [$output_input getNet]
  $output_input disconnect
  $output_input connect $previous
  puts "cts: scan chain $chain stitched again through [llength $insts] flops"
}

# Remove the buffers that only fed the old scan inputs
set removed 0
set nets $freed
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend nets $input_net
  incr removed
}
puts "cts: $removed buffers of the old scan inputs removed"
estimate_parasitics -placement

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
