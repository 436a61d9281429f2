source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

set input_odb $build/place/vxc_place.odb
if {[info exists ::env(SCAN_INPUT)]} {
  set input_odb $::env(SCAN_INPUT)
}
set output_odb $build/cts/vxc_scan.odb
if {[info exists ::env(SCAN_OUTPUT)]} {
  set output_odb $::env(SCAN_OUTPUT)
}
set chain_file [file rootname $output_odb]_chains.csv

read_db $input_odb
read_sdc $root/constraints/vxc_func.sdc
set_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]

# scan registers by clock
proc scan_registers {clock} {
  set names {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set core_registers [scan_registers clk]
set ring_registers [scan_registers ring_clk]

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$scan_count != [llength $core_registers] + [llength $ring_registers]} {
  error "$scan_count scan registers, but [llength $core_registers] on clk and [llength $ring_registers] on ring_clk"
}
puts "scan registers: [llength $core_registers] on clk, [llength $ring_registers] on ring_clk"

# Order the registers of one clock along a serpentine of horizontal bands. The first stage of a
# synchronizer is tied to its second stage, so it is never the last register of a chain and in
# shift mode it still feeds only the next flop of its synchronizer.
proc serpentine {names} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(1.0, 2.0 * sqrt($area / [llength $names]))}]

  set followers {}
  foreach name $names {
    if {[string match *.first_stage_reg* $name]} {
      set second [string map {.first_stage_reg .sync_out_reg} $name]
      if {$second ni $names} {
        error "synchronizer stage $name has no second stage $second on the same clock"
      }
      dict set followers $name $second
    }
  }
  set seconds [dict values $followers]

  set keyed {}
  foreach name $names {
    if {$name in $seconds} continue
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }

  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set name [lindex $entry 2]
    lappend order $name
    if {[dict exists $followers $name]} {
      lappend order [dict get $followers $name]
    }
  }
  return $order
}

# cut an ordered list into chains of equal length, never between two stages of a synchronizer
proc cut_chains {order count} {
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {round(double([llength $order]) * ($chain + 1) / $count) - 1}]
    if {[string match *.first_stage_reg* [lindex $order $end]]} {
      incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

set chains [cut_chains [serpentine $core_registers] 8]
lappend chains [serpentine $ring_registers]

proc output_net {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm QN] getNet]
}

proc chain_length {chain} {
  set block [ord::get_db_block]
  set length 0
  set previous {}
  foreach name $chain {
    set point [[$block findInst $name] getLocation]
    if {[llength $previous]} {
      incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

# Stitch each chain from scan_in to scan_out. The scan_out ports keep their synthesized output
# buffers, whose inputs move from the tie-off to the last register of the chain.
set tie_nets {}
set file [open $chain_file w]
puts $file "chain,clock,registers,inversions,length_um,first,last"
set index 0
foreach chain $chains {
  set source_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set port_loads [$source_net getITerms]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_in\[$index\] has no port buffer"
  }
  set source_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  foreach name $chain {
    set scan_input [[$block findInst $name] findITerm SI]
    set tie [$scan_input getNet]
    if {$tie ne "NULL"} {
      dict set tie_nets [$tie getName] 1
      $scan_input disconnect
    }
    $scan_input connect $source_net
    set source_net [output_net $name]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  dict set tie_nets [[$buffer_input getNet] getName] 1
  $buffer_input disconnect
  $buffer_input connect $source_net

  set clock [expr {$index < 8 ? "clk" : "ring_clk"}]
  set length [chain_length $chain]
  puts $file [format "%d,%s,%d,%d,%.0f,%s,%s" $index $clock [llength $chain] [llength $chain] $length [lindex $chain 0] [lindex $chain end]]
  puts [format "chain %d on %s: %d registers, %.0f um between registers" $index $clock [llength $chain] $length]
  incr index
}
close $file

# remove the tie-off tree that no longer drives anything
set pending [dict keys $tie_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![string match TIE* $master] && ![string match BUF* $master]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  puts "removed [$driver getName] ($master)"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# Placement buffered the tie-off for its thousands of scan inputs. The few constant inputs that
# are left hang on that tree over long wires, so the tree is taken out and each of them gets a
# tie cell of its own beside it.
proc tie_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set buffer_output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [[$buffer_output getNet] getBTerms]] == 0} {
      lappend ::tie_buffers $inst
      lappend loads {*}[tie_loads [$buffer_output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  set ::tie_buffers {}
  set tie_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  set loads [tie_loads $tie_net]
  foreach buffer $::tie_buffers {
    set buffer_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  foreach load $loads {
    if {[$load getNet] ne $tie_net} {
      $load disconnect
      $load connect $tie_net
    }
  }
  puts "[$inst getName] ($master): [llength $loads] constant inputs, [llength $::tie_buffers] buffers removed"
  dict set tie_masters $master 1
}
foreach master [dict keys $tie_masters] {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 0.5 $master/$port
}

# Electrical repair of the new scan nets. The functional constraints hold scan_en at 0, under
# which repair_design leaves its 6,000 and more loads on one wire, so it is freed here to get a
# buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_stage $output_odb
puts "wrote $chain_file"
