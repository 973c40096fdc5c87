# Parasitic extraction with the platform's cut resistances
# flow/rc.tcl raises the V2 and V3 resistance for the global-route estimate, which stands for the extra vias that the
# detailed router places, and set_layer_rc writes that into the technology of every checkpoint. An extraction reads
# each routed via, so it takes the platform's own resistance per cut, from the platform's setRC.tcl. Without this the
# extracted resistance of signal nets was 1.42 times that of the sign-off extraction on run r12b (median over 69,127
# nets), and the flow read setup 38 ps worse than sign-off.

# Set every cut layer that the platform's setRC.tcl names to its resistance there (kohm in the file, ohm in the
# technology), and stop if the file holds none
proc set_platform_cut_resistance {} {
  set file $::platform_dir/setRC.tcl
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  foreach {match layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 70 "$file names cut layer $layer, which the technology lacks"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 71 "$file gives no cut resistance"
  }
  puts "extract: $count cut layers at the platform's resistance from $file"
}

# Extract the routed wires of the design in memory with the platform's rules and write them to a SPEF file
proc extract_wires {spef} {
  set_platform_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  file delete $::top_name.totCap
}
