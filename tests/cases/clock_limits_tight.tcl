# Clock limits far below any real tree
set max_clock_slew 1.0
set max_core_skew 1.0
