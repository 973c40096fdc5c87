# Timing view of one corner and mode
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $threads
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(ODB)
set spef $::env(SPEF)
set sdc $::env(SDC)

# Stop on a missing input
foreach input [list $database $spef $sdc] {
  if {![file exists $input]} {
    puts "views: FAIL $corner $mode, $input is missing"
    exit 1
  }
}

# Read one corner's Liberty only
# With several corners in one session, the fast model takes the slow corner's clock-to-output and hides hold
# misses at the top.
puts "views: $corner $mode, reading the $corner Liberty"
foreach vt $vt_tags {
  foreach library [cell_liberty $corner $vt] {
    read_liberty $library
  }
}
foreach library [macro_liberty] {
  read_liberty $library
}

# Read the routed design and its parasitics
puts "views: $corner $mode, reading $database and $spef"
read_db $database
read_spef $spef

# Keep the driving cells out of the timing model
# write_timing_model counts an input's driver into each arc from that input, and the top times its own driver too.
# On run r07 at SS the clock port's driver made clock-to-output about 29 ps late and the data inputs' drivers made
# their hold requirements 4 to 9 ps low, which hides hold misses at the top. The constraints view keeps the data inputs'
# drivers, found after the constraints have created their clocks.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  if {[info exists ::env(LIBERTY)]} {
    return
  }
  set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
  ::sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# Read the mode's constraints with the tree built
puts "views: $corner $mode, reading $sdc"
set clock_tree_built 1
read_sdc $sdc

# Report the latency that the model carries, and the worst slack
foreach clock {clk ring_clk} {
  puts [format "views: %s %s, mean latency of %s at its registers %.1f ps" $corner $mode $clock \
    [mean_clock_arrival $clock]]
}
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "views: %s %s, worst %s slack %.1f ps" $corner $mode $side $slack]
}

# Write the constraints as the timer holds them
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
  puts "views: wrote $::env(SDC_OUT)"
}

# Write the timing model
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $::env(LIBERTY)
  puts "views: wrote $::env(LIBERTY)"
}
