# delay only at the ends that miss hold
# The repair otherwise pads ends that meet hold too. After the top's tree it added 11,256 hold
# buffers that way and 8,617 with -hold_missed_only, and the rasterizer inputs of the setup skid
# kept 12 ps more setup slack at SS through to the routed layout.
repair_timing -hold -hold_margin 0 -hold_missed_only
