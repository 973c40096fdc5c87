# Cell limits that any hold-repaired design breaks
set max_hold_share 0.0
set max_local_density 1.0
