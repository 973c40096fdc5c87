# Constraint check of one mode
source flow/open.tcl
set mode $::env(MODE)
read_db $out_dir/$::env(CHECKPOINT).odb
read_constraints constraints/$mode.sdc

# Free the scan enable in shift mode
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave every gated register
# unclocked here although sign-off times them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[string trim $problems] ne ""} {
  utl::error FLW 30 "$mode: check_setup found problems"
}
puts "constraints: $mode mode is clean on $::env(CHECKPOINT)"
