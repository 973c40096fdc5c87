# Netlist and DEF views
source flow/settings.tcl
set_thread_count $threads
set database $::env(ODB)
set out_dir $::env(VIEWS_OUT)

# Read the routed design
if {![file exists $database]} {
  puts "views: FAIL netlist, $database is missing"
  exit 1
}
puts "views: reading $database"
read_db $database
set block [ord::get_db_block]

# List the masters that carry no signal, such as fillers, decaps and taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} continue
  set signals [lsearch -all -inline -not -exact [lmap mterm [$master getMTerms] { $mterm getSigType }] POWER]
  set signals [lsearch -all -inline -not -exact $signals GROUND]
  if {[llength $signals] == 0} {
    dict set physical $name 1
  }
}
puts "views: left out of the logical netlist: [lsort [dict keys $physical]]"

# Write the logical netlist and the one with supplies
write_verilog -remove_cells [dict keys $physical] $out_dir/$top_name.v
puts "views: wrote $out_dir/$top_name.v"
write_verilog -include_pwr_gnd $out_dir/${top_name}_pg.v
puts "views: wrote $out_dir/${top_name}_pg.v"

# Write the DEF
write_def $out_dir/$top_name.def
puts "views: wrote $out_dir/$top_name.def"
