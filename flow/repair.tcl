# Timing repair after the tree: setup and hold at both corners

source flow/backend.tcl
load_clocked_stage cts.odb

summary_open tree
summary_line "after the tree, before repair"
timing_summary
summary_close
worst_path_reports $build_dir/reports/tree_paths.txt

# Setup
# The margin of 40 ps is about the step from A0 (925.9 ps) to B0 (888.8 ps).
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose

# Hold
# The SRAM clocks lead their pin registers, so no hold buffer goes on an SRAM input. The request
# inputs' hold counts from the mean clock arrival, and their early branch leaves about one delay
# cell for each. The margin covers the step from estimated to extracted parasitics.
repair_hold -hold_margin 15 -max_buffer_percent 40 -verbose

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Setup once more, for the cells that legalization moved
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect

summary_open repair
summary_line "after repair"
timing_summary
area_summary
summary_close
worst_path_reports $build_dir/reports/repair_paths.txt

save_stage repair.odb
