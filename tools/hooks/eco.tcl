# repair on extracted parasitics at both corners, route and extract again, and undo rounds that lose
repair_routed_timing -setup_margin 2 -hold_margin 3 \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
drt::check_drc -output_file $::report_dir/5_eco.drc.rpt
count_route_violations $::report_dir/5_eco.drc.rpt
