# Session setup for the OpenROAD stages
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $threads
set out_dir $::env(FLOW_OUT)

# Read the kit's LEF
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Read the Liberty of the slow corner, or of every corner that the stage names
# The cells come before the SRAMs, whose Liberty is in ns and pF, so that ps and fF are the session's units.
if {![info exists analysis_corners]} {
  set analysis_corners $slow_corner
}
if {[llength $analysis_corners] > 1} {
  define_corners {*}$analysis_corners
}
foreach corner $analysis_corners {
  set corner_args [expr {[llength $analysis_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_tags {
    foreach lib [cell_liberty $corner $vt] {
      read_liberty {*}$corner_args $lib
    }
  }
  foreach lib [macro_liberty] {
    read_liberty {*}$corner_args $lib
  }
}

# Read a mode's constraints and stop on any warning, which means a name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*} $messages warning]} {
    utl::error FLW 1 "$sdc: $warning"
  }
}

# Open the checkpoint of the stage before
proc open_checkpoint {name} {
  read_db $::out_dir/$name.odb
  read_constraints constraints/func.sdc
  source flow/rc.tcl
}

# Write this stage's checkpoint
proc save_checkpoint {name} {
  write_db $::out_dir/$name.odb
}
