# Hand-off views of the final database: netlist and abstract once, timing model at one corner
#
# Each corner's timing model is written in a session of its own, since with both corners loaded the
# fast model gets the slow clock-to-output.

source flow/backend.tcl
set corner $::env(FLOW_CORNERS)
read_libraries
read_db $build_dir/final/6_final.odb
set_stage_rules
set views $build_dir/views
file mkdir $views

# Netlist and abstract
if {$corner eq "ss"} {
    write_verilog $views/cordoba_fdb.v
    write_abstract_lef -bloat_occupied_layers $views/cordoba_fdb.lef
}

# Timing model
# The port loads and drivers of the constraints would be counted into every arc, so the model is
# written from the parasitics and clocks alone.
read_spef $build_dir/final/6_final.spef
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/final/6_final.spef
set_load 0 [all_inputs]
set_load 0 [all_outputs]
set_input_transition 0 [all_inputs]
write_timing_model -library_name cordoba_fdb_$corner -cell_name cordoba_fdb $views/cordoba_fdb_$corner.lib
