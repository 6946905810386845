# Repair prices area low against speed. At the default price repair stopped some 40 ps short
# after the tree, with paths still open to sizing and buffering.
set_opt_config -area_per_period 20
