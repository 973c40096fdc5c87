# Clock slew and skew check
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $threads
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/5_3_vt.odb"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]

# Limits in ps
set max_clock_slew 80.0
set max_core_skew 80.0
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}

set passed 0
set failed 0

# Record one item
proc check {name ok detail} {
  set item "$name/$::corner/$::mode"
  if {$ok} {
    incr ::passed
    puts "check_clocks: PASS $item ($detail)"
  } else {
    incr ::failed
    puts "check_clocks: FAIL $item ($detail)"
  }
}

# Stop on an input that can't be read
proc give_up {name detail} {
  check $name 0 $detail
  puts "check_clocks: $::passed passed, $::failed failed"
  exit 1
}

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

# Read the Liberty of one corner only
# Several corners in one session mix their clock latencies, so each corner runs in a session of its own.
puts "check_clocks: corner $corner, mode $mode, database $database"
if {[catch {
  set libraries {}
  foreach vt $vt_tags {
    lappend libraries {*}[cell_liberty $corner $vt]
  }
} message]} {
  give_up liberty "no $corner Liberty: $message"
}
lappend libraries {*}[macro_liberty]
foreach library $libraries {
  if {![file exists $library]} {
    give_up liberty "$library is missing"
  }
  read_liberty $library
}

# Read the design
if {![file exists $database]} {
  give_up database "$database is missing"
}
read_db $database
set block [ord::get_db_block]

# Annotate the wires
if {$parasitics eq "placement"} {
  puts "check_clocks: PARASITICS=placement, wires are estimated from placement and these are no sign-off figures"
  source flow/rc.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extracted"} {
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {![file exists $spef]} {
    give_up parasitics "no extracted SPEF '$spef'"
  }
  if {[file mtime $spef] < [file mtime $database]} {
    give_up parasitics "$spef is older than $database"
  }
  puts "check_clocks: reading $spef"
  if {[catch {read_spef $spef} message]} {
    give_up parasitics "$spef can't be read: $message"
  }
} else {
  give_up parasitics "PARASITICS=$parasitics is neither extracted nor placement"
}

# Read the mode's constraints with the tree built
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  give_up constraints "$sdc is missing"
}
set clock_tree_built 1
read_sdc $sdc

# Free the scan enable in shift mode
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave the gated branches
# without a clock and without slews here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Trace a clock from its port through buffers, inverters, muxes and clock gates to the registers and SRAMs
# Each entry is {kind pin inversions}. Inverting cells are counted so that the active edge can be found at a sink.
proc trace_clock {bterm} {
  set tree [list [list port [$bterm getName] 0]]
  set nets [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]/$pin
      if {[$iterm isOutputSignal]} {
        lappend tree [list [expr {[string match ICG* $master] ? "gclk" : "output"}] $name $inversions]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend tree [list [expr {$pin eq "clk" ? "sram" : "data"}] $name $inversions]
      } elseif {[string match ICG* $master]} {
        if {$pin ne "CLK"} {
          lappend tree [list data $name $inversions]
          continue
        }
        lappend tree [list gate $name $inversions]
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets [list $gated $inversions]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend tree [list [expr {$pin eq "CLK" ? "register" : "data"}] $name $inversions]
      } else {
        lappend tree [list input $name $inversions]
        set inverting [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions ^ $inverting}]]
          }
        }
      }
    }
  }
  return $tree
}

proc sta_pin {kind name} {
  return [sta::find_pin $name]
}

# Find the clock edge that a sink acts on, from its master
proc active_edge {kind name} {
  if {$kind eq "sram"} {
    return rise
  }
  set master [[[[ord::get_db_block] findInst [file dirname $name]] getMaster] getName]
  if {[regexp {^(SDFH|DFFH|DHL)} $master]} {
    return rise
  }
  if {[regexp {^(SDFL|DFFL|DLL)} $master]} {
    return fall
  }
  return ""
}

proc opposite {edge} {
  expr {$edge eq "rise" ? "fall" : "rise"}
}

# List the drivers that have no parasitics
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  give_up clocks "$sdc creates no clock"
}
set missing_parasitics [unannotated_drivers]

foreach clock_name $clocks {
  set clock [sta::find_clock $clock_name]
  set sources [get_property [get_clocks $clock_name] sources]
  set port_name [get_name [lindex $sources 0]]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check clock_tree/$clock_name 0 "source $port_name is no connected port"
    continue
  }
  puts "check_clocks: tracing $clock_name from $port_name"
  set tree [trace_clock $bterm]

  # Read the slew of every pin of the tree
  set slews {}
  set unmeasured {}
  set unannotated 0
  set worst_by_kind {}
  set data_pins {}
  foreach entry $tree {
    lassign $entry kind name inversions
    if {$kind eq "data"} {
      lappend data_pins $name
      continue
    }
    set pin [sta_pin $kind $name]
    if {$kind in {port output gclk} && $pin ne "" && [dict exists $missing_parasitics [get_full_name $pin]]} {
      incr unannotated
    }
    set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
    set reached [expr {$pin eq "" ? "" : [get_property $pin clocks]}]
    if {![number $slew] || ![llength $reached]} {
      lappend unmeasured $name
      continue
    }
    lappend slews [list $slew $kind $name]
    if {![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 0]} {
      dict set worst_by_kind $kind [list $slew $name]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $max_clock_slew} {
      incr over
    }
  }
  if {[llength $data_pins]} {
    puts "check_clocks:   $clock_name reaches [llength $data_pins] data pins, not judged here: [lrange $data_pins 0 4]"
  }
  dict for {kind worst} $worst_by_kind {
    puts [format "check_clocks:   %-9s worst %6.1f ps at %s" $kind {*}$worst]
  }
  foreach entry [lrange $slews 0 9] {
    puts [format "check_clocks:   slew %6.1f ps at %s %s" {*}$entry]
  }
  check clock_parasitics/$clock_name [expr {$unannotated == 0}] "$unannotated tree nets without parasitics"
  check clock_reach/$clock_name [expr {[llength $unmeasured] == 0 && [llength $slews] > 0}] \
    "[llength $slews] tree pins timed, [llength $unmeasured] without clock or slew [lrange $unmeasured 0 4]"
  set worst_slew [expr {[llength $slews] ? [format %.1f [lindex $slews 0 0]] : "none"}]
  check clock_slew/$clock_name [expr {[llength $slews] > 0 && $over == 0}] \
    "worst $worst_slew ps at [lindex $slews 0 2], $over of [llength $slews] pins over $max_clock_slew ps"

  # Read the latency of the active edge at each register and SRAM
  # Core skew is judged as the spread of the late arrival over every register and SRAM clock pin of the clock, since
  # the SRAMs hang on the register tree's leaves. The pair skew that the timer reports is printed beside it only,
  # because it adds uncertainty and CRPR and includes the clock gates' enable checks.
  set latencies {}
  set edgeless {}
  foreach entry $tree {
    lassign $entry kind name inversions
    if {$kind ni {register sram}} continue
    set edge [active_edge $kind $name]
    if {$edge eq ""} {
      lappend edgeless $name
      continue
    }
    set source_edge [expr {$inversions % 2 ? [opposite $edge] : $edge}]
    set arrival [get_property [sta_pin $kind $name] arrival_max_$edge]
    if {![number $arrival]} {
      lappend edgeless $name
      continue
    }
    set latency [expr {$arrival - [sta::time_sta_ui [$clock time $source_edge]]}]
    lappend latencies [list $latency $kind $name]
  }
  set latencies [lsort -real -index 0 $latencies]
  set registers [lsearch -all -inline -index 1 $latencies register]
  set srams [lsearch -all -inline -index 1 $latencies sram]
  check clock_sinks/$clock_name [expr {[llength $latencies] > 0 && [llength $edgeless] == 0}] \
    "[llength $registers] registers and [llength $srams] SRAMs timed, [llength $edgeless] without a clock arrival [lrange $edgeless 0 4]"
  if {![llength $latencies]} continue
  foreach entry [lrange $latencies 0 2] {
    puts [format "check_clocks:   earliest %6.1f ps at %s %s" {*}$entry]
  }
  foreach entry [lrange $latencies end-2 end] {
    puts [format "check_clocks:   latest   %6.1f ps at %s %s" {*}$entry]
  }
  if {[llength $registers]} {
    puts [format "check_clocks:   registers alone %.1f to %.1f ps" [lindex $registers 0 0] [lindex $registers end 0]]
  }
  if {[llength $srams]} {
    puts [format "check_clocks:   SRAMs alone %.1f to %.1f ps" [lindex $srams 0 0] [lindex $srams end 0]]
  }
  set spread [expr {[lindex $latencies end 0] - [lindex $latencies 0 0]}]
  check core_skew/$clock_name [expr {$spread <= $max_core_skew}] [format "%.1f ps from %.1f to %.1f ps, limit %.1f ps" \
    $spread [lindex $latencies 0 0] [lindex $latencies end 0] $max_core_skew]
}

# Print the pair skew over timed paths for information
# report_clock_skew stops on an unset variable when it is given -clocks in this OpenROAD, so it reports every clock.
puts "check_clocks: pair skew over timed paths, for information"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

puts "check_clocks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
