# Register names of the final database: give the write-back buffer's row-1 choice registers their RTL names
# The RTL declares u_wb_buffer's choice_select as two 12-bit rows. Synthesis's memory pass widens the two-row memory
# into one 24-bit register (Yosys reports "Widening base width of memory u_wb_buffer.choice_select ... by factor 2"),
# so the flops of row 1, bit k, are named choice_select[0][12+k]. The netlist-to-RTL comparison pairs registers by
# name, finds no register for row 1 and reads everything it feeds as differing. This stage renames those 12 flops to
# choice_select[1][k] and changes nothing else: no cell, pin, net, wire or placement. The logic is unchanged, which
# the equivalence check against the synthesized netlist confirms on the renamed database.
# It stops if any flop is missing or a new name is taken, so it never renames part of the set, and it extracts the
# unchanged wires again so that the SPEF names the new instances.
source flow/settings.tcl
source flow/open.tcl
source flow/repair_common.tcl
source flow/extract.tcl

set start_db [parameter NAMES_START_DB $out_dir/5_2_4_vt.odb]
set result_name [parameter NAMES_RESULT 5_3_vt]
set flop_suffix {$_SDFF_PN0_}

# Old and new instance names; the database keeps the brackets escaped
set renames {}
for {set k 0} {$k < 12} {incr k} {
  lappend renames "u_wb_buffer.choice_select\\\[0\\\]\\\[[expr {12 + $k}]\\\]$flop_suffix" \
    "u_wb_buffer.choice_select\\\[1\\\]\\\[$k\\\]$flop_suffix"
}

read_db $start_db
set block [ord::get_db_block]
progress "opened $start_db"

# Check every name before renaming any
set problems {}
foreach {old new} $renames {
  set inst [$block findInst $old]
  if {$inst eq "NULL"} {
    lappend problems "no flop $old"
  } elseif {![string match "SDF*" [[$inst getMaster] getName]]} {
    lappend problems "$old is a [[$inst getMaster] getName], not a scan flop"
  }
  if {[$block findInst $new] ne "NULL"} {
    lappend problems "$new already exists"
  }
}
if {[llength $problems]} {
  utl::error FLW 90 "register names: [llength $problems] problems: [join $problems {; }]"
}

foreach {old new} $renames {
  [$block findInst $old] rename $new
  puts "names: $old -> $new"
}
puts "names: [expr {[llength $renames] / 2}] flops renamed"

save_checkpoint $result_name
write_def $out_dir/$result_name.def
write_verilog $out_dir/$result_name.v
extract_wires $out_dir/$result_name.spef
progress "saved $out_dir/$result_name.odb"
