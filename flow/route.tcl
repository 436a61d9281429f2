source [file join [file dirname [info script]] setup.tcl]
# pinned, so that a rerun routes and repairs the same way
set_thread_count 8

set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}
set stage_dir $build/route
if {[info exists ::env(ROUTE_DIR)]} {
  set stage_dir $::env(ROUTE_DIR)
}
file mkdir $stage_dir

if {$step eq "global"} {
  set input $build/cts/vxc_repair.odb
  if {[info exists ::env(ROUTE_INPUT)]} {
    set input $::env(ROUTE_INPUT)
  }
  read_db $input
  set ::clock_tree_built 1
  read_sdc $root/constraints/vxc_func.sdc
  set_estimates

  # signals and clocks stay on M2 to M7, because M8 and M9 carry the grid
  set_routing_layers -signal M2-M7 -clock M4-M7

  # M2 carries the followpin rails and most pin escapes, and M3 the short
  # hops between neighbours, so both keep more spare tracks for the router
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15

  # global_route stops on any overflow left, before detailed routing
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $stage_dir/vxc_congestion.rpt -verbose

  # Setup and hold again, on global-route parasitics. The repair stage judges wires by placement estimates,
  # which missed long nets by up to 55 ps: after a repair stage at +17.9/+20.4 ps, the global routes of the
  # load-rate RTL (ba6c1dd) read -33.2/-34.5 ps (vxc/vxc_tall), on the queue's take decision and on the
  # union-find's chase to the parent array. Repaired here, both read about +11 ps, with 21 and 26 buffers more
  # (runs/load_rate_place.rst, eighth pass). Cells move, so their nets are routed again incrementally.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  estimate_parasitics -global_routing
  puts "\nglobal routes, before repair"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
  repair_timing -hold -hold_margin 10 -max_utilization 70
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $stage_dir/vxc_congestion_repair.rpt
  puts "\nglobal routes, after repair"

  # antennas
  repair_antennas -iterations 3
  check_placement -verbose

  # timing on global-route parasitics
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -corner ss -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3

  write_stage $stage_dir/vxc_groute.odb
  exit
}

read_db $stage_dir/vxc_groute.odb
set ::clock_tree_built 1
read_sdc $root/constraints/vxc_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $stage_dir/vxc_route_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/vxc_antennas.rpt

write_stage $stage_dir/vxc_route.odb
