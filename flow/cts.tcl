source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

set input_odb $build/cts/vxc_scan.odb
if {[info exists ::env(CTS_INPUT)]} {
  set input_odb $::env(CTS_INPUT)
}
set output_odb $build/cts/vxc_cts.odb
if {[info exists ::env(CTS_OUTPUT)]} {
  set output_odb $::env(CTS_OUTPUT)
}

read_db $input_odb
read_sdc $root/constraints/vxc_func.sdc
set_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_SL

proc create_buffer {name master x y input_net output_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder puts the SRAMs on a macro tree of their own and clocks them early.
# Their clock pins are taken off before the tree and given drivers of their own after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# Trunk. A root buffer at the clk port drives one wire to a hub at the middle of the core
# registers, where the clock gates and one buffer for the ungated registers sit side by
# side. Each branch then starts one gate or buffer delay after the hub.
set clock_net [$block findNet clk]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach register [all_registers -clock clk -cells] {
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set hub_x [expr {$sum_x / $sinks}]
set hub_y [expr {$sum_y / $sinks}]
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + $micron}]
puts [format "clock trunk from (%.1f, %.1f) to the hub at (%.1f, %.1f)" \
  [expr {$root_x / $micron}] [expr {$root_y / $micron}] [expr {$hub_x / $micron}] [expr {$hub_y / $micron}]]

set loads [$clock_net getITerms]
set trunk [create_buffer clk_root BUFx16f_ASAP7_75t_SL $root_x $root_y $clock_net clk_trunk]
set register_net [create_buffer clk_hub $clock_buffer $hub_x $hub_y $trunk clk_registers]

set branch_roots [list [[$block findInst clk_hub] findITerm A]]
set offset 1
foreach iterm $loads {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $trunk
    $inst setLocation [expr {round($hub_x + $offset * $micron)}] [expr {round($hub_y)}]
    incr offset 2
    lappend branch_roots $iterm
  } else {
    $iterm connect $register_net
  }
}

set branch_nets {}
foreach root $branch_roots {
  foreach iterm [[$root getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend branch_nets [[$iterm getNet] getName]
    }
  }
}
puts "clock branches: $branch_nets"

clock_tree_synthesis -clk_nets [concat $branch_nets ring_clk] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -dont_use_dummy_load

# The tree builder leaves the trunk unbuffered. In vxc_tall the trunk net, from the clk port to the hub and its
# clock gates, is longer than the resizer's limit for the tree buffer, and a repeater on it took 9.6 ps off
# every register's insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# leaf buffers below a clock net, those that drive registers
proc leaf_buffers {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend pending $output
    }
  }
  return $leaves
}

# An SRAM clock pin loads about as much as 40 register clock pins. Each SRAM gets a buffer
# beside its pin, fed one level above the nearest leaf buffer of its own clock. The long feed
# wire and the heavy pin then bring it close to the register leaves, a little early, which
# its input hold needs.
dict for {macro net_name} $macro_clocks {
  set inst [$block findInst $macro]
  set pin [$inst findITerm clk]
  lassign [pin_location $pin] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # buffer just outside the macro edge that holds the pin, clear of the halo
  set box [$inst getBBox]
  set clearance [expr {2 * $micron}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $clearance), [$core xMax] - $clearance)}]
  set y [expr {min(max($y, [$core yMin] + $clearance), [$core yMax] - $clearance)}]
  set name [string map {. _ \\ {} [ {} ] {}} [string range $macro 0 end-8]]
  set net [create_buffer clkbuf_$name $clock_buffer $x $y $feed clknet_$name]
  $pin connect $net
  puts [format "%s from %s, %.1f um from %s" $macro [$feed getName] [expr {$best_distance / double($micron)}] [$best getName]]
}

# late arrival of the rising clk edge at the slow corner, in ps
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock edge]} continue
    if {$corner ne "ss" || $clock ne "clk" || $edge ne "^"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# mean arrival of the registers below each branch net
proc branch_means {branch_nets} {
  set branch_of {}
  foreach name $branch_nets {
    dict set branch_of $name $name
  }
  set sums {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set path {}
    while {![dict exists $branch_of [$net getName]]} {
      lappend path [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        set net ""
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq ""} continue
    set branch [dict get $branch_of [$net getName]]
    foreach name $path {
      dict set branch_of $name $branch
    }
    dict lappend sums $branch [rise_arrival $pin]
  }
  set means {}
  dict for {branch arrivals} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Balance the branches. A branch that reaches its registers more than about two thirds of a
# buffer (14 ps) earlier than the latest gets one more buffer ahead of its gate, and the
# arrivals are read again.
set_propagated_clock [all_clocks]
set margin 14.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set means [branch_means $branch_nets]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  foreach root $branch_roots net_name $branch_nets {
    set mean [dict get $means $net_name]
    puts [format "branch %s: mean arrival %.1f ps" $net_name $mean]
    if {$latest - $mean < $margin} continue
    set inst [$root getInst]
    lassign [$inst getLocation] x y
    set feed [$root getNet]
    $root disconnect
    set delayed [create_buffer clkdelay_${round}_[$inst getName] $clock_buffer [expr {$x - $micron}] $y $feed clkdelay_${round}_$net_name]
    $root connect $delayed
    incr added
  }
  if {!$added} break
}

report_clock_skew -setup -scenes ss -digits 1
detailed_placement
check_placement -verbose
write_stage $output_odb
