source [file join [file dirname [info script]] setup.tcl]

set sdc $root/constraints/vxc_func.sdc
if {[info exists ::env(VXC_SDC)]} {
  set sdc $::env(VXC_SDC)
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc report_paths {title args} {
  puts "\n$title"
  report_checks -corner ss -path_delay max -format full_clock_expanded -digits 1 {*}$args
}

proc unit_registers {unit} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match "*$unit*" [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

proc macro_pins {unit master pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$unit*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[string match $pin [[$iterm getMTerm] getName]]} {
          lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

read_db $build/place/vxc_place_global.odb
read_sdc $sdc
set_estimates
set_dont_use $dont_use

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Inputs under case analysis (scan_en, test_mode) are passed over by buffer_ports, and insert_buffer
# crashes on this flat database, so those get a buffer here. So do the scan inputs, which drive
# nothing until the scan stage connects each buffer to the first register of its chain.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {$name in {clk ring_clk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0 && ![string match scan_in* $name]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer input_buffer_$base]
  set buffered [odb::dbNet_create $block ${base}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "port $name: buffer [$buffer getName]"
}

# core reset tree, in place of the chain that timing-driven global placement buffered
source $flow_dir/reset_tree.tcl

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage $build/place/vxc_place.odb

# size and utilization
set micron [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
puts [format "placed: %d cells, %d taps, cell area %.1f um2, utilization %.1f%%" \
  $cells $taps $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_paths "worst paths" -group_path_count 3

set parent_out [macro_pins u_union_find fakeram7_2048x39 rd_out*]
set parent_address [macro_pins u_union_find fakeram7_2048x39 addr_in*]
report_paths "union-find chase" -through $parent_out -to $parent_address

set hash_out [macro_pins u_hasher fakeram_256x64 rd_out*]
report_paths "hash select" -through $hash_out

set hash_in [macro_pins u_hasher fakeram_256x64 wd_in*]
report_paths "hash bank data" -to $hash_in

set scheduler_registers [unit_registers u_scheduler]
report_paths "hash lookup" -through $hash_out -to $scheduler_registers

set store_out [macro_pins u_point_store fakeram_256x64 rd_out*]
report_paths "point store read" -through $store_out
set store_registers [unit_registers u_point_store]
set lane_registers [unit_registers u_lane]
if {[llength $store_registers] && [llength $lane_registers]} {
  report_paths "broadcast" -from $store_registers -to $lane_registers
} else {
  puts "\nbroadcast: not reported, the netlist has no point store or lane register names"
}
