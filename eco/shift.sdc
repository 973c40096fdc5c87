# B0 scan shift mode

# Read A0's shift constraints
source constraints/shift.sdc

# Raise hold uncertainty for the B0 stepping
# B0 takes the hold and slew correlation of the sister NIC's silicon, which adds 5 ps to every clock's hold.
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Tighten the transition limits for the B0 stepping
# The design-wide limit is tightened with the data-path one, because a pin that carries no clock's data (the scan
# controls under case analysis, for example) is judged against the design-wide limit alone.
set_max_transition 100 [current_design]
set_max_transition -data_path 100 [all_clocks]
