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

# Two sessions, one a mode, since OpenSTA holds one SDC at a time here. The shift session runs first and
# only repairs hold: it changes a few cells, so the functional session's extraction stays close. The
# functional session then repairs slew, capacitance and hold, and routes the whole layout again.
set mode func
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
if {$mode eq "shift"} {
  read_db $route_dir/vxc_route.odb
} else {
  read_db $eco_dir/vxc_eco_shift.odb
}
set ::clock_tree_built 1
read_sdc $root/constraints/vxc_$mode.sdc
if {$mode eq "shift"} {
  # As in the repair stage: scan_en is left free, so that the scan and the functional inputs of every
  # register are timed, and kept off the ring registers, where the crossing bound would apply.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}
set_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted parasitics, a copy for each corner
# M8 and M9 carry no resistance in the platform, which stops the tools that read them
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/vxc_route_$mode.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $eco_dir/vxc_route_$mode.spef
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

# hold repair keeps this margin in ps, for the change that routing every net again brings
set hold_margin 5

set block [ord::get_db_block]
if {$mode eq "shift"} {
  puts "\nrouted database, shift mode"
  report_worst_slack -min -digits 1
  report_checks -corner ff -path_delay min -format end -group_path_count 5 -digits 1
  if {[sta::worst_slack -min] < $hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -max_utilization 70
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $eco_dir/vxc_eco_shift_congestion.rpt
    # the old wires of the touched nets stay until the functional session routes every net again
    puts "\nshift mode after hold repair, on the old wires"
    report_worst_slack -min -digits 1
    set changed [open $eco_dir/vxc_eco_shift.changed w]
    puts $changed "hold repair in shift mode changed the routed database"
    close $changed
  } else {
    puts "no shift-mode hold miss; the routed database is passed on unchanged"
    file delete $eco_dir/vxc_eco_shift.changed
  }
  write_stage $eco_dir/vxc_eco_shift.odb
  exit
}

puts "\nrouted database, func mode"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# the shift session leaves this file when it changed the database
set shift_changed [file exists $eco_dir/vxc_eco_shift.changed]
if {![violations] && !$shift_changed} {
  puts "nothing to repair; the routed database is passed on unchanged"
  write_stage $eco_dir/vxc_eco.odb
  exit
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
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
# shift-mode timing of the patched layout is left to the final stage and sign-off
puts "\npatched database, func mode"
report_check_types -max_slew -max_capacitance -violators
violations
