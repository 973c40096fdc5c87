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
# Set the layers and adjustments of the global-routing stage, and the global router's arguments
proc repair_global_setup {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25
  foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.15
  }
  set ::global_args [list -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::out_dir/reports/${::result_name}_congestion.rpt]
}

# Give the clock trunk's non-default rule the minimum width on every layer, and list the nets that carry it
# The tree stage's rule of r12 doubled the width on M4 to M7. No layer's width table holds twice its minimum, the
# router doesn't check the table for a rule's wires, and sign-off's deck marks such pieces on M4 (M4.W.3, 16
# markers on r12 and r12c). The rule keeps its double spacing.
proc narrow_trunk_rules {} {
  set nets {}
  foreach rule [$::block getNonDefaultRules] {
    set changed 0
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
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
