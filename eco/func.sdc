# B0 functional mode

# Read A0's functional constraints
source constraints/func.sdc

# Raise hold uncertainty for the B0 stepping
# B0 takes the hold and slew correlation of the sister NIC's silicon, which adds 5 ps to every clock's hold.
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Tighten the data transition limit for the B0 stepping
set_max_transition -data_path 100 [all_clocks]
