# Clock tree
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
source flow/open.tcl
open_checkpoint 3_place

set db [ord::get_db]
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

# Keep the platform's clock wire estimate
# With M5's resistance in its place, the routed tree came out 20 to 60 ps slower at every sink and its long
# nets had 240 ps edges, while the platform's estimate was within 25 ps of the extracted latencies.
set dbu [$block getDbUnitsPerMicron]

# Build the ring clock's tree with the tree builder
clock_tree_synthesis -clk_nets ring_clk -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable

# Build the core clock's tree from a trunk at the core's centre down to local clusters
# The tree builder gave each clock gate a tree of its own below a tree to the gates, which put the registers eight
# to ten stages and 500 ps from the clock pin, with the branches parting near the root. Each gate is cloned into
# local clusters of its registers instead, so that gated and free clusters hang at one depth below a shared trunk
# and the 5% derate costs only the stages below the point where two registers' branches part.
set leaf_size 24
set leaf_reach [expr {round(40 * $dbu)}]
set tap_size 12
set buffer_depths {0 2 4 6}

# Take the tree's cells from SLVT
# Every register's clock passes eight of these stages, and at SS each SLVT stage is 6 to 9 ps faster than its LVT
# twin, so the tree's few hundred cells buy about 50 ps of latency for little of the SLVT share. The free registers'
# leaf buffer is a BUFx8, whose delay at a cluster's load is that of a gate clone, so that the free clusters need no
# delay stage for the clone's slower edge. The SRAM buffer stays LVT, since an SRAM's single clock pin is a lighter
# load than a cluster.
set gate_cell ICGx5_ASAP7_75t_SL
set depth_cells {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set leaf_cell BUFx8_ASAP7_75t_SL
set sram_leaf_cell BUFx8_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_SL
set repeater_cell BUFx12f_ASAP7_75t_SL

# Split a list of {x y item} entries at the median of its longer side until no part holds more than a count or
# spans more than a reach
proc bisect {entries size {reach ""}} {
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $size && ($reach eq "" || [llength $entries] == 1 || $width + $height <= $reach)} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
    [bisect [lrange $sorted $half end] $size $reach]]
}

proc centroid {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 0] / double([llength $entries])}]
    set y [expr {$y + [lindex $entry 1] / double([llength $entries])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc pin_entry {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

# Take every sink off the core clock net
set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
set gates {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_flops [pin_entry $iterm]
  }
  $iterm disconnect
}

# Clone each clock gate once for every local cluster of its registers
set leaf_drivers {}
set cluster_flops [dict create]
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops [lmap iterm [$gated_net getITerms] { if {[$iterm isOutputSignal]} continue; pin_entry $iterm }]
  set clusters [bisect $flops $leaf_size $leaf_reach]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set driver $gate
      $driver swapMaster [$db findMaster $gate_cell]
      set net $gated_net
    } else {
      set driver [odb::dbInst_create $block [$db findMaster $gate_cell] "[$gate getName]_clone_$index"]
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net "[$gated_net getName]_clone_$index"]
      [$driver findITerm GCLK] connect $net
      foreach entry $cluster {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    place_at $driver [centroid $cluster]
    lappend leaf_drivers [list {*}[centroid $cluster] [$driver findITerm CLK]]
    dict set cluster_flops [$driver getName] [lmap entry $cluster { lindex $entry 2 }]
    incr index
  }
}
puts "cts: [llength $gates] clock gates cloned into [expr {[llength $gates] + $clones}]"

# Give each cluster of free registers a leaf buffer
set leaf_index 0
foreach cluster [bisect $free_flops $leaf_size $leaf_reach] {
  set buffer [odb::dbInst_create $block [$db findMaster $leaf_cell] clock_leaf_buffer_$leaf_index]
  set net [new_clock_net clock_leaf_$leaf_index]
  [$buffer findITerm Y] connect $net
  foreach entry $cluster {
    [lindex $entry 2] connect $net
  }
  place_at $buffer [centroid $cluster]
  lappend leaf_drivers [list {*}[centroid $cluster] [$buffer findITerm A]]
  dict set cluster_flops [$buffer getName] [lmap entry $cluster { lindex $entry 2 }]
  incr leaf_index
}
puts "cts: [llength $free_flops] free registers in $leaf_index clusters"

# Clock each SRAM by a buffer of its own beside its clock pin
set sram_index 0
foreach iterm $srams {
  set macro [$iterm getInst]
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
  set buffer [odb::dbInst_create $block [$db findMaster $sram_leaf_cell] sram_clock_buffer_$sram_index]
  set net [new_clock_net sram_clock_$sram_index]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_at $buffer [list $x $pin_y]
  lappend leaf_drivers [list $x $pin_y [$buffer findITerm A]]
  incr sram_index
}

# Join the leaf drivers by bisection, with a buffer at each depth that the plan names
# The taps, the last buffered depth, list their leaf drivers in the order that the scan chains follow.
set tree_index 0
set tap_order {}
set trunk_depths {0 2}
proc build_tree {entries depth net} {
  if {$depth in $::buffer_depths} {
    set cell [lindex $::depth_cells [lsearch $::buffer_depths $depth]]
    set buffer [odb::dbInst_create $::block [$::db findMaster $cell] clock_tree_buffer_$::tree_index]
    [$buffer findITerm A] connect $net
    set net [new_clock_net clock_tree_$::tree_index]
    [$buffer findITerm Y] connect $net
    place_at $buffer [centroid $entries]
    if {$depth in $::trunk_depths} {
      lappend ::trunk_nets $net
    }
    incr ::tree_index
  }
  if {[llength $entries] <= $::tap_size || $depth >= [lindex $::buffer_depths end]} {
    foreach entry $entries {
      [lindex $entry 2] connect $net
    }
    lappend ::tap_order [lmap entry $entries { [[lindex $entry 2] getInst] getName }]
    return
  }
  foreach part [bisect $entries [expr {([llength $entries] + 1) / 2}]] {
    build_tree $part [expr {$depth + 1}] $net
  }
}
set root [odb::dbInst_create $block [$db findMaster $root_cell] clock_root_buffer]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
place_at $root [list [expr {max([$port_box xMin], [$core xMin])}] [expr {max([$port_box yMin], [$core yMin])}]]
[$root findITerm A] connect $clock_net
set trunk_net [new_clock_net clock_trunk]
[$root findITerm Y] connect $trunk_net
set trunk_nets [list $trunk_net]
build_tree $leaf_drivers 0 $trunk_net
puts "cts: [llength $leaf_drivers] leaf drivers below $tree_index tree buffers and [llength $tap_order] taps"


# Legalize the tree's cells near the places chosen for them
detailed_placement -max_displacement {1000 300}
set_propagated_clock [all_clocks]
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
    insert_buffer -buffer_cell $::repeater_cell -net $net_name -load_pins [lmap iterm $pins { $iterm getName / }] \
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

# Route the trunk and the upper branches with double spacing, repeaters included
# The width stays the minimum: no layer's width table holds twice it, and sign-off's deck marked the double-width
# pieces of r12 and r12c on M4 (M4.W.3).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set nets $trunk_nets
while {[llength $nets]} {
  set nets [lassign $nets net]
  assign_ndr -ndr clock_trunk -net [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_repeater* [[$iterm getInst] getName]]} {
      set repeated [[[$iterm getInst] findITerm Y] getNet]
      lappend trunk_nets $repeated
      lappend nets $repeated
    }
  }
}
puts "cts: [llength $trunk_nets] trunk nets routed with double spacing"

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
    if {$round == 0} {
      foreach point [lrange [lsort -real -decreasing -index 1 $points] 0 4] {
        puts [format "cts: balance %s, late point %s at %.1f ps" $phase [[lindex $point 0] getName] [lindex $point 1]]
      }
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
# Stitch the core scan chains again in the order of the clock tree's taps
# Stitched by location before the tree, consecutive flops of a chain often sat on different leaves, and their
# shift paths then needed hold buffers for the skew between the leaves (5,364 of run r08's 6,382). Stitched leaf by
# leaf in the order of the leaf drivers, they cost 55 mm of wire (run r09). The chains now visit the taps in the
# tree's order, so that a chain crosses only between clusters of one tap or of neighbouring taps, and within a tap
# they go from each flop to the nearest one left. A chain still may not end on a synchronizer's first stage, the
# stage1 register of the two-flop synchronizer wrapper.
proc nearest {entries x y} {
  set best 0
  set best_distance ""
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
set core_flops {}
set x 0
set y 0
foreach tap $tap_order {
  set flops {}
  foreach driver_name $tap {
    if {![dict exists $cluster_flops $driver_name]} continue
    foreach iterm [dict get $cluster_flops $driver_name] {
      lappend flops [pin_entry $iterm]
    }
  }
  while {[llength $flops]} {
    set index [nearest $flops $x $y]
    lassign [lindex $flops $index] x y iterm
    lappend core_flops [$iterm getInst]
    set flops [lreplace $flops $index $index]
  }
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

# Repair slew and wire length with the scan controls free
# The clones of each clock gate share its enable and test-enable nets, which now reach across the core.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Ask 20 ps more hold at the SRAM pins
# With routed wires run r07 missed hold by 10.8 ps at the SRAM write data, where the repair on placement estimates
# had left 5 ps, so these endpoints get their delay cells now, ahead of routing.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins [$inst getName]/clk]
  }
}
set_clock_uncertainty -hold 25 $sram_clock_pins
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_clock_uncertainty -hold 5 $sram_clock_pins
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
