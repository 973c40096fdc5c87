# Repair on the routed database, first half: repair slew, setup and hold on the extracted wires, legalize, and
# take the wires off the changed nets. flow/repair_route.tcl routes them again and fills the rows.
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
set clock_tree_built 1
source flow/open.tcl

source flow/repair_common.tcl

# Open the routed database with its constraints
set start_db [parameter REPAIR_START $out_dir/5_route.odb]
set result_name [parameter REPAIR_RESULT 5_2_repair]
file mkdir $out_dir/reports
read_db $start_db
foreach sdc [parameter REPAIR_SDC constraints/func.sdc] {
  read_constraints $sdc
}
source flow/rc.tcl
# REPAIR_WIRE_RC ({r c}: kohm and fF per um) sets the signal wire that the repair's buffering lays out new nets on.
# The new nets of B0's fourth round (build/eco_q5) routed through the centre band's leftover tracks: the 60 that
# ended over 100 ps carried a median 0.042 kohm and 0.29 fF per um of half-perimeter after extraction, against the
# placement estimate's 0.037 and 0.236, so buffers were spaced and sized for too short a wire.
set wire_rc [parameter REPAIR_WIRE_RC ""]
if {$wire_rc ne ""} {
  set_wire_rc -signal -resistance [lindex $wire_rc 0] -capacitance [lindex $wire_rc 1]
}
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
# The resizer's slew repair reads the design's limit, not a clock's data-path limit, so both are set.
set max_transition [parameter REPAIR_MAX_TRANSITION ""]
if {$max_transition ne ""} {
  set_max_transition -data_path $max_transition [all_clocks]
  set_max_transition $max_transition [current_design]
}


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

# Annotate both corners with the wires
# This comes after the fill is taken out, since the resizer refused the global-route estimate once the fill cells
# had gone after it (EST-0104).
# With REPAIR_PARASITICS = spef, both corners read the extraction of the start (the platform has one set of
# extraction rules). Nets that the repair creates or changes then carry no wire (EST-0027), since the placement
# estimate can't be loaded beside the SPEF (EST-0104), and the repair reads them too fast. With global_route, every
# signal net's detailed wire is set aside, all nets are routed globally with the global-route stage's layers and
# adjustments, and the repair works on the calibrated global-route estimate of flow/rc.tcl, which routes each net that
# it changes again. The wires go back on the nets that keep their pins.
set parasitics_source [parameter REPAIR_PARASITICS spef]
set detached_wires [dict create]
if {$parasitics_source eq "spef"} {
  set start_spef [parameter REPAIR_SPEF [file rootname $start_db].spef]
  foreach corner $analysis_corners {
    read_spef -corner $corner $start_spef
  }
  progress "read $start_spef"
} elseif {$parasitics_source eq "global_route"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    dict set detached_wires [$net getName] $wire
  }
  progress "[dict size $detached_wires] detailed wires set aside"
  repair_global_setup
  global_route {*}$global_args
  estimate_parasitics -global_routing
  progress "routed globally"
} else {
  utl::error FLW 65 "REPAIR_PARASITICS is $parasitics_source, not spef or global_route"
}

report_corners before

# Edit named buffers of an earlier repair round before the repair, when asked
# REPAIR_BUFFER_EDITS lists {remove name}, {move name x y ?master?} and {insert name net x y master ?load ...?} (x and
# y in um, the master optional where shown), applied in order. An insert puts a new buffer, named name, on net at x y,
# driving the listed load pins, or every load of the net when none is listed; net may be given as a pin of it
# (driver/Y), since a removed buffer leaves one of its two nets' names. A buffer whose master the edit names
# keeps it through the repair's steps: on B0's eighth round the changed-net sizing took a moved BUFx12f to a BUFx24
# that no gap near its place held, and the legalizer put it 26.7 um away. Only buffers that an earlier round of this ECO added may be removed: the frozen check counts A0's cells
# that go (cells_removed). A moved buffer is legalized with the repair's other free cells, and each net whose pins
# change gets the changed nets' wire estimate. On B0's fifth round (build/eco_q6) the slew step of rounds 4 and 5
# had split the 52 to 64 um wire from wire38467 to place29820 with a BUFx24 9 um from its driver and 9 um off the
# line and a BUFx12f 46 um short of the loads, and the path from reentry_valid to u_issue's credits lost 30 ps
# (-25.1 ps at SS); one buffer at the wire's middle meets the slew limit at about a buffer's delay.
# Put a cell at x y (um) on a site of the row that starts at y, in that row's orientation
proc place_on_row {inst x y} {
  set x_dbu [expr {round($x * $::dbu)}]
  set y_dbu [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y != $y_dbu} continue
    set site_width [[$row getSite] getWidth]
    set x_dbu [expr {$row_x + round(double($x_dbu - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    return
  }
  utl::error FLW 82 "REPAIR_BUFFER_EDITS: no row starts at y $y um for [$inst getName]"
}
set edited_cells {}
foreach edit [parameter REPAIR_BUFFER_EDITS ""] {
  set action [lindex $edit 0]
  set name [lindex $edit 1]
  if {$action eq "insert"} {
    if {[llength $edit] < 6} {
      utl::error FLW 81 "REPAIR_BUFFER_EDITS: unreadable entry '$edit'"
    }
    lassign $edit action name net_name x y master
    set loads [lrange $edit 6 end]
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      utl::error FLW 83 "REPAIR_BUFFER_EDITS: a cell $name or a net ${name}_net exists already"
    }
    if {[string first / $net_name] >= 0} {
      set pin [get_pins -quiet $net_name]
      if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
        utl::error FLW 84 "REPAIR_BUFFER_EDITS: no net on pin $net_name for $name"
      }
      set net_name [get_full_name [get_nets -of_objects $pin]]
    }
    if {[get_nets -quiet $net_name] eq ""} {
      utl::error FLW 84 "REPAIR_BUFFER_EDITS: no net $net_name for $name"
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq "" || ![string match BUF* $master]} {
      utl::error FLW 80 "REPAIR_BUFFER_EDITS: no buffer master $master for $name"
    }
    set load_args {}
    if {[llength $loads] > 0} {
      set load_pins {}
      foreach load $loads {
        set pin [get_pins -quiet $load]
        if {$pin eq "" || [get_full_name [get_nets -of_objects $pin]] ne $net_name} {
          utl::error FLW 85 "REPAIR_BUFFER_EDITS: $load is not a load of $net_name"
        }
        lappend load_pins $pin
      }
      set load_args [list -load_pins $load_pins]
    }
    # insert_buffer appends a number to the names that it is given, so the cell and its net are named again
    set new_cell [insert_buffer -buffer_cell $lib_cell -net [get_nets $net_name] {*}$load_args \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    if {$new_cell eq ""} {
      utl::error FLW 86 "REPAIR_BUFFER_EDITS: insert_buffer made no cell $name"
    }
    set inst [sta::sta_to_db_inst $new_cell]
    $inst rename $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        [$iterm getNet] rename ${name}_net
      }
    }
    place_on_row $inst $x $y
    $inst setDoNotTouch 1
    lappend edited_cells $inst
    puts "repair: buffer $name inserted on $net_name at $x $y um as $master"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 78 "REPAIR_BUFFER_EDITS: no cell $name"
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    utl::error FLW 79 "REPAIR_BUFFER_EDITS: $name is a [[$inst getMaster] getName], not a buffer"
  }
  if {$action eq "remove" && [llength $edit] == 2} {
    remove_buffers [get_cells $name]
    puts "repair: buffer $name removed"
  } elseif {$action eq "move" && [llength $edit] in {4 5}} {
    lassign $edit action name x y master
    if {$master ne ""} {
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$lib_cell eq ""} {
        utl::error FLW 80 "REPAIR_BUFFER_EDITS: no master $master for $name"
      }
      replace_cell [get_cells $name] $lib_cell
      $inst setDoNotTouch 1
      lappend edited_cells $inst
    }
    place_on_row $inst $x $y
    puts "repair: buffer $name moved to $x $y um as [[$inst getMaster] getName]"
  } else {
    utl::error FLW 81 "REPAIR_BUFFER_EDITS: unreadable entry '$edit'"
  }
}

# Move the cells of REPAIR_CELL_MOVES ({name x y} in um each) to a row's site, any cell type
# A held trunk net can pass over a logic cell's pin, and the pin's own net then reaches it corner to corner with the
# trunk (run r16, _62342_'s C pin under clock_tree_43's M2 jog). The moved cell's nets lose their wires and are
# routed again, and the cell is legalized with the repair's other free cells.
foreach move [parameter REPAIR_CELL_MOVES ""] {
  if {[llength $move] != 3} {
    utl::error FLW 87 "REPAIR_CELL_MOVES: unreadable entry '$move'"
  }
  lassign $move name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 88 "REPAIR_CELL_MOVES: no cell $name"
  }
  place_on_row $inst $x $y
  $inst setDoNotTouch 1
  lappend edited_cells $inst
  puts "repair: cell $name moved to $x $y um"
}
if {[llength [parameter REPAIR_BUFFER_EDITS ""]] + [llength [parameter REPAIR_CELL_MOVES ""]] > 0} {
  report_corners edited
}

# Split the long wires whose far loads the extraction reads over the slew limit
# A driver at its largest size can't bring the far end of a long wire under the limit, since the wire's own
# resistance sets that slew: on B0's fifth round on r16, 97 drivers reached their largest size with their loads still
# over 85 ps, and a BUFx24 drove one AO21 pin 75 um away at 153.6 ps at SS once routed. With REPAIR_SPLIT_LENGTH (um)
# every input pin over REPAIR_SPLIT_SLEW (ps, the design's limit by default) at the slow corner, on the extraction,
# whose driver lies further than that length from it, is a far load; the far loads of each net get one
# REPAIR_SPLIT_BUFFER halfway between the driver and their centre, which drives them alone. The buffer is legalized
# with the repair's other free cells, its two nets get the changed nets' wire estimate, and the later steps may size
# it. A pin whose name the report gives but the timer can't find stops the stage.
set split_length [parameter REPAIR_SPLIT_LENGTH ""]
if {$split_length ne ""} {
  set split_master [parameter REPAIR_SPLIT_BUFFER BUFx6f_ASAP7_75t_L]
  set split_cell [lindex [get_lib_cells -quiet */$split_master] 0]
  if {$split_cell eq ""} {
    utl::error FLW 91 "REPAIR_SPLIT_BUFFER: no buffer master $split_master"
  }
  set design_limit [expr {$max_transition ne "" ? $max_transition : 150}]
  set split_slew [parameter REPAIR_SPLIT_SLEW $design_limit]
  set_max_transition -data_path $split_slew [all_clocks]
  set_max_transition $split_slew [current_design]
  set split_report $out_dir/reports/${result_name}_split_slew_$slow_corner.rpt
  report_check_types -max_slew -violators -scenes $slow_corner > $split_report
  set_max_transition -data_path $design_limit [all_clocks]
  set_max_transition $design_limit [current_design]
  set channel [open $split_report]
  set far_loads [dict create]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 92 "REPAIR_SPLIT_LENGTH: the slew report names $pin_name, which the timer can't find"
    }
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} continue
    lassign [[sta::sta_to_db_pin $drivers] getAvgXY] ok driver_x driver_y
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok load_x load_y
    set distance [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
    if {$distance <= $split_length} continue
    dict lappend far_loads [get_full_name $net] [list $pin $load_x $load_y $driver_x $driver_y $slew $distance]
  }
  close $channel
  set split_off_macros [parameter REPAIR_SPLIT_OFF_MACROS 0]
  set split_blocked {}
  set margin [expr {round(1.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend split_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend split_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set split_count 0
  dict for {net_name loads} $far_loads {
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach load $loads {
      lassign $load pin load_x load_y driver_x driver_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      lappend load_pins $pin
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    # With REPAIR_SPLIT_OFF_MACROS = 1, the point nearest the middle of the way from the driver to the loads' centre
    # that lies on a row and off every macro and placement blockage (1 um round each), on the straight line or on
    # either L-shaped path between them: a middle over a macro put the buffer 28 um off the line once legalized on
    # r16's B0 (split_21), and a wire from the centre band to a channel between the north row's banks has no free
    # point on its straight line. Without it, the middle, on its row or else on the nearest row's origin.
    set fractions [expr {$split_off_macros ? {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} : {0.5}}]
    set dx [expr {$centre_x - $driver_x}]
    set dy [expr {$centre_y - $driver_y}]
    set span [expr {abs($dx) + abs($dy)}]
    set x ""
    foreach fraction $fractions {
      set points [list [list [expr {$driver_x + $dx * $fraction}] [expr {$driver_y + $dy * $fraction}]]]
      if {$split_off_macros && $span > 0} {
        # Along x first, then y; and along y first, then x
        set along [expr {$span * $fraction}]
        if {$along <= abs($dx)} {
          lappend points [list [expr {$driver_x + ($dx < 0 ? -$along : $along)}] $driver_y]
        } else {
          lappend points [list $centre_x [expr {$driver_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]]
        }
        if {$along <= abs($dy)} {
          lappend points [list $driver_x [expr {$driver_y + ($dy < 0 ? -$along : $along)}]]
        } else {
          lappend points [list [expr {$driver_x + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}] $centre_y]
        }
      }
      foreach point $points {
        lassign $point try_x try_y
        set blocked 0
        foreach box $split_blocked {
          lassign $box x_min y_min x_max y_max
          if {$try_x >= $x_min && $try_x <= $x_max && $try_y >= $y_min && $try_y <= $y_max} {
            set blocked 1
            break
          }
        }
        if {$blocked && $split_off_macros} continue
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {$try_y >= [$box yMin] && $try_y < [$box yMax] && $try_x >= [$box xMin] && $try_x < [$box xMax]} {
            set x [expr {double($try_x) / $dbu}]
            set row_y [expr {double([$box yMin]) / $dbu}]
            break
          }
        }
        if {$x ne ""} break
      }
      if {$x ne ""} break
    }
    if {$x eq "" && $split_off_macros} {
      puts "repair: split $net_name: no free row site from 20% to 80% of the way to its far loads, left as it is"
      continue
    }
    if {$x eq ""} {
      # The middle lies off every row: the legalizer takes the cell to the nearest free site
      set x [expr {($driver_x + $centre_x) / 2.0 / $dbu}]
      set y [expr {($driver_y + $centre_y) / 2.0 / $dbu}]
      set row_y [expr {double([[[lindex [$block getRows] 0] getBBox] yMin]) / $dbu}]
      foreach row [$block getRows] {
        set row_origin [expr {double([[$row getBBox] yMin]) / $dbu}]
        if {abs($row_origin - $y) < abs($row_y - $y)} {
          set row_y $row_origin
        }
      }
    }
    incr split_count
    set name split_$split_count
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name ${result_name}_split_$split_count
    }
    if {[llength [get_nets -quiet $net_name]] != 1} {
      utl::error FLW 92 "REPAIR_SPLIT_LENGTH: the timer can't find net $net_name again"
    }
    set new_cell [insert_buffer -buffer_cell $split_cell -net [get_nets $net_name] -load_pins $load_pins \
      -location [list $x $row_y] -buffer_name $name -net_name ${name}_net]
    if {$new_cell eq ""} {
      utl::error FLW 93 "REPAIR_SPLIT_LENGTH: insert_buffer made no buffer on $net_name"
    }
    set inst [sta::sta_to_db_inst $new_cell]
    $inst rename $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        [$iterm getNet] rename ${name}_net
      }
    }
    place_on_row $inst $x $row_y
    lappend edited_cells $inst
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 5}]]
    set longest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 6}]]
    puts [format "repair: split %s: %d far loads (worst %.1f ps, %.1f um from the driver), %s at %.2f %.2f um" \
      $net_name [llength $loads] $worst $longest $name $x $row_y]
  }
  progress "$split_count long wires split"
  report_corners split
}

# Size up the clock tree's cells whose extracted wires they drive too slowly
# The tree stage balances with delay cells placed at their loads' place on placement estimates, and legalization in
# the centre band can leave one driving a long wire: on run r15 an HB1xp67 drove 8.5 fF at 158.8 ps at SS and made its
# registers the core's latest by 60 ps. Each buffer, delay cell or clock gate of the tree whose loads see more than
# REPAIR_CLOCK_SLEW ps takes the first of REPAIR_CLOCK_BUFFERS or REPAIR_CLOCK_GATES that brings them under it, or
# else the one that comes closest, and keeps its own master when none does better.
proc load_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [tcl::mathfunc::max $worst [get_property $pin slew_max]]
  }
  return $worst
}

set repairs [parameter REPAIR_STEPS {slew setup hold}]
if {"clock" in $repairs} {
  set clock_target [parameter REPAIR_CLOCK_SLEW 65]
  set clock_buffers [parameter REPAIR_CLOCK_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
  set clock_gates [parameter REPAIR_CLOCK_GATES {ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}]
  set clock_resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set candidates $clock_buffers
    } elseif {[regexp {^ICG} $master_name]} {
      set candidates $clock_gates
    } else {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      get_pins [$iterm getName /]
    }]
    set before [load_slew $loads]
    if {$before <= $clock_target} continue

    # Try each candidate and keep the best
    set best [list $before $master_name]
    foreach cell_name $candidates {
      replace_cell [$inst getName] [lindex [get_lib_cells */$cell_name] 0]
      set slew [load_slew $loads]
      if {$slew < [lindex $best 0]} {
        set best [list $slew $cell_name]
      }
      if {$slew <= $clock_target} break
    }
    replace_cell [$inst getName] [lindex [get_lib_cells */[lindex $best 1]] 0]
    if {[lindex $best 1] ne $master_name} {
      incr clock_resized
    }
    puts [format "repair: clock cell %s %s to %s, load slew %.1f to %.1f ps" [$inst getName] $master_name \
      [lindex $best 1] $before [lindex $best 0]]
  }
  progress "$clock_resized clock tree cells sized up"
  report_corners clock
}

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

# Keep every cell of the start in an ECO, which may only add and resize cells
set keep_args {}
if {[parameter REPAIR_KEEP_CELLS 0]} {
  set keep_args {-skip_buffer_removal -skip_pin_swap}
}

# Size up the drivers of nets over the slew limit, with their wires kept, before any buffer is added
# The target lies below the limit to leave room for the new routes of the resized cells' nets, and the
# constraints' limit (REPAIR_SLEW_LIMIT, in ps) is set again afterwards.
if {"resize" in $repairs} {
  set resize_target [parameter REPAIR_RESIZE_TARGET 130]
  set slew_limit [parameter REPAIR_SLEW_LIMIT [expr {$max_transition ne "" ? $max_transition : 150}]]
  set_max_transition -data_path $resize_target [all_clocks]
  set_max_transition $resize_target [current_design]
  set resized_drivers [resize_slew_drivers $resize_target [parameter REPAIR_RESIZE_ROUNDS 8]]
  set_max_transition -data_path $slew_limit [all_clocks]
  set_max_transition $slew_limit [current_design]
  set channel [open $out_dir/reports/${result_name}_resized.txt w]
  dict for {name master} $resized_drivers {
    puts $channel "$name $master [[[$block findInst $name] getMaster] getName]"
  }
  close $channel
  progress "[dict size $resized_drivers] drivers sized up for slew"
  report_corners resized
}

# Repair slew, capacitance and fanout on the extracted wires
# REPAIR_SLEW_DONT_USE names buffers that repair_design may not add. A net that the repair creates carries no wire in
# its view (EST-0027), so it chose BUFx2 and BUFx3 for spans of 70 to 95 um on B0's second round (build/eco_q3),
# which after routing drove up to 17.6 fF at 194 ps and put the worst setup path at -34.4 ps.
if {"slew" in $repairs} {
  set barred_buffers {}
  foreach pattern [parameter REPAIR_SLEW_DONT_USE ""] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] == 0} {
      utl::error FLW 73 "REPAIR_SLEW_DONT_USE: no cell matches $pattern"
    }
    lappend barred_buffers {*}$cells
  }
  if {[llength $barred_buffers] > 0} {
    set_dont_use $barred_buffers
  }
  # REPAIR_SCAN_FREE = 1 frees the scan controls for this step, as the placement and tree stages do. repair_design
  # passes over nets held constant by case analysis, which sign-off still judges against the design-wide limit.
  set scan_free [parameter REPAIR_SCAN_FREE 0]
  if {$scan_free} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
  repair_design -slew_margin [parameter REPAIR_SLEW_MARGIN 0]
  if {$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  if {[llength $barred_buffers] > 0} {
    unset_dont_use $barred_buffers
  }
  progress "slew repaired"
  report_corners slew
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/reports/${result_name}_slew_paths.rpt
}

# Give each net whose pins the repair changed a wire estimate, and size its driver up for it
# Such a net has lost its extracted wire and reads as none (EST-0027). With REPAIR_CHANGED_NET_RC ({r c}: kohm and fF
# per um of its pins' half-perimeter) each driver of such a net gets a pi model of that wire, c/2 at each end of the
# full resistance, and each load an Elmore delay of the resistance to it times half the wire's capacitance; the
# drivers of these nets are then sized up to REPAIR_CHANGED_NET_TARGET (ps), and setup is repaired on the same view.
# Drivers of unchanged nets, whose extracted wires are exact, are left to the resize step. A lumped net load
# (set_load) in its place changed no slew beside the SPEF on B0's third round (build/eco_q4).
proc estimate_changed_nets {nets r c} {
  foreach net_name [dict keys $nets] {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} continue
    set db_net [$::block findNet $net_name]
    set box [$db_net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $::dbu}]
    if {$length <= 0} continue
    set resistance [expr {$length * $r}]
    set capacitance [expr {$length * $c}]
    set driver_name [get_full_name $drivers]
    lassign [[sta::sta_to_db_pin $drivers] getAvgXY] ok driver_x driver_y
    sta::set_pi_model $driver_name [expr {$capacitance / 2}] $resistance [expr {$capacitance / 2}]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
      set distance [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $::dbu}]
      set elmore [expr {max(0.001, $distance * $r * $capacitance / 2)}]
      sta::set_elmore $driver_name [get_full_name $load] $elmore
    }
  }
}
set changed_rc [parameter REPAIR_CHANGED_NET_RC ""]
if {$changed_rc ne ""} {
  lassign $changed_rc changed_r changed_c
  # A net whose pins are those of the start, with a driver or load only resized in place, keeps its extracted wire
  # and gets no estimate: on B0's fourth round (build/eco_q5, first try) estimates on such nets hid a -6.0 ps path.
  # The nets of a cell that REPAIR_BUFFER_EDITS moves are estimated, since their extracted wires end at the old place.
  set estimated [dict create]
  dict for {net_name pins} [net_pins] {
    if {[dict exists $pins_before $net_name]} {
      # A pin's name, place and orientation, without its master
      set names_before [lmap pin [dict get $pins_before $net_name] {lreplace $pin 1 1}]
      set names_now [lmap pin $pins {lreplace $pin 1 1}]
      if {$names_before eq $names_now} continue
    }
    if {[[$block findNet $net_name] getSigType] eq "CLOCK"} continue
    dict set estimated $net_name 1
  }
  estimate_changed_nets $estimated $changed_r $changed_c
  progress "[dict size $estimated] changed nets given a wire estimate of $changed_r kohm and $changed_c fF per um"
  report_corners estimated
  set changed_target [parameter REPAIR_CHANGED_NET_TARGET 80]
  set_max_transition -data_path $changed_target [all_clocks]
  set_max_transition $changed_target [current_design]
  set estimate_resized [resize_slew_drivers $changed_target [parameter REPAIR_RESIZE_ROUNDS 8] $estimated \
    [list estimate_changed_nets $estimated $changed_r $changed_c]]
  set limit [parameter REPAIR_SLEW_LIMIT [expr {$max_transition ne "" ? $max_transition : 150}]]
  set_max_transition -data_path $limit [all_clocks]
  set_max_transition $limit [current_design]
  estimate_changed_nets $estimated $changed_r $changed_c
  progress "[dict size $estimate_resized] drivers sized up on the estimate"
  report_corners estimate_resized
}

# Repair setup in functional mode
# With REPAIR_SETUP_SIZING = 1 the resizer only sizes and swaps cells: a buffer that it adds on the extraction
# drives a net with no wire in its view (EST-0027), which reads fast. On r12e's first pass such a BUFx2
# (wire38140, added by the slew step) drove 14.6 fF after routing and put the worst path at -47.2 ps.
set sizing_args {}
if {[parameter REPAIR_SETUP_SIZING 0]} {
  set sizing_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap}
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin [parameter REPAIR_SETUP_MARGIN 0] -repair_tns [parameter REPAIR_TNS 100] \
    {*}$keep_args {*}$sizing_args
  progress "setup repaired"
  report_corners setup
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/reports/${result_name}_setup_paths.rpt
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
foreach inst $edited_cells {
  $inst setDoNotTouch 0
}

# Legalize the new, resized and moved cells alone
# Every other cell is locked, so that the routed wires keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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

# Give the set-aside wires back to the nets that keep their pins
# A net that the repair removed or changed gets none, and its wire is deleted.
set returned 0
set changed_names [dict create]
foreach net_name $rerouted {
  dict set changed_names $net_name 1
}
dict for {net_name wire} $detached_wires {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![dict exists $changed_names $net_name]} {
    $wire attach $net
    incr returned
  } else {
    odb::dbWire_destroy $wire
  }
}
if {[dict size $detached_wires] > 0} {
  progress "$returned of [dict size $detached_wires] wires given back"
}

# Route again each net that the start's router left with a violation, and each net named in REPAIR_REROUTE_NETS
# (an open that sign-off's LVS found, for example). Their wires are otherwise kept as they are, with the fault.
set start_drc [parameter REPAIR_START_DRC [file join [file dirname $start_db] reports route_drc.rpt]]
set again [parameter REPAIR_REROUTE_NETS ""]
if {[file exists $start_drc]} {
  set channel [open $start_drc]
  foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend again $net_name
  }
  close $channel
}
foreach net_name [lsort -unique $again] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$net_name in [parameter REPAIR_REROUTE_NETS ""]} {
      utl::error FLW 63 "net $net_name, to be routed again, is not in the design"
    }
    utl::warn FLW 64 "net $net_name of $start_drc is not in the design"
    continue
  }
  if {$net_name in $rerouted} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net_name
  puts "repair: $net_name routed again"
}
# Take the non-default rule off the nets of REPAIR_DEFAULT_RULE_NETS and route them again with the platform's rule
# On r12g, clock_tree_0 and clock_repeater32411_net, routed again in full under the trunk rule of r12 with its M4
# narrowed in place (M4 at the minimum, M5 at twice it), kept 24 Rect_Only violations on M5 at their vias through
# every pass of the router. clock_repeater32411_net lies on the path that every sink shares, and clock_tree_0 feeds
# the tree's four first branches, so their wires' resistance moves launch and capture nearly alike.
foreach net_name [parameter REPAIR_DEFAULT_RULE_NETS ""] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 70 "net $net_name of REPAIR_DEFAULT_RULE_NETS is not in the design"
  }
  $net setNonDefaultRule NULL
  if {$net_name ni $rerouted} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net_name
  }
  puts "repair: $net_name routed again with the platform's rule"
}

# Give the clock trunk's rule the minimum width on the layers of REPAIR_TRUNK_LAYERS, in place
# Each wire keeps its centre line and only loses width, so its spacing to every neighbour grows, and no net is routed
# again. On r12c this takes the eight short double-width M4 pieces of the trunk, which sign-off's deck marks
# (M4.W.3: no even multiple of the minimum width), to the minimum, while M5 to M7 keep their double width.
set trunk_layers [parameter REPAIR_TRUNK_LAYERS ""]
if {$trunk_layers ne ""} {
  narrow_trunk_rules $trunk_layers
}

# Narrow the clock trunk's rule to the layers' minimum width and route its nets again, when asked
# Run r12d did this on a tree built with the double-width rule of r12, which sign-off's deck marks (M4.W.3).
if {[parameter REPAIR_NARROW_TRUNKS 0]} {
  foreach net [narrow_trunk_rules] {
    if {[$net getName] in $rerouted} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    puts "repair: [$net getName] routed again with the narrowed rule"
  }
}
progress "[llength $rerouted] nets to route again"

# Route the changed nets globally, with the global-routing stage's layers and the adjustment for routing again
# The global router leaves every net that keeps its detailed wires as it is. Its incremental mode would
# keep the changed nets' old guides in the database, which the detailed router reads, and those miss the
# new and moved pins (DRT-0218).
repair_global_setup reroute
global_route {*}$global_args

# Save, with the start's fill cells, which the second half puts back where the rows are still free
save_checkpoint ${result_name}_placed
set channel [open $out_dir/${result_name}_fill.txt w]
foreach entry $fill_cells {
  puts $channel $entry
}
close $channel
progress "saved $out_dir/${result_name}_placed.odb"
