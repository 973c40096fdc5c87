# Parasitic extraction of the routed design
source flow/settings.tcl
set_thread_count $threads
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/5_3_vt.odb"}]
set spef $::env(SPEF)
set rules $platform_dir/rcx_patterns.rules

# Stop on a missing input
foreach input [list $database $rules] {
  if {![file exists $input]} {
    puts "extract_parasitics: FAIL inputs ($input is missing)"
    exit 1
  }
}

# Read the routed design
puts "extract_parasitics: reading $database"
read_db $database
set block [ord::get_db_block]

# Refuse a design whose signal nets carry no detailed routing
# Extraction of an unrouted net gives pin capacitance only, which would pass every slew and skew limit.
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted] > 0 || $routed == 0} {
  puts "extract_parasitics: FAIL routing ($routed nets routed, [llength $unrouted] without wires [lrange $unrouted 0 4])"
  exit 1
}
puts "extract_parasitics: $routed signal nets routed"

# Extract with the platform's rules, which hold one process corner, and its resistance per cut
source flow/extract.tcl
puts "extract_parasitics: extracting with $rules"
extract_wires $spef
puts "extract_parasitics: wrote $spef"
