# strip of the top level
set strip_aspect 5.0
set strip_edge_margin 4.05
set strip_west_margin 5.0
set strip_channel 10.0
# two setup SRAMs with the dispatcher between them, and four facing pairs of bank SRAMs
set strip_center_width 216.0
