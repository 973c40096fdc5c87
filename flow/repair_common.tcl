# Procedures shared by the two halves of the repair on the routed database
# Both flow/repair_routed.tcl (repair and legalize) and flow/repair_route.tcl (route and fill) source this file.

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
# Set the layers and the global router's arguments, with the global-routing stage's adjustments for an estimate of
# every net, or for routing again among kept wires the adjustment of REPAIR_GRT_ADJUSTMENT (0 by default)
# The global router counts the tracks that kept detailed wires take. The stage's adjustments, which reserve room
# for wires not yet laid, then come on top of the real use, and the nets routed again were detoured: on r12e's first
# try, 782 nets took 56,272 um of global route with them and 34,400 um without, with no overflow either way, and
# one 91 um net took 300 um of guides and 132 vias, which put 333 ps of slew on its load.
proc repair_global_setup {{purpose estimate}} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  if {$purpose eq "estimate"} {
    set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25
    foreach layer {M2 M4 M6} {
      set_global_routing_layer_adjustment $layer 0.15
    }
  } elseif {$purpose eq "reroute"} {
    set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer \
      [parameter REPAIR_GRT_ADJUSTMENT 0]
  } else {
    utl::error FLW 67 "repair_global_setup: purpose $purpose is neither estimate nor reroute"
  }
  set ::global_args [list -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::out_dir/reports/${::result_name}_congestion.rpt]
}

# Give the clock trunk's non-default rule the minimum width on every layer, and list the nets that carry it
# The tree stage's rule of r12 doubled the width on M4 to M7. No layer's width table holds twice its minimum, the
# router doesn't check the table for a rule's wires, and sign-off's deck marks such pieces on M4 (M4.W.3, 16
# markers on r12 and r12c). The rule keeps its double spacing.
proc narrow_trunk_rules {{layers {}}} {
  set nets {}
  foreach rule [$::block getNonDefaultRules] {
    set changed 0
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      if {[llength $layers] > 0 && [$layer getName] ni $layers} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      if {[$layer_rule getWidth] != [$layer getWidth]} {
        puts "repair: rule [$rule getName] on [$layer getName]: width [$layer_rule getWidth] to [$layer getWidth] dbu"
        $layer_rule setWidth [$layer getWidth]
        set changed 1
      }
    }
    if {!$changed} continue
    foreach net [$::block getNets] {
      if {[$net getNonDefaultRule] eq $rule} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# List the pins over the slew limit at each analysis corner, as {pin slew} pairs, worst slew kept per pin
proc slew_violators {} {
  set worst [dict create]
  foreach corner $::analysis_corners {
    set report $::out_dir/reports/${::result_name}_slew_scan.rpt
    report_check_types -max_slew -violators -scenes $corner > $report
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin slew]} {
        if {![dict exists $worst $pin] || [dict get $worst $pin] < $slew} {
          dict set worst $pin $slew
        }
      } elseif {[regexp {VIOLATED} $line]} {
        utl::error FLW 68 "$report: unparsed line '$line'"
      }
    }
    close $channel
  }
  return $worst
}

# List the stronger masters of a cell's own function and threshold flavour, weakest first
# Masters share a function when their names differ only in the drive (x2, x4f, x6f) and their pins match. The
# flow's dont-use list holds.
proc stronger_masters {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
    return {}
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if {![regexp "^${base}x\[0-9p\]+f?${flavour}\$" $other_name]} continue
      if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} continue
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {$barred || [llength [get_lib_cells -quiet */$other_name]] == 0} continue
      lappend found [list $other_name [$other getWidth]]
    }
  }
  set ladder {}
  set own_width [$master getWidth]
  foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
    lassign $entry other_name width
    if {$width > $own_width} {
      lappend ladder $other_name
    }
  }
  return $ladder
}

# Size up the driver of each net with a pin over the session's slew limit, without buffering
# The nets keep their extracted wires, whose loads don't change, so the timer reads the new drive on exact wires.
# The caller sets the limit to its target, below the constraints' limit to leave room for the new routing of each
# resized cell's nets. Each round moves every such driver one or more steps up its ladder, by how far its worst pin
# is over the target. Clock nets and cells that may not be touched are left to the other steps. Returns a dict of
# the resized cells with their masters before.
# With only_nets, a dict of net names, only the drivers of those nets are sized, and before_round, a command, runs
# before each round (a cell's replacement drops the estimated wires of its nets).
proc resize_slew_drivers {target max_rounds {only_nets {}} {before_round {}}} {
  set resized [dict create]
  set stuck [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {[llength $before_round] > 0} {
      {*}$before_round
    }
    set drivers [dict create]
    set over 0
    foreach {pin slew} [slew_violators] {
      incr over
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      if {[dict size $only_nets] > 0 && ![dict exists $only_nets [$db_net getName]]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set name [$inst getName]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
          dict set drivers $name $slew
        }
      }
    }
    set count 0
    dict for {name slew} $drivers {
      if {[dict exists $stuck $name]} continue
      set inst [[ord::get_db_block] findInst $name]
      set ladder [stronger_masters [$inst getMaster]]
      if {[llength $ladder] == 0} {
        dict set stuck $name 1
        continue
      }
      set steps [expr {$slew > 1.6 * $target ? 3 : ($slew > 1.2 * $target ? 2 : 1)}]
      set next [lindex $ladder [expr {min($steps, [llength $ladder]) - 1}]]
      if {![dict exists $resized $name]} {
        dict set resized $name [[$inst getMaster] getName]
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      incr count
    }
    progress "resize round $round: $over pins over $target ps, $count drivers sized up, [dict size $stuck] at their largest"
    if {$count == 0} break
  }
  return $resized
}
