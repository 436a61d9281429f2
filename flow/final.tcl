source [file join [file dirname [info script]] setup.tcl]
# pinned, so that a rerun routes and repairs the same way
set_thread_count 8

set eco_dir $build/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
set final_dir $build/final
if {[info exists ::env(FINAL_DIR)]} {
  set final_dir $::env(FINAL_DIR)
}
file mkdir $final_dir

read_db $eco_dir/vxc_eco.odb

# Fill every gap in the rows, in each threshold flavor, since a gap takes the flavor of its
# neighbours. Decap is left out because it can short to routed M1.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

# supplies of the added cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# extraction drops the router's patches, so the layout is written first
write_stage $final_dir/vxc_final.odb
write_def $final_dir/vxc_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/vxc_final.v

# extracted timing
# M8 and M9 carry no resistance in the platform, which stops the tools that read them
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/vxc_final.spef

set ::clock_tree_built 1
read_sdc $root/constraints/vxc_func.sdc

# each corner gets its own copy, or the fast corner keeps the first annotation
foreach corner {ss tt ff} {
  read_spef -corner $corner $final_dir/vxc_final.spef
}

puts "\nfinal timing, func mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -corner ss -path_delay max -format full_clock_expanded -digits 1 -group_path_count 5
report_checks -corner ff -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
