# Resize and repair
source flow/open.tcl
open_checkpoint 3_place_global

set block [ord::get_db_block]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Buffer the inputs that buffer_ports leaves out, which are those under case analysis
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name input_buffer_$name \
    -net_name input_$name
  puts "resize: buffered input [$bterm getName]"
}

# Repair slew, capacitance and fanout with the scan controls free
# Under case analysis their nets carry no transition, so repair would leave scan_en on one buffer for every flop.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Repair setup in LVT, then let SLVT in on the paths that still fail
# The LVT pass works on the worst fifth of the failing endpoints, which bounds its run time. The SLVT pass takes
# every failing endpoint, since by then only a few thousand picoseconds of TNS are left.
repair_timing -setup -repair_tns 20 -skip_last_gasp
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100

# Report the threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "resize: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt_share}]]
if {$slvt_share > $max_slvt_share} {
  utl::warn FLW 40 [format "SLVT share %.1f%% is over %.0f%%" \
    [expr {100.0 * $slvt_share}] [expr {100.0 * $max_slvt_share}]]
}
report_worst_slack -max
report_tns
save_checkpoint 3_resize
