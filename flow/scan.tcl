# Scan flop swap
source flow/open.tcl
open_checkpoint 2_4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of its drive, keeping its name and nets
# The kit's scan flops have QN only, like the plain flops that synthesis maps to, so every net stays as it is.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_$suffix] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Stop if a flop is left that has no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
      ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 20 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to scan flops"
save_checkpoint 2_5_scan
