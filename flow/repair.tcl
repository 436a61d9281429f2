source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

set mode func
if {[info exists ::env(REPAIR_MODE)]} {
  set mode $::env(REPAIR_MODE)
}
set input_odb $build/cts/vxc_cts.odb
if {[info exists ::env(REPAIR_INPUT)]} {
  set input_odb $::env(REPAIR_INPUT)
}
set output_odb $build/cts/vxc_repair_$mode.odb
if {[info exists ::env(REPAIR_OUTPUT)]} {
  set output_odb $::env(REPAIR_OUTPUT)
}

read_db $input_odb

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/vxc_$mode.sdc

# OpenSTA passes no edge through a clock gate whose SE is held at 1, which would leave the
# gated registers out of shift-mode hold repair. The flow leaves scan_en free in shift mode,
# so both the scan and the functional inputs of every register get hold repair.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]

  # Freed, scan_en is an input on clk that also reaches the ring registers, where the clk to
  # ring_clk crossing bound of 888 ps would apply. At sign-off it is a constant in this mode.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

set_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc report_mode {title} {
  puts "\n$title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach {corner side} {ss max ff min} {
    puts "\nworst $side paths at $corner"
    report_checks -scenes $corner -path_delay $side -group_path_count 3 -format end -digits 1
  }
}

estimate_parasitics -placement
report_mode "before repair, $mode mode"

# hold keeps 10 ps for the step from placement estimates to extracted wires
set hold_margin 10

# Setup keeps 20 ps. The hash select paths cross from the banks to the hasher's logic, and their slack fell
# from +8.1 ps here to -14.5 ps at global routing in vxc_tall (runs/load_rate_place.rst).
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 70

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode "after repair, $mode mode"
report_checks -scenes ss -path_delay max -path_group clk -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -scenes ff -path_delay min -path_group clk -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

# cells and threshold voltage mix
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells: %d placed, %.1f um2, %d SLVT (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

write_stage $output_odb
