# Swap LVT cells to their SLVT twins until three in ten cells are SLVT
set library_db [ord::get_db]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
  }
}
set wanted [expr {int(0.3 * [llength $cells]) + 1}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$library_db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "check_cells: swapped $swapped cells to SLVT"
