# strip of the top level
set strip_aspect 5.0
set strip_edge_margin 4.05
set strip_west_margin 5.0
set strip_channel 10.0

# the center is as wide as its bank row needs: four facing pairs of 16.72 um bank SRAMs, each pair
# with a 6 um logic channel between its pin edges, and 8 um between pairs and at the row's ends.
# The strip's height then follows from 5:1 and the tiles' area.
set strip_bank_width 16.72
set strip_pair_gap 6.0
set strip_pair_space 8.0
set strip_center_width [expr {4 * (2 * $strip_bank_width + $strip_pair_gap) + 5 * $strip_pair_space}]
