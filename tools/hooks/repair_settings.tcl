# Repair prices area low against speed. At the default price repair stopped some 40 ps short
# after the tree, with paths still open to sizing and buffering.
set_opt_config -area_per_period 20
# The top, at 31% utilization, prices area higher still and goes on closing the ends within reach:
# at the price of 20 its placement repair stopped at -16.9 ps on the dealer queue's row starts and
# the lanes' folds, and its routed repair at -3.1 ps in bank 4's loop; at 30 with the reachable ends
# closed, placement ends at +23.2 ps and the routed top at +4.6 ps setup and +5.4 ps hold.
if {$::design eq "dbg_top"} {
  set_opt_config -area_per_period 30 -close_reachable 1
}
