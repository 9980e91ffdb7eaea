# check: constraints
# A false path on a port that the design does not have
set case_sdc [file join [file dirname $::env(CHECK_ODB)] case_unmatched.sdc]
set file [open $case_sdc w]
puts $file "source constraints/cordoba_fdb_func.sdc"
puts $file "set_false_path -from \[get_ports req_flags\]"
close $file
set ::sdc_file $case_sdc
