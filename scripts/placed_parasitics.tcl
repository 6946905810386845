set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# views of the top and its macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)

# wire estimate from the placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics: placement estimate written to $::env(SPEF)"
