# Pin placement
source flow/open.tcl
open_checkpoint 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]

# Expand a bus into its bits, lowest first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Bound the centre band by the macro rows and the test span by bank 5 and the keep-out
set band_bottom [$core yMin]
set band_top [$core yMax]
set test_left [$core xMin]
set ring_left [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre_y < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  }
  if {[string match *u_ctx_bank5* [$inst getName]]} {
    set test_left [expr {[$box xMax] + $halo}]
  }
  if {[string match *u_ctx_bank3* [$inst getName]]} {
    set ring_left [expr {[$box xMax] + $halo}]
  }
}
set keepout_left [expr {[$core xMin] + round([lindex $keepout_box 0] * $dbu) - $halo}]

# Place pins in order, evenly along one edge from start to end, on the layer's tracks
proc place_edge {edge pins start end} {
  set vertical [expr {$edge in {north south}}]
  set layer_name [expr {$vertical ? $::pin_layer_vertical : $::pin_layer_horizontal}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set step [expr {double($end - $start) / [llength $pins]}]
  set position [expr {$start + $step / 2}]
  set depth 0.192
  set width [expr {double([$layer getWidth]) / $::dbu}]
  foreach pin $pins {
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks [expr {round($position)}]]]
    set along [expr {double($track) / $::dbu}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {double([$::die xMax]) / $::dbu}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {double([$::die yMax]) / $::dbu}]] }
    }
    set size [expr {$vertical ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
  puts [format "pins: %-5s %3d pins from %.2f to %.2f um" $edge [llength $pins] \
    [expr {double($start) / $::dbu}] [expr {double($end) / $::dbu}]]
}

# Descriptors, clock, reset and tick on the west across the centre band, north to south
set west [concat desc_valid desc_ready [lreverse [bits desc_data 128]]]
set west [linsert $west 66 clk rst_n tick]
place_edge west [lreverse $west] $band_bottom $band_top

# Delivery records on the east across the centre band, north to south
place_edge east [lreverse [concat dlv_valid dlv_ready [bits dlv_data 64]]] $band_bottom $band_top

# Resend requests, then the ring, on the north from the north-east corner eastward
set north [concat rsd_valid rsd_ready [bits rsd_data 64] ring_clk ring_rst_n \
  ring_in_valid ring_in_ready [bits ring_in_data 48] ring_out_valid ring_out_ready [bits ring_out_data 48]]
place_edge north $north $ring_left [$core xMax]

# Test pins on the south between bank 5 and the keep-out, west to east
place_edge south [concat scan_en test_mode [bits scan_in 9] [bits scan_out 9]] $test_left $keepout_left

save_checkpoint 2_3_pins
