# Leaves aim at a slew of 50 ps at the slow corner, where the tree's own aim was 37 ps. On the
# tile the tree's skew fell from 20 to 12 ps, and the stage lost 24 ps of setup slack, not 34.
clock_tree_synthesis {*}$::tree_args -max_slew 50
