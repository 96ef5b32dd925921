# Layout tool commands that OpenROAD lacks, behind names that the flow scripts use

# repair that also buffers ports held by case analysis
proc repair_design_all_ports {} {
    repair_design -case_ports
}

# the failing paths as a table, for the run records
proc write_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
