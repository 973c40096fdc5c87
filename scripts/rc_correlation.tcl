# Setup correlation dump

# Read the inputs
set database $::env(ODB)
set out_dir $::env(OUT)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "view"}]
set rc_files [expr {[info exists ::env(RC)] ? $::env(RC) : "flow/rc.tcl"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
set global_routing [expr {[info exists ::env(GRT)] && $::env(GRT)}]
file mkdir $out_dir
set ::env(FLOW_OUT) $out_dir

set start [clock seconds]
proc progress {message} {
  puts [format "rc_correlation: %s (%.1f min)" $message [expr {([clock seconds] - $::start) / 60.0}]]
}

# Open the design at the slow corner with propagated clocks
# The constraints are read before the wires, as in the flow's stages, so both views take the port budgets'
# reference register from the same clock tree without wires.
source flow/settings.tcl
set clock_tree_built 1
source flow/open.tcl
read_db $database
read_constraints constraints/func.sdc
progress "opened $database"

# Convert a time from the timer to ps
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Annotate the wires, one set of layer values at a time
proc annotate {rc_file first} {
  source $rc_file
  if {$::global_routing && $first} {
    estimate_parasitics -global_routing -spef_file $::out_dir/$::view.spef
  } elseif {$::global_routing} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(SPEF)
  }
  progress "annotated with $rc_file"
  report_worst_slack -max
  report_tns
  puts "failing endpoints max [sta::endpoint_violation_count max]"
}

# Find the endpoints to report
# The worst endpoints of this view come first, then those named in ENDPOINTS that are not among them.
proc endpoint_names {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {4 * $::count}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    if {$name ni $names} {
      lappend names $name
    }
    if {[llength $names] == $::count} break
  }
  if {[info exists ::env(ENDPOINTS)]} {
    set channel [open $::env(ENDPOINTS)]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ni $names} {
        lappend names $name
      }
    }
    close $channel
  }
  return $names
}

# Find the pin or port of an endpoint name
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  return $pins
}

# Write each path's timing and its points
# A point is a wire step when the point before it drives the same net, and a cell step otherwise.
proc dump_paths {label names} {
  set paths [open $::out_dir/${label}_paths.tsv w]
  set points [open $::out_dir/${label}_points.tsv w]
  puts $paths "endpoint\tstartpoint\tslack\tarrival\trequired\tlaunch_clock\tcapture_clock\twire\tcell"
  puts $points "endpoint\tindex\tpin\tnet\tarrival\tincrement\tkind"
  set data_nets {}
  set clock_nets {}
  foreach name $names {
    # Time the worst path to the endpoint
    set path_end [lindex [find_timing_paths -to [endpoint_object $name] -path_delay max] 0]
    if {$path_end eq ""} {
      puts $paths "$name\t\t\t\t\t\t\t\t"
      continue
    }
    set wire 0.0
    set cell 0.0
    set index 0
    set previous_net ""
    set previous_arrival ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set net [get_nets -quiet -of_objects $pin]
      set net_name [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
      set kind start
      set increment 0.0
      if {$previous_arrival ne ""} {
        set increment [expr {$arrival - $previous_arrival}]
        if {$net_name ne "" && $net_name eq $previous_net && [$pin is_load]} {
          set kind wire
          set wire [expr {$wire + $increment}]
          dict set data_nets $net_name 1
        } else {
          set kind cell
          set cell [expr {$cell + $increment}]
        }
      } else {
        set startpoint [get_full_name $pin]
        set launch_clock $arrival
      }
      puts $points [format "%s\t%d\t%s\t%s\t%.2f\t%.2f\t%s" $name $index [get_full_name $pin] $net_name \
        $arrival $increment $kind]
      set previous_net $net_name
      set previous_arrival $arrival
      incr index
    }
    # Take the capture clock and its nets
    set capture_clock ""
    set clock_path [$path_end target_clk_path]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
      set capture_clock [ps [expr {[$clock_path arrival] - [[$path_end target_clk_edge] time]}]]
      foreach pin [$clock_path pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
          dict set clock_nets [get_full_name $net] 1
        }
      }
    }
    puts $paths [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%.2f\t%.2f" $name \
      $startpoint [ps [$path_end slack]] \
      [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] $launch_clock $capture_clock \
      $wire $cell]
  }
  close $paths
  close $points
  return [list [dict keys $data_nets] [dict keys $clock_nets]]
}

# Write the late clock arrival at every register clock pin
proc dump_clock_pins {label} {
  set channel [open $::out_dir/${label}_clock_pins.tsv w]
  puts $channel "pin\tarrival"
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    puts $channel "[get_full_name $pin]\t[ps [$path arrival]]"
  }
  close $channel
}

# Dump every set of layer values
# The first set gives the full dump, with the endpoint list, the nets' wires and the clock pins. Each further set
# writes only the paths, which is enough to compare trial values without reopening the design.
set first 1
foreach rc_file $rc_files {
  annotate $rc_file $first
  set label $view
  if {!$first} {
    set label ${view}_[file rootname [file tail $rc_file]]
  }
  if {$first} {
    set names [endpoint_names]
    set channel [open $out_dir/${view}_endpoints.txt w]
    puts $channel [join [lrange $names 0 [expr {$count - 1}]] \n]
    close $channel
    progress "found [llength $names] endpoints"
  }
  lassign [dump_paths $label $names] data_nets clock_nets
  progress "wrote $label paths, [llength $data_nets] data nets, [llength $clock_nets] clock nets"
  if {$first} {
    set channel [open $out_dir/${view}_nets.txt w]
    foreach net $data_nets {
      puts $channel "$net\tdata"
    }
    foreach net $clock_nets {
      puts $channel "$net\tclock"
    }
    close $channel
    set route_kind [expr {$global_routing ? "-global_route" : "-detailed_route"}]
    report_wire_length -net [concat $data_nets $clock_nets] $route_kind -verbose -file $out_dir/${view}_wires.csv
    progress "wrote wire lengths of the nets"
    dump_clock_pins $view
    progress "wrote clock pin arrivals"
  }
  set first 0
}
progress done
