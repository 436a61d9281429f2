set block [ord::get_db_block]

# loads of a net past any buffers; the buffers go into the named list
proc loads_past_buffers {net buffers_var} {
  upvar $buffers_var buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend loads {*}[loads_past_buffers [[$inst findITerm Y] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# the one register among a list of loads
proc register_load {loads what} {
  set registers {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] != 1} {
    error "reset tree: expected one register at $what, found [llength $registers]"
  }
  return [lindex $registers 0]
}

# synchronizer stages from the reset port
set reset_port rst_n
set bterm [$block findBTerm $reset_port]
if {$bterm eq "NULL"} {
  error "reset tree: no port $reset_port"
}
set ignored {}
set first_stage [register_load [loads_past_buffers [$bterm getNet] ignored] "port $reset_port"]
set second_loads {}
foreach iterm [loads_past_buffers [output_net $first_stage] ignored] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend second_loads {*}[loads_past_buffers [output_net $inst] ignored]
  } else {
    lappend second_loads $iterm
  }
}
set second_stage [register_load $second_loads "[$first_stage getName] output"]

# Hold delay at the first stage's D pin. In shift mode rst_n is timed for hold from the register of mean clock
# arrival, and the first stage's clock arrives about 30 ps after it at FF. In vxc the path stays over the
# repair stage's 10 ps margin on placement estimates, so nothing buffers it before routing: the ECO's shift
# session found -3.6 ps on the routed wires and repaired it to 10 ps, and routing every net again in the
# functional session took it to -4.1 ps in the eighth sign-off run (runs/signoff_eighth.rst). Three buffers
# beside the register, about 35 ps at FF, give it that margin from placement on. In vxc_tall the path reads
# -51 ps at the repair stage, which buffers it to 10 ps, so buffers here would only stand in for the repair's;
# it gets none, and its signed-off layout of that run is built unchanged. The buffers cost nothing in
# functional mode, where the path has no hold check and a bound of one core period (constraints/vxc_func.sdc).
set reset_delay_cells [dict get {vxc 3 vxc_tall 0} $level]
if {$reset_delay_cells > 0} {
  set first_d [$first_stage findITerm D]
  set first_d_net [$first_d getNet]
  set first_box [$first_stage getBBox]
  set first_x [expr {([$first_box xMin] + [$first_box xMax]) / 2}]
  set first_y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
  $first_d disconnect
  set delay_load $first_d
  set delay_nets {}
  for {set index [expr {$reset_delay_cells - 1}]} {$index >= 0} {incr index -1} {
    set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set delay_inst [odb::dbInst_create $block $delay_master reset_sync_delay_$index]
    $delay_inst setLocation [expr {$first_x - [$delay_master getWidth] / 2}] [expr {$first_y - [$delay_master getHeight] / 2}]
    $delay_inst setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block reset_sync_delay_${index}_out]
    [$delay_inst findITerm Y] connect $delay_net
    $delay_load connect $delay_net
    lappend delay_nets $delay_net
    set delay_load [$delay_inst findITerm A]
  }
  $delay_load connect $first_d_net
  # dont-touch, so that repair neither removes the chain nor buffers its nets again
  foreach net $delay_nets {
    $net setDoNotTouch 1
  }
  puts "reset tree: $reset_delay_cells delay buffers before [$first_stage getName]/D"
}

# The synchronized reset passes the test-mode bypass before it fans out, so the walk follows single
# loads from the second stage until a net reaches at least this many pins.
set minimum_sinks 1000
set root_net [output_net $second_stage]
set old_buffers {}
set sinks [loads_past_buffers $root_net old_buffers]
for {set step 0} {[llength $sinks] < $minimum_sinks} {incr step} {
  if {[llength $sinks] != 1 || $step == 4} {
    error "reset tree: no net of $minimum_sinks or more loads after [$second_stage getName]; stopped at [$root_net getName] with [llength $sinks]"
  }
  set root_net [output_net [[lindex $sinks 0] getInst]]
  set old_buffers {}
  set sinks [loads_past_buffers $root_net old_buffers]
}
foreach inst $old_buffers {
  if {[llength [[output_net $inst] getBTerms]]} {
    error "reset tree: buffer [$inst getName] drives a port"
  }
}
puts "reset tree: [$root_net getName] after [$second_stage getName], [llength $sinks] loads behind [llength $old_buffers] buffers"

# remove the placement buffers
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# items are {x y iterm}, an input pin at the middle of its cell
proc item {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc middle {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set count [expr {double([llength $items])}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / $count)}] [expr {round([tcl::mathop::+ {*}$ys] / $count)}]]
}

# 2^depth groups of equal size, each cut across its longer side
proc bisect {items depth} {
  if {$depth == 0} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  incr depth -1
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $depth] [bisect [lrange $sorted $half end] $depth]]
}

set tree_nets {}

# a buffer centred on x y that drives the given input pins; returns its input pin
proc tree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # A net named like its driver breaks readers of the netlist and the SPEF (Yosys refuses the cell, and
  # sign-off's extraction left all 299 tree nets without parasitics), so the net takes a suffix.
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  lappend ::tree_nets $net
  return [$inst findITerm A]
}

# whether a net reaches an output port or a clock gate, past any buffers
proc short_budget {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] && [short_budget [output_net [$iterm getInst]]]} {
      return 1
    }
  }
  return 0
}

# Gates that drive a handshake output or a clock gate's enable have only the port budget or the
# gate's early clock after them, so each gets a buffer of its own halfway from the source instead
# of hanging below the tree. Inverters start copies of the reset with fan-out of their own, so they
# join the tree two levels above the leaves, among the branch buffers.
set short_loads {}
set copies {}
set items {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[short_budget [output_net $inst]]} {
    lappend short_loads $iterm
    puts "reset tree: [$inst getName] drives a port or a clock gate"
  } elseif {[string match INV* [[$inst getMaster] getName]]} {
    lappend copies [item $iterm]
  } else {
    lappend items [item $iterm]
  }
}
puts "reset tree: [llength $copies] inverters start copies of the reset"

# Levels by bisection depth, leaves first. All the other loads sit below the same number of
# buffers: 2^8 leaves of about 19 loads, eight leaves under each of 32 branches, and four buffers
# under the root that take the inverters too.
set levels {
  8 BUFx4f_ASAP7_75t_L
  5 BUFx6f_ASAP7_75t_L
  2 BUFx12f_ASAP7_75t_L
}
set copy_depth 2
set leaf_loads [expr {[llength $items] / double(1 << [lindex $levels 0])}]
if {$leaf_loads < 8 || $leaf_loads > 32} {
  error [format "reset tree: %.1f loads per leaf buffer, outside 8 to 32" $leaf_loads]
}

foreach {depth master} $levels {
  if {$depth == $copy_depth} {
    lappend items {*}$copies
  }
  set next {}
  set sizes {}
  set index 0
  foreach group [bisect $items $depth] {
    lassign [middle $group] x y
    set input [tree_buffer reset_tree_${depth}_$index $master $x $y [lmap item $group {lindex $item 2}]]
    lappend next [list $x $y $input]
    lappend sizes [llength $group]
    incr index
  }
  set sizes [lsort -integer $sizes]
  puts "reset tree: level $depth, $index x $master, [lindex $sizes 0] to [lindex $sizes end] loads each"
  set items $next
}

# a strong buffer beside the bypass gate drives the root and the short-budget buffers
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set source [item $iterm]
  }
}
lassign $source source_x source_y
lassign [middle $items] x y
set inputs [list [tree_buffer reset_tree_root BUFx16f_ASAP7_75t_L $x $y [lmap item $items {lindex $item 2}]]]
set index 0
foreach iterm $short_loads {
  lassign [item $iterm] x y
  set x [expr {($x + $source_x) / 2}]
  set y [expr {($y + $source_y) / 2}]
  lappend inputs [tree_buffer reset_tree_short_$index BUFx12f_ASAP7_75t_L $x $y [list $iterm]]
  incr index
}
set input [tree_buffer reset_tree_source BUFx16f_ASAP7_75t_L $source_x $source_y $inputs]
$input connect $root_net

# Every tree net is marked dont-touch, so that later repair may size the tree's buffers but never
# buffers its nets again or rebuilds them into a chain.
foreach net [concat $tree_nets [list $root_net]] {
  $net setDoNotTouch 1
}
puts "reset tree: source buffer with the root and $index gates of short budget"
