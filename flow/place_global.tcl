# Global placement
source flow/open.tcl
open_checkpoint 2_5_scan

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Give each tied pin its own tie cell
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell pin
  repair_tie_fanout [get_lib_pins */$cell/$pin]
}

# Place the cells
global_placement -density $place_density -timing_driven -pad_left $global_padding -pad_right $global_padding

# Follow a net back through buffers, inverters and clock gates to the port or cell pin that drives it
proc source_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list port $bterm]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver]
    }
  }
}

# Sort the scan flops by clock, noting each synchronizer's first stage
set asynchronous_ports {rst_n ring_rst_n}
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock_port
  if {$kind ne "port" || [$clock_port getName] ni [dict keys $flops]} {
    utl::error FLW 22 "[$inst getName] is clocked from neither clock port"
  }
  set clock [$clock_port getName]
  dict lappend flops $clock $inst
  set domain([$inst getName]) $clock
}
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    lassign [source_of [[$inst findITerm D] getNet]] kind driver
    set first_stage 0
    if {$kind eq "port"} {
      set first_stage [expr {[$driver getName] in $asynchronous_ports}]
    } elseif {$kind eq "pin" && [info exists domain([[$driver getInst] getName])]} {
      set first_stage [expr {$domain([[$driver getInst] getName]) ne $clock}]
    }
    set synchronizer_input([$inst getName]) $first_stage
  }
}

# Order flops along a serpentine through horizontal bands of the core
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Stitch one chain from its scan input to its scan output, with a buffer at the output pin
# The chain must not end on a synchronizer's first stage, whose output would then reach a port in functional mode,
# so such a flop is moved one place up.
proc stitch {index insts} {
  set last [expr {[llength $insts] - 1}]
  while {$::synchronizer_input([[lindex $insts $last] getName]) && $last > 0} {
    set insts [lreplace $insts [expr {$last - 1}] $last [lindex $insts $last] [lindex $insts [expr {$last - 1}]]]
    incr last -1
  }
  set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output_net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[llength [lsearch -all -not [lmap pin [$tie getITerms] { $pin getNet }] NULL]] <= 2} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  set pin [[lindex [[$::block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$::block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength $insts] flops"
}

# Split the core flops into eight chains of equal length and give the ring flops their own
set core_flops [serpentine [dict get $flops clk]]
set core_chains [expr {$scan_chains - 1}]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  stitch $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch $scan_ring_chain [serpentine [dict get $flops ring_clk]]
global_connect

# Stop on a supply pin left off its net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 21 "[llength $unconnected] supply pins are not on their net: [lrange $unconnected 0 9]"
}

# Legalize, so that the checks that follow see cells on rows and clear of the keep-out
set_placement_padding -global -right $detail_padding
detailed_placement
check_placement

save_checkpoint 3_place_global
