source [file join [file dirname [info script]] setup.tcl]

set sdc $root/constraints/vxc_func.sdc
if {[info exists ::env(VXC_SDC)]} {
  set sdc $::env(VXC_SDC)
}

read_db $build/floorplan/vxc_floorplan.odb
read_sdc $sdc
set_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# the timing-driven passes add buffers with no supply connection
global_connect
write_stage $build/place/vxc_place_global.odb
