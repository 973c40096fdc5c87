# Repair on the routed database, second half: route the nets whose wires the first half took off, put the start's
# fill back and fill the rest, save, and extract the result. It opens the first half's checkpoint in a session of its
# own, so that routing can be run again without repeating the repair.
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
set clock_tree_built 1
source flow/open.tcl
source flow/repair_common.tcl

set result_name [parameter REPAIR_RESULT 5_2_repair]
file mkdir $out_dir/reports
read_db $out_dir/${result_name}_placed.odb
foreach sdc [parameter REPAIR_SDC constraints/func.sdc] {
  read_constraints $sdc
}
source flow/rc.tcl
set block [ord::get_db_block]
progress "opened $out_dir/${result_name}_placed.odb"

# Read the start's fill cells
set fill_cells {}
set channel [open $out_dir/${result_name}_fill.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 6} {
    utl::error FLW 62 "$out_dir/${result_name}_fill.txt: unreadable line '$line'"
  }
  lappend fill_cells $line
}
close $channel

# List the nets that have no wires, which the first half left to route
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend rerouted [$net getName]
}
progress "[llength $rerouted] nets to route, [llength $fill_cells] fill cells to put back"

# REPAIR_ROUTE_ALL = 1 takes the wires off every other signal net that has guides too, so that the router lays every
# signal net afresh within its guides, while the clock nets keep their wires. Routing 6,699 changed nets among the
# kept wires of B0 on run r12j stopped at 1,875 violations in the centre band, where no pass of the router cleared
# them (build/eco_q).
if {[parameter REPAIR_ROUTE_ALL 0]} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} continue
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
    incr freed
  }
  progress "$freed more signal nets taken off to be routed afresh, [llength $rerouted] in all"
}

repair_global_setup reroute

# Hold the clock nets' wires as fixed special wires
# The router rips up and reroutes neighbours of the changed nets, the tree's nets too, and on run r12 it left two of
# them open (clock_tree_43 and a repeater's net, seen by sign-off's LVS) without counting a violation. A special
# wire is a fixed shape that it neither moves nor connects. Its guides go, since the router checks a special net's
# guides against its pins too (DRT-0218), and each net gets its own wire back after routing.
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

  # Take the pins off the net while it is held
  # With them on a special net, the router crashed while writing their access points back (dbITerm::setAccessPoint).
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    dict set ::held_pins [$iterm getName /] [$net getName]
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  set ::held_iterms([$net getName]) $pins
}
proc release_net {net} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  foreach iterm $::held_iterms([$net getName]) {
    $iterm connect $net
    dict unset ::held_pins [$iterm getName /]
  }
  unset ::held_iterms([$net getName])
  set wire $::held_wires([$net getName])
  unset ::held_wires([$net getName])
  return $wire
}
set held_pins [dict create]
set rerouted_names [dict create]
foreach net_name $rerouted {
  dict set rerouted_names $net_name 1
}
# REPAIR_HOLD_NETS = ndr holds only the tree's trunk nets, which carry its non-default rule. On run r12b, which held
# every clock net, the router left 83 corner-spacing faults between signal wires and held leaf nets, which it
# doesn't judge against a special wire; the leaf nets have the platform's own rule, so the router can route beside
# them as among its own nets. clock holds every clock net, and none holds no net.
set hold_nets [parameter REPAIR_HOLD_NETS ndr]
if {$hold_nets ni {ndr clock none}} {
  utl::error FLW 66 "REPAIR_HOLD_NETS is $hold_nets, not ndr, clock or none"
}
# Nets named in REPAIR_FREE_NETS keep their wires but are not held, so that the router judges its new wires against
# them, and mends them, as among its own nets: the router doesn't judge corner spacing against a special wire, and
# on r12e it left the held ``clock_tree_64`` 20 nm corner to corner from ``_29454_`` again.
set free_nets [parameter REPAIR_FREE_NETS ""]
foreach net_name $free_nets {
  if {[$block findNet $net_name] eq "NULL"} {
    utl::error FLW 69 "net $net_name of REPAIR_FREE_NETS is not in the design"
  }
}
foreach net [$block getNets] {
  if {$hold_nets eq "none"} break
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$hold_nets eq "ndr" && [$net getNonDefaultRule] eq "NULL"} continue
  if {[dict exists $rerouted_names [$net getName]] || [$net getName] in $free_nets} continue
  hold_net $net
}
progress "[array size held_wires] clock nets held as fixed wires ($hold_nets)"

# Route the changed nets in detail among the wires of every other net
# The router keeps the other nets' wires but may rip them up where it needs room, as in its own passes; holding them
# fixed left it unable to clear the last violations beside the new cells. Routing on top of the old wires it builds
# pin access afresh and can stop on a pin of an untouched net that then has no access point (DRT-1231), one pin
# at each try: that net's wires go too, and the router starts again.
proc route_changed_nets {} {
  set route_args [list -output_drc $::out_dir/reports/${::result_name}_drc.rpt -verbose 1]
  set end_iteration [parameter REPAIR_ROUTE_END_ITER ""]
  if {$end_iteration ne ""} {
    lappend route_args -droute_end_iter $end_iteration
  }
  set attempts [parameter REPAIR_ROUTE_ATTEMPTS 12]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt >= $attempts} {
      utl::error FLW 60 "detailed routing stopped in try $attempt: $message"
    }
    set unguided 0
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 61 "detailed routing stopped at $pin, whose instance is not in the design"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[dict exists $::held_pins $pin]} {
        set net [$::block findNet [dict get $::held_pins $pin]]
      }
      if {[info exists ::held_wires([$net getName])]} {
        odb::dbWire_destroy [release_net $net]
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getGuides]] == 0} {
        set unguided 1
      }
      lappend ::rerouted [$net getName]
      progress "try $attempt stopped at $pin, which has no access point, so [$net getName] is routed again"
    }
    # A net without guides from the global router can't be routed in detail
    if {$unguided} {
      global_route {*}$::global_args
    }
  }
  progress "routed in $attempt tries"
}
# Keep the router off the boxes of REPAIR_ROUTE_BLOCKAGES while it routes ({layer x0 y0 x1 y1} in um each)
# On r12c to r12h the router laid _29454_'s M3 via pad 20 nm corner to corner from clock_tree_64's (223.98,
# 99.98 um), which sign-off marks (routing and M3.S.6) and the router doesn't count; a blockage there while routing
# the net again makes it take another track.
set route_blockages {}
set dbu [$block getDbUnitsPerMicron]
foreach entry [parameter REPAIR_ROUTE_BLOCKAGES ""] {
  if {[llength $entry] != 5} {
    utl::error FLW 71 "REPAIR_ROUTE_BLOCKAGES entry '$entry' is not {layer x0 y0 x1 y1}"
  }
  lassign $entry layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 72 "REPAIR_ROUTE_BLOCKAGES: no layer $layer_name"
  }
  lappend route_blockages [odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] \
    [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  progress "blockage on $layer_name at $x0 $y0 $x1 $y1 um while routing"
}
# Keep the router a halo away from the held nets' shapes on the layers of REPAIR_HOLD_HALO ({layer side end} in nm
# each, side across the layer's direction and end along it)
# The router judges no corner spacing against a held special wire. On B0 routed afresh (build/eco_q2) it left ten new
# wires 20 nm or less corner to corner from the pads of clock_tree_64, clock_repeater32401, clock_repeater32410 and
# clock_trunk on M2 and M3, which sign-off marks (M2.S.6, M3.S.6). An obstruction strip on each side of each held
# shape, over the neighbouring track, and past each of its ends keeps a new wire's corner clear of it. A strip that
# would come within the layer's spacing of a kept wire of another net is left out, since the router can't clear that
# wire's spacing to it: with every strip in place B0's third round (build/eco_q4) stayed at 1,171 violations. On M2,
# where the cells' pins are reached, the fifth round's strips left the router at 474 (build/eco_q6).
proc via_layer_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
      [expr {$y + [$box yMax]}]]
  }
  return $boxes
}
# The boxes of a net's wire on one layer
proc wire_layer_boxes {wire layer} {
  set boxes {}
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
        lassign [$shape getViaXY] x y
        lappend boxes {*}[via_layer_boxes $via $x $y $layer]
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
set halo_entries [parameter REPAIR_HOLD_HALO ""]
set halo_layers {}
foreach entry $halo_entries {
  if {[llength $entry] != 3} {
    utl::error FLW 74 "REPAIR_HOLD_HALO entry '$entry' is not {layer side end}"
  }
  set layer [[ord::get_db_tech] findLayer [lindex $entry 0]]
  if {$layer eq "NULL"} {
    utl::error FLW 75 "REPAIR_HOLD_HALO: no layer [lindex $entry 0]"
  }
  lappend halo_layers $layer
}
if {[llength $halo_entries] > 0} {
  # Strips of every held shape, and the 1 um grid squares that they reach with the layer's spacing
  set grid $dbu
  set strips {}
  set reached [dict create]
  foreach entry $halo_entries layer $halo_layers {
    set side [expr {round([lindex $entry 1] * $dbu / 1000.0)}]
    set end [expr {round([lindex $entry 2] * $dbu / 1000.0)}]
    set spacing [$layer getSpacing]
    set vertical [expr {[$layer getDirection] ne "HORIZONTAL"}]
    foreach net_name [array names held_wires] {
      foreach special [[$block findNet $net_name] getSWires] {
        foreach sbox [$special getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] x y
            set boxes [via_layer_boxes $via $x $y $layer]
          } elseif {[$sbox getTechLayer] eq $layer} {
            set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
          } else {
            continue
          }
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$vertical} {
              set pieces [list [list [expr {$x0 - $side}] [expr {$y0 - $end}] $x0 [expr {$y1 + $end}]] \
                [list $x1 [expr {$y0 - $end}] [expr {$x1 + $side}] [expr {$y1 + $end}]] \
                [list $x0 [expr {$y0 - $end}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $end}]]]
            } else {
              set pieces [list [list [expr {$x0 - $end}] [expr {$y0 - $side}] [expr {$x1 + $end}] $y0] \
                [list [expr {$x0 - $end}] $y1 [expr {$x1 + $end}] [expr {$y1 + $side}]] \
                [list [expr {$x0 - $end}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $end}] $y1]]
            }
            foreach piece $pieces {
              lassign $piece px0 py0 px1 py1
              if {$px1 <= $px0 || $py1 <= $py0} continue
              lappend strips [list $layer $net_name $px0 $py0 $px1 $py1]
              for {set gx [expr {($px0 - $spacing) / $grid}]} {$gx <= ($px1 + $spacing) / $grid} {incr gx} {
                for {set gy [expr {($py0 - $spacing) / $grid}]} {$gy <= ($py1 + $spacing) / $grid} {incr gy} {
                  dict set reached [$layer getName],$gx,$gy 1
                }
              }
            }
          }
        }
      }
    }
  }
  # Index the kept wires of other nets in the reached squares
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach layer $halo_layers {
      foreach box [wire_layer_boxes [$net getWire] $layer] {
        lassign $box x0 y0 x1 y1
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
          for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
            set key [$layer getName],$gx,$gy
            if {[dict exists $reached $key]} {
              dict lappend kept $key $box
            }
          }
        }
      }
    }
  }
  # Place each strip that keeps the layer's spacing to every kept wire
  set placed [dict create]
  set dropped [dict create]
  foreach strip $strips {
    lassign $strip layer net_name x0 y0 x1 y1
    set spacing [$layer getSpacing]
    set clear 1
    for {set gx [expr {($x0 - $spacing) / $grid}]} {$clear && $gx <= ($x1 + $spacing) / $grid} {incr gx} {
      for {set gy [expr {($y0 - $spacing) / $grid}]} {$clear && $gy <= ($y1 + $spacing) / $grid} {incr gy} {
        set key [$layer getName],$gx,$gy
        if {![dict exists $kept $key]} continue
        foreach box [dict get $kept $key] {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x1 + $spacing && $bx1 > $x0 - $spacing && $by0 < $y1 + $spacing && $by1 > $y0 - $spacing} {
            set clear 0
            break
          }
        }
      }
    }
    if {$clear} {
      lappend route_blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      dict incr placed [$layer getName]
    } else {
      dict incr dropped [$layer getName]
    }
  }
  foreach layer $halo_layers {
    set name [$layer getName]
    progress "halo on $name: [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}] strips placed,\
      [expr {[dict exists $dropped $name] ? [dict get $dropped $name] : 0}] left out beside kept wires"
  }
}
route_changed_nets
foreach obstruction $route_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Give the held clock nets their wires back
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

# Put the start's fill back wherever no cell took its place
# The router works on rows without fill, since with new fill placed first its first pass counted over two
# million violations. The old wires were routed around this fill, and the new ones keep to M2 and above.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set row_lefts [dict create]
set row_spans [dict create]
dict for {y list} $spans {
  set sorted [lsort -integer -index 0 $list]
  dict set row_spans $y $sorted
  dict set row_lefts $y [lmap span $sorted {lindex $span 0}]
}
set library_db [ord::get_db]
set restored 0
foreach entry $fill_cells {
  lassign $entry name master_name x y orient status
  set master [$library_db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $row_spans $y]} {
    # The last cell that starts left of the fill's right edge is the only one that can overlap it, since cells in
    # a row don't overlap each other; a cell taller than a row is listed in each of its rows.
    set index [lsearch -sorted -integer -bisect [dict get $row_lefts $y] [expr {$right - 1}]]
    if {$index >= 0 && [lindex [dict get $row_spans $y] $index 1] > $x} {
      set free 0
    }
  }
  if {!$free} continue

  # Give a name that starts with a digit a letter first, as Verilog needs
  # Fill of an earlier repair's start was named after its result (5_2_repair_fill_*).
  if {![regexp {^[A-Za-z_]} $name]} {
    set name fill_$name
  }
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
filler_placement -prefix fill_${result_name}_ $fillers
global_connect
check_placement -verbose

# Save
save_checkpoint $result_name
write_def $out_dir/$result_name.def
write_verilog $out_dir/$result_name.v
progress "saved $out_dir/$result_name.odb"

# Extract the repaired wires and report again
# Extraction drops the router's patches from the wires in memory, so it comes after the save.
source flow/extract.tcl
extract_wires $out_dir/$result_name.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $out_dir/$result_name.spef
}
report_corners after
progress "done"
