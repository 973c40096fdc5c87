# Repair on the routed database
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
set clock_tree_built 1
source flow/open.tcl

# Read a stage parameter from the environment, or take its default
proc parameter {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print a step with the minutes since the stage began
set stage_start [clock seconds]
proc progress {text} {
  puts [format "repair: %s (%.1f min)" $text [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

# Open the routed database with its constraints
set start_db [parameter REPAIR_START $out_dir/5_route.odb]
set result_name [parameter REPAIR_RESULT 5_2_repair]
file mkdir $out_dir/reports
read_db $start_db
foreach sdc [parameter REPAIR_SDC constraints/func.sdc] {
  read_constraints $sdc
}
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
progress "opened $start_db"

# Rename each net that has an instance's name
# insert_buffer numbers buffers and nets from separate counts, and the tree stage gives its repeaters and their
# nets one prefix, so a repeater and a net can share a name. A Verilog netlist keeps both in one namespace.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
    append new_name _
  }
  $net rename $new_name
  puts "repair: net $name renamed $new_name, since an instance has its name"
}

# Tighten the repair's own targets when asked
# Both are in ps. They apply in this session only, to leave room for the wires that the router adds.
set hold_uncertainty [parameter REPAIR_HOLD_UNCERTAINTY ""]
if {$hold_uncertainty ne ""} {
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}
set max_transition [parameter REPAIR_MAX_TRANSITION ""]
if {$max_transition ne ""} {
  set_max_transition -data_path $max_transition [all_clocks]
}

# Annotate both corners with the extracted wires
# The platform has one set of extraction rules, so both corners read the same SPEF.
set start_spef [parameter REPAIR_SPEF [file rootname $start_db].spef]
foreach corner $analysis_corners {
  read_spef -corner $corner $start_spef
}

# Report setup, hold and slew at each corner
proc report_corners {label} {
  foreach corner $::analysis_corners {
    set slew_report $::out_dir/reports/${::result_name}_${label}_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner > $slew_report
    set channel [open $slew_report]
    set lines [split [read $channel] \n]
    close $channel
    set over 0
    set worst 0.0
    foreach line $lines {
      if {[regexp {^\S+\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> slew]} {
        incr over
        set worst [expr {max($worst, $slew)}]
      }
    }
    puts [format "repair: %s at %s: setup %.1f ps (TNS %.2f ns), hold %.1f ps, %d pins over the slew limit (worst %.1f ps)" \
      $label $corner [worst_slack -max -corner $corner] [expr {[total_negative_slack -max -corner $corner] / 1000.0}] \
      [worst_slack -min -corner $corner] $over $worst]
  }
}
report_corners before
progress "read $start_spef"

# List each signal net's pins with their cells' master, place and orientation
# A net whose list changes in the repair is routed again.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$iterm getName /] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
set pins_before [net_pins]

# Note every cell's master and place, and the fill apart
set start_cells {}
set fill_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  } else {
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
  }
}
progress "[dict size $start_cells] cells and [llength $fill_cells] fill cells noted"

# Free the rows
remove_fillers

# Keep the clock nets out of the repair
# The timer applies the data transition limit to some clock-tree pins (the split buffers' inputs), and
# repair_design would buffer those nets. The tree's cells stay free, since a clock gate that cannot be
# touched also stops buffering of its enable net (RSZ-3006).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend clock_nets $net
    $net setDoNotTouch 1
  }
}

set repairs [parameter REPAIR_STEPS {slew setup hold route}]

# Keep every cell of the start in an ECO, which may only add and resize cells
set keep_args {}
if {[parameter REPAIR_KEEP_CELLS 0]} {
  set keep_args {-skip_buffer_removal -skip_pin_swap}
}

# Repair slew, capacitance and fanout on the extracted wires
if {"slew" in $repairs} {
  repair_design -slew_margin [parameter REPAIR_SLEW_MARGIN 0]
  progress "slew repaired"
}

# Repair setup in functional mode
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin [parameter REPAIR_SETUP_MARGIN 0] -repair_tns [parameter REPAIR_TNS 100] \
    {*}$keep_args
  progress "setup repaired"
}

# Repair hold at both corners with the scan controls free, as after the tree
if {"hold" in $repairs} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin [parameter REPAIR_HOLD_MARGIN 5] \
    -max_buffer_percent [parameter REPAIR_HOLD_BUFFER_PERCENT 10]
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  progress "hold repaired"
}

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells alone
# Every other cell is locked, so that the routed wires keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
progress "[llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
detailed_placement -max_displacement [parameter REPAIR_MAX_DISPLACEMENT {200 40}]
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Count what the repair changed
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
puts "repair: $added cells added, $resized resized, $moved moved, [expr {[dict size $start_cells] - $kept}] removed"

# Take the wires off every net whose pins changed or moved, so that the router connects it again
set pins_after [net_pins]
set rerouted {}
dict for {net_name pins} $pins_after {
  if {[dict exists $pins_before $net_name] && [dict get $pins_before $net_name] eq $pins} continue
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net_name
}

# Route again each net that the start's router left with a violation
# Its wires are otherwise held as they are, and the violation with them.
set start_drc [parameter REPAIR_START_DRC [file join [file dirname $start_db] reports route_drc.rpt]]
if {[file exists $start_drc]} {
  set channel [open $start_drc]
  set violation_nets {}
  foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend violation_nets $net_name
  }
  close $channel
  foreach net_name [lsort -unique $violation_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net_name in $rerouted} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net_name
    puts "repair: $net_name routed again for a violation in $start_drc"
  }
}
progress "[llength $rerouted] nets to route again"

# Route the changed nets globally, with the layers and adjustments of the global-routing stage
# The global router leaves every net that keeps its detailed wires as it is. Its incremental mode would
# keep the changed nets' old guides in the database, which the detailed router reads, and those miss the
# new and moved pins (DRT-0218).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}
set global_args [list -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $out_dir/reports/${result_name}_congestion.rpt]
global_route {*}$global_args
save_checkpoint ${result_name}_placed

# Stop here when detailed routing is left out
# The stage then fails, so that make takes nothing after it for a routed checkpoint.
if {"route" ni $repairs} {
  progress "stopped before detailed routing, as asked, and wrote no routed checkpoint"
  exit 1
}

# Hold the wires of every other net as fixed special wires while the router connects the changed nets
# Routing on top of the old wires, the router built pin access afresh and stopped on pins of untouched nets
# that then had no access point (DRT-1231), one pin at each try. Special wires are fixed shapes that it
# neither rips up nor connects. Their global-routing guides go, since the router checks a special net's
# guides against its pins too (DRT-0218). Each net gets its own wire back after routing.
proc hold_net {net} {
  set wire [$net getWire]
  $wire detach
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net clearGuides
  $net setSpecial
  set ::held_wires([$net getName]) $wire
}

proc release_net {net} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  set wire $::held_wires([$net getName])
  unset ::held_wires([$net getName])
  return $wire
}

set rerouted_names [dict create]
foreach net_name $rerouted {
  dict set rerouted_names $net_name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted_names [$net getName]]} continue
  hold_net $net
}
progress "[array size held_wires] nets held as fixed wires"

# Route the changed nets in detail
# A pin that still has no access point gets its net routed again in the next try.
set route_args [list -output_drc $out_dir/reports/${result_name}_drc.rpt -verbose 1]
set attempts [parameter REPAIR_ROUTE_ATTEMPTS 6]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt >= $attempts} {
    utl::error FLW 60 "detailed routing stopped in try $attempt: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 61 "detailed routing stopped at $pin, whose instance is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[info exists held_wires([$net getName])]} {
      odb::dbWire_destroy [release_net $net]
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    progress "try $attempt stopped at $pin, which has no access point, so [$net getName] is routed again"
  }
  global_route {*}$global_args
}
progress "routed in $attempt tries"

# Give the held nets their wires back
foreach net_name [array names held_wires] {
  set net [$block findNet $net_name]
  [release_net $net] attach $net
}

# Count the router's violations
set violations 0
if {[file exists $out_dir/reports/${result_name}_drc.rpt]} {
  set channel [open $out_dir/reports/${result_name}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
check_antennas -report_file $out_dir/reports/${result_name}_antenna.rpt

# Put the fill back wherever no new or resized cell took its place
# The router works on rows without fill, since with new fill placed first its first pass counted over two
# million violations. The old wires were routed around this fill, and the new ones keep to M2 and above.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set locked_names [dict create]
foreach entry $locked {
  dict set locked_names [[lindex $entry 0] getName] 1
}
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $locked_names [$inst getName]]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set library_db [ord::get_db]
set restored 0
foreach entry $fill_cells {
  lassign $entry name master_name x y orient status
  set master [$library_db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
global_connect
check_placement -verbose
progress "$restored of [llength $fill_cells] fill cells put back"
puts "repair: [llength [lsort -unique $rerouted]] nets routed again, $violations router violations"

# Fill the rows that the repair left open
# Plain fillers only, since decaps added in new places after routing can break spacing to the wires.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ${result_name}_fill_ $fillers
global_connect
check_placement -verbose

# Save
save_checkpoint $result_name
write_def $out_dir/$result_name.def
write_verilog $out_dir/$result_name.v
progress "saved $out_dir/$result_name.odb"

# Extract the repaired wires and report again
# Extraction drops the router's patches from the wires in memory, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$result_name.spef
file delete $top_name.totCap
foreach corner $analysis_corners {
  read_spef -corner $corner $out_dir/$result_name.spef
}
report_corners after
progress "done"
