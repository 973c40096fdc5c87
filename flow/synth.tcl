# Synthesis
yosys -import
source flow/settings.tcl

set out_dir $::env(FLOW_OUT)
set rtl_files $::env(RTL_FILES)
set cell_libs [cell_liberty $slow_corner $synth_vt]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
set liberty_args [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]

# Read cells and macros as black boxes
foreach lib [concat $cell_libs [macro_liberty]] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Read the RTL
read_slang -D SYNTHESIS --top $top_name --ignore-assertions --keep-hierarchy {*}$rtl_files
hierarchy -check -top $top_name

# Keep the prefix and search trees apart until they are mapped
# Mapped together with the logic around them, ABC restructures these logarithmic trees into long chains.
foreach name $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $name$*
}

# Elaborate and flatten the rest
synth -top $top_name -flatten -noabc -run :fine
synth -top $top_name -flatten -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register bit it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty [lsearch -inline $cell_libs *SEQ*] {*}$dont_use_args
opt

# Map logic for the core clock
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.9"
close $channel

# Balance before mapping for delay
# Yosys's default ABC script rewrites for area and keeps the long OR chains that for loops leave, so this script
# balances the AIG first and maps after SOP balancing (&if -g).
set abc_commands {
  {&get -n} &st &b &syn2 {&if -g -K 6} &synch2 &nf &put
  {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}
}
set abc_script "+[string map {{ } ,} [join $abc_commands {;}]]"
abc -D $clock_period_ps -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Flatten the trees into the top
setattr -mod -unset keep_hierarchy *
flatten

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# Check and report
check -assert -mapped
set stat_args [concat {*}[lmap lib [concat $cell_libs [macro_liberty]] { list -liberty $lib }]]
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
