# repair on extracted parasitics at both corners, route and extract again, and undo rounds that lose
# Hold gets delay only at the ends that miss by the margin, so that no end that meets it is padded.
# Padding put 1,142 buffers around three ends and the router then redid 8,300 nets. The margin of
# 3 ps stays because the router's extraction reads short nets with more capacitance than the sign-off
# extraction, and hold there 0.5 to 2.9 ps better.
repair_routed_timing -setup_margin 2 -hold_margin 3 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
drt::check_drc -output_file $::report_dir/5_eco.drc.rpt
count_route_violations $::report_dir/5_eco.drc.rpt
