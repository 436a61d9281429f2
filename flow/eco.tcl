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
# functional session then sizes up the drivers of nets near the slew limit on the extracted wires, repairs slew,
# capacitance and hold, and routes the whole layout again.
set mode func
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
if {$mode eq "shift"} {
  read_db $route_dir/vxc_route.odb
} else {
  read_db $eco_dir/vxc_eco_shift.odb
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

# The SDC comes after the parasitics: its port delays follow the mean clock arrival that it measures when
# read, and on estimated wires that picked a reference register 9 ps off sign-off's at FF (runs/signoff_third.rst).
set ::clock_tree_built 1
read_sdc $root/constraints/vxc_$mode.sdc
if {$mode eq "shift"} {
  # As in the repair stage: scan_en is left free, so that the scan and the functional inputs of every
  # register are timed, and kept off the ring registers, where the crossing bound would apply.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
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

# Hold repair keeps this margin in ps, for the change that routing every net again brings. Shift mode keeps
# more: its repair comes before the functional session routes every net again, and the third layout's one
# shift miss moved from -2.2 ps in this stage to -5.05 ps at sign-off (runs/signoff_third.rst).
if {$mode eq "shift"} {
  set hold_margin 10
} else {
  set hold_margin 5
}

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
    write_stage $eco_dir/vxc_eco_shift.odb
  } else {
    # a copy, since the database in memory has lost the router's patches to the extraction
    puts "no shift-mode hold miss; the routed database is passed on unchanged"
    file delete $eco_dir/vxc_eco_shift.changed
    file copy -force $route_dir/vxc_route.odb $eco_dir/vxc_eco_shift.odb
  }
  exit
}

puts "\nrouted database, func mode"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The resizer reads no extracted parasitics: judged on wire-load models, repair_design found 2 of 6 slew misses
# on the third layout. Routing every net again then took one net from 243.7 ps to 340.5 ps (17.0 to 24.3 fF
# of wire), so a net passes here only under 70% of the limit. The drivers of the rest are sized up on the
# extracted wires, a step a round, before repair_design.
set slew_share 0.7

# pins of the slew report, as {pin limit slew}; a row that does not parse stops the stage
proc slew_rows {violators} {
  sta::redirect_string_begin
  if {$violators} {
    report_check_types -max_slew -violators
  } else {
    report_check_types -max_slew
  }
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [string match "---*" $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+( \((VIOLATED|MET)\))?$} $line -> pin limit slew]} {
      error "slew report line not understood: $line"
    }
    lappend rows [list $pin $limit $slew]
  }
  return $rows
}

# The next larger drive of a master of the same family and threshold, or else the same cell at the next
# lower threshold (R, L, SL), or "".
proc larger_drive {master} {
  set pattern {^(.+?x)([0-9p]+)(f?)(_ASAP7_75t_)([A-Z]+)$}
  if {![regexp $pattern $master -> stem drive flag infix vt]} {
    return ""
  }
  set suffix $infix$vt
  set own [string map {p .} $drive]
  set best ""
  foreach cell [get_lib_cells */${stem}*${suffix}] {
    set name [get_name $cell]
    if {![regexp $pattern $name -> other_stem other_drive other_flag]} continue
    if {$other_stem ne $stem || $other_flag ne $flag} continue
    # the platform's dont-use sizes
    if {[string match *x1p* $name] || [string match *xp* $name]} continue
    set value [string map {p .} $other_drive]
    if {$value > $own && ($best eq "" || $value < [lindex $best 1])} {
      set best [list $name $value]
    }
  }
  if {$best ne ""} {
    return [lindex $best 0]
  }
  set faster [dict get {R L L SL SL {}} $vt]
  if {$faster ne "" && [llength [get_lib_cells -quiet */${stem}${drive}${flag}${infix}${faster}]] > 0} {
    return ${stem}${drive}${flag}${infix}${faster}
  }
  return ""
}

# drivers of the nets with a pin over the share of the limit, each once
proc slew_drivers {share} {
  set worst [slew_rows 0]
  if {[llength $worst] != 1} {
    error "slew report gave [llength $worst] worst pins"
  }
  set limit [lindex $worst 0 1]
  set_max_transition [expr {$share * $limit}] [current_design]
  set rows [slew_rows 1]
  set_max_transition $limit [current_design]
  set drivers {}
  foreach row $rows {
    set net [get_nets -of_objects [get_pins [lindex $row 0]]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "slew: net [get_full_name $net] has [llength $driver] drivers"
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# one step up for each driver that has one; returns how many changed
proc size_up_slew_drivers {share} {
  set sized 0
  foreach inst [slew_drivers $share] {
    set master [[$inst getMaster] getName]
    set larger [larger_drive $master]
    if {$larger eq ""} {
      puts "slew: [$inst getName] ($master) has no larger drive or lower threshold"
      continue
    }
    replace_cell [$inst getName] $larger
    puts "slew: [$inst getName] $master -> $larger"
    incr sized
  }
  return $sized
}

# Loads over the slew limit on a net whose driver has no larger drive move to a new buffer at their centroid.
# In the tenth run, net2780 of vxc_tall, a load enable of 124 pins in a 19 x 13 um box, read 401 ps against
# 320 ps at its far pins on the extracted wires of the functional session's route, behind a BUFx24 at the lowest
# threshold; it had passed the placement and global-route estimates (runs/signoff_tenth.rst). Returns how many
# nets were split.
proc split_slow_loads {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set by_net {}
  foreach row [slew_rows 1] {
    set pin [get_pins [lindex $row 0]]
    if {[get_property $pin direction] ne "input"} continue
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set split 0
  dict for {net_name pins} $by_net {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "slew: net $net_name has [llength $driver] drivers"
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[larger_drive [[$inst getMaster] getName]] ne ""} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins] / $micron}]
    set y [expr {$sum_y / [llength $pins] / $micron}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split
    puts [format "slew: %d loads of %s (driver %s) moved to a BUFx12f at (%.2f, %.2f)" \
      [llength $pins] $net_name [$inst getName] $x $y]
    incr split
  }
  return $split
}

# the shift session leaves this file when it changed the database
set shift_changed [file exists $eco_dir/vxc_eco_shift.changed]
set slew_near [llength [slew_drivers $slew_share]]
puts "$slew_near nets over [expr {round($slew_share * 100)}]% of the slew limit"
if {![violations] && !$shift_changed && $slew_near == 0} {
  puts "nothing to repair; the routed database is passed on unchanged"
  file copy -force $eco_dir/vxc_eco_shift.odb $eco_dir/vxc_eco.odb
  exit
}

# One pass sizes, repairs and routes every net again, which moves every wire, so the pass repeats on the
# extracted wires of the new layout until no pin is over the slew limit.
proc repair_and_route {pass share hold_margin eco_dir} {
  global_route -start_incremental
  for {set round 1} {$round <= 3} {incr round} {
    set sized [size_up_slew_drivers $share]
    puts "pass $pass, slew round $round: $sized drivers sized up"
    if {$sized == 0} break
  }
  puts "pass $pass: [split_slow_loads] nets split"
  repair_design
  repair_timing -hold -hold_margin $hold_margin -max_utilization 70
  detailed_placement
  check_placement -verbose

  # A detailed_route over the old wires of the touched nets alone left 1.4 million violations and then
  # crashed (runs/signoff_fixes.rst). The global routes are updated incrementally, every signal and clock
  # wire is taken out, and the whole layout is routed again from the guides.
  global_route -end_incremental -congestion_report_file $eco_dir/vxc_eco_congestion_$pass.rpt
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "pass $pass: $rerouted nets routed again"
  detailed_route -output_drc $eco_dir/vxc_eco_drc_$pass.rpt -verbose 1
  check_antennas -report_file $eco_dir/vxc_eco_antennas.rpt

  # Extraction drops the router's patches, so each pass writes its layout first. A later pass routes every
  # net again and writes over it.
  write_stage $eco_dir/vxc_eco.odb

  # timing of the patched layout
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $eco_dir/vxc_eco.spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $eco_dir/vxc_eco.spef
  }
  puts "\npass $pass, patched database, func mode"
  report_check_types -max_slew -max_capacitance -violators
  violations
  set worst [lindex [slew_rows 0] 0]
  puts [format "pass %d: worst slew %.1f ps at %s, limit %.1f ps, %d pins over" $pass \
    [lindex $worst 2] [lindex $worst 0] [lindex $worst 1] [llength [slew_rows 1]]]
  return [llength [slew_rows 1]]
}

for {set pass 1} {true} {incr pass} {
  set over [repair_and_route $pass $slew_share $hold_margin $eco_dir]
  if {$over == 0} break
  if {$pass == 3} {
    error "$over pins over the slew limit after $pass passes"
  }
}
