source [file join [file dirname [info script]] setup.tcl]
# pinned, so that a rerun routes and repairs the same way
set_thread_count 8

set route_dir $build/route
if {[info exists ::env(ROUTE_DIR)]} {
  set route_dir $::env(ROUTE_DIR)
}
set eco_dir $build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir

read_db $route_dir/vxc_route.odb
set ::clock_tree_built 1
read_sdc $root/constraints/vxc_func.sdc
set_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted parasitics, a copy for each corner
# M8 and M9 carry no resistance in the platform, which stops the tools that read them
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/vxc_route.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $eco_dir/vxc_route.spef
}

proc violations {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "slew violations %d, capacitance violations %d, setup slack %.1f ps, hold slack %.1f ps" \
    $slew $capacitance $setup $hold]
  return [expr {$slew + $capacitance > 0 || $setup < 0 || $hold < 0}]
}

puts "\nrouted database"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {![violations]} {
  puts "nothing to repair; the routed database is passed on unchanged"
  write_stage $eco_dir/vxc_eco.odb
  exit
}

set block [ord::get_db_block]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
check_placement -verbose

# A detailed_route over the old wires of the touched nets alone left 1.4 million violations and then
# crashed (runs/signoff_fixes.rst). The global routes are updated incrementally, every signal and clock
# wire is taken out, and the whole layout is routed again from the guides.
global_route -end_incremental -congestion_report_file $eco_dir/vxc_eco_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "$rerouted nets routed again"
detailed_route -output_drc $eco_dir/vxc_eco_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/vxc_eco_antennas.rpt

write_stage $eco_dir/vxc_eco.odb

# timing of the patched layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/vxc_eco.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $eco_dir/vxc_eco.spef
}
puts "\npatched database"
report_check_types -max_slew -max_capacitance -violators
violations
