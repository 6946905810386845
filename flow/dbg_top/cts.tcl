source flow/common.tcl
source flow/dbg_top/setup.tcl

read_corner_views $macro_lefs $macro_libs $fast_macro_libs
read_db $build_dir/3_place.odb
read_sdc constraints/dbg_top.func.sdc
flow_constraints
set_wire_values
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the tree builder would put the SRAMs on a tree of their own with the tiles, clocked apart from
# the registers that read them, so their clock pins leave the clock here and join the built tree
# near the pin (hang_macro_clock)
set block [ord::get_db_block]
set ram_readers [dict create]
set ram_clock_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $ram_masters} continue
  set clock [[$inst findITerm clk] getNet]
  set reader [first_register_reading $inst]
  if {$reader eq ""} {
    error "cts: [$inst getName] feeds no register"
  }
  dict set ram_readers [$inst getName] $reader
  if {![dict exists $ram_clock_registers [$clock getName]]} {
    set registers {}
    foreach iterm [$clock getITerms] {
      if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [[$iterm getInst] getName]
      }
    }
    dict set ram_clock_registers [$clock getName] $registers
  }
  dict set ram_clocks [$inst getName] [$clock getName]
  [$inst findITerm clk] disconnect
}

# large clock gates split
split_clock_gates 128 64
detailed_placement
estimate_parasitics -placement

# one tree a clock from its port, skew bounded so that port registers stay near the mean arrival,
# and the tiles' clock pins counted at their views' insertion delay
set tree_args {-root_buf BUFx24_ASAP7_75t_L
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 30}
if {![run_hook clock_tree]} {
  clock_tree_synthesis {*}$tree_args
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set index 0
dict for {name reader} $ram_readers {
  hang_macro_clock $name [dict get $ram_clock_registers [dict get $ram_clocks $name]] $reader clkbuf_ram_$index
  incr index
}
set_propagated_clock [all_clocks]

# port budgets count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_sdc constraints/dbg_top.func.sdc
flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

# repair, setup before hold, at both corners
repair_timing -setup -setup_margin 10
# Hold is repaired to the constraints' own uncertainty and no further, because the delay that it
# adds on the rasterizer inputs comes off their setup at SS about 2.4 times over.
if {![run_hook hold_repair]} {
  repair_timing -hold -hold_margin 0
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
foreach clock {clk clk_reg} {
  puts [format "cts: mean register arrival of %s %.1f ps" $clock [mean_clock_arrival $clock SS]]
}
report_tile_clock_pins

report_stage 4_cts
save_stage 4_cts
