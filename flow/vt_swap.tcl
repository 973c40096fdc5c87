# Threshold swap on the routed and extracted database: setup repair that moves no wire
# A cell and its SLVT twin share their layout, pins and footprint, so swapping one for the other changes neither
# placement nor routing, and the extracted wires stay exact. This stage times the routed design on its extraction at
# SS and FF, swaps the LVT cells of every path that misses setup (plus a margin) for their SLVT twins, worst paths
# first, and takes back any swap that leaves a hold miss at either corner. The SLVT share stays far below the
# specification's 25% of cells, and sign-off's own cell and power checks count the result.
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
set clock_tree_built 1
source flow/open.tcl
source flow/repair_common.tcl

set start_name [parameter VT_START 5_2_repair]
set result_name [parameter VT_RESULT 5_3_vt]
set start_db [parameter VT_START_DB $out_dir/$start_name.odb]
set start_spef [parameter VT_SPEF [file rootname $start_db].spef]
set setup_margin [parameter VT_SETUP_MARGIN 3]
set hold_floor [parameter VT_HOLD_FLOOR 0]
set max_rounds [parameter VT_ROUNDS 60]
set path_count [parameter VT_PATHS 200]
file mkdir $out_dir/reports

read_db $start_db
foreach sdc [parameter VT_SDC constraints/func.sdc] {
  read_constraints $sdc
}
source flow/rc.tcl
foreach corner $analysis_corners {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]
progress "opened $start_db with $start_spef"

report_corners before

# Find a cell's SLVT twin, or nothing
# Cells whose drive the flow doesn't use (delay cells, the xp drives) keep their flavour, so hold buffers never speed
# up. Scan flops swap too: the flow bars them only from synthesis and the resizer, which must not add them.
set library_db [ord::get_db]
proc twin_of {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::dont_use_cells {
    if {$pattern in {SDF* ICG*}} continue
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[$::library_db findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# List the LVT cells that drive a point on a path, the launch register included
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_driver]} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [get_full_name $inst]
    # The timer escapes bus brackets in names, which the database doesn't, so the instance is taken across directly
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
    set twin [twin_of [[$db_inst getMaster] getName]]
    if {$twin eq ""} continue
    lappend cells [list $name $twin]
  }
  return $cells
}

# Swap an instance to a master by name, and return its old master
proc swap {name master_name} {
  set inst [get_cells $name]
  set old [get_property [get_lib_cells -of_objects $inst] name]
  replace_cell $inst [lindex [get_lib_cells */$master_name] 0]
  return $old
}

# Swap the paths that miss setup at SS in the functional mode, worst first, until none misses or none has a cell
# left to swap
set swapped [dict create]
set refused [dict create]
proc swap_setup {} {
  for {set round 1} {$round <= $::max_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -corner $::slow_corner -group_path_count $::path_count \
      -endpoint_path_count 1 -slack_max $::setup_margin -sort_by_slack]
    if {[llength $path_ends] == 0} break
    set count 0
    foreach path_end $path_ends {
      foreach entry [path_cells $path_end] {
        lassign $entry name twin
        if {[dict exists $::swapped $name] || [dict exists $::refused $name]} continue
        dict set ::swapped $name [swap $name $twin]
        incr count
      }
    }
    progress [format "setup round %d: %d paths under %s ps, %d cells swapped, worst setup %.1f ps" $round \
      [llength $path_ends] $::setup_margin $count [worst_slack -max -corner $::slow_corner]]
    if {$count == 0} break
  }
}

# Take back the swaps on paths that now miss hold at either corner, and keep those cells in their flavour
# Hold is judged with the scan controls free, as the hold repair does, so that shift paths count too.
proc take_back_hold {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set total 0
  for {set round 1} {$round <= $::max_rounds} {incr round} {
    set reverted 0
    set misses 0
    foreach corner $::analysis_corners {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $::path_count \
          -endpoint_path_count 1 -slack_max $::hold_floor -sort_by_slack] {
        incr misses
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {![$pin is_driver]} continue
          set inst [$pin instance]
          if {$inst eq "NULL" || $inst eq ""} continue
          set name [get_full_name $inst]
          if {![dict exists $::swapped $name]} continue
          swap $name [dict get $::swapped $name]
          dict unset ::swapped $name
          dict set ::refused $name 1
          incr reverted
        }
      }
    }
    progress "hold round $round: $misses paths under $::hold_floor ps, $reverted swaps taken back"
    incr total $reverted
    if {$reverted == 0} break
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  return $total
}

# Alternate the two until no swap is taken back
for {set pass 1} {$pass <= 4} {incr pass} {
  swap_setup
  if {[take_back_hold] == 0} break
}

# Launch earlier where no data cell is left to swap (VT_LAUNCH_CLOCK = 1)
# For each endpoint still under the margin, the clock cells that drive the launch register alone or a small local
# branch of it (output fanout up to VT_LAUNCH_FANOUT, walking up from the register until a wider branch point) swap
# to SLVT, which moves that branch's clock edge earlier. The capture side is left as it is. The swap is kept only if
# the worst setup slack at SS improves and no hold path at SS or FF falls under the floor (scan controls free), since
# the branch's own capture paths lose what its launch paths gain.
proc launch_branch_cells {start_name} {
  set cells {}
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $start_name]]]
  if {$inst eq "NULL" || $inst eq ""} {
    return {}
  }
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq ""} {
    return {}
  }
  set net [$clock_iterm getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::launch_fanout} break
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {![regexp {^(BUF|ICG|HB|INV)} $master_name]} break
    set twin [twin_of $master_name]
    if {$twin ne "" && ![$cell isDoNotTouch]} {
      lappend cells [list [$cell getName] $twin]
    }
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $cells
}
proc worst_hold {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set worst [expr {min([worst_slack -min -corner $::slow_corner], [worst_slack -min -corner $::fast_corner])}]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  return $worst
}
set launch_fanout [parameter VT_LAUNCH_FANOUT 8]
set launch_swapped [dict create]
if {[parameter VT_LAUNCH_CLOCK 0]} {
  set hold_start [worst_hold]
  # Path ends go stale once a cell is swapped, so the start points are read out first
  set start_names {}
  foreach path_end [find_timing_paths -path_delay max -corner $slow_corner -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
    set start_name [get_full_name [get_property $path_end startpoint]]
    # A port starts no clock branch
    if {[string first / $start_name] < 0} continue
    lappend start_names $start_name
  }
  foreach start_name [lsort -unique $start_names] {
    set before_setup [worst_slack -max -corner $slow_corner]
    set trial [dict create]
    foreach entry [launch_branch_cells $start_name] {
      lassign $entry name twin
      if {[dict exists $launch_swapped $name]} continue
      dict set trial $name [swap $name $twin]
    }
    if {[dict size $trial] == 0} continue
    set after_setup [worst_slack -max -corner $slow_corner]
    set after_hold [worst_hold]
    if {$after_setup > $before_setup && $after_hold >= min($hold_floor, $hold_start)} {
      dict for {name old} $trial {
        dict set launch_swapped $name $old
        dict set swapped $name $old
      }
      progress [format "launch branch of %s: %d clock cells swapped, setup %.1f to %.1f ps, hold %.1f ps" \
        $start_name [dict size $trial] $before_setup $after_setup $after_hold]
    } else {
      dict for {name old} $trial {
        swap $name $old
      }
      progress [format "launch branch of %s taken back: setup %.1f to %.1f ps, hold %.1f ps" \
        $start_name $before_setup $after_setup $after_hold]
    }
  }
}

report_corners after
puts "vt_swap: [dict size $launch_swapped] clock cells of launch branches swapped"
puts "vt_swap: [dict size $swapped] cells swapped to SLVT, [dict size $refused] kept for hold"
set channel [open $out_dir/reports/${result_name}_swapped.txt w]
dict for {name old} $swapped {
  puts $channel "$name $old"
}
close $channel

# Save, with the same wires
save_checkpoint $result_name
write_def $out_dir/$result_name.def
write_verilog $out_dir/$result_name.v
file copy -force $start_spef $out_dir/$result_name.spef
progress "saved $out_dir/$result_name.odb"
