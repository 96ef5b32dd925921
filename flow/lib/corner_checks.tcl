# Constraint check in a session with several corners

# There check_setup also names every input port that reaches nothing as an unconstrained endpoint, which
# it does not with one corner. Such a port is left out of the list when its net joins no pin, and every
# other line still stops the stage.
proc check_corner_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set lines [split [string trim [read $file]] \n]
    close $file
    set block [ord::get_db_block]
    set gaps {}
    set loose 0
    foreach line $lines {
        set name [string trim $line]
        if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
        # as check_constraints: a block model's note that two of its inputs meet inside it (STA-3792)
        if {[string match *STA-3792* $line]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            incr loose
            continue
        }
        if {$name ne ""} { lappend gaps $line }
    }
    if {[llength $gaps]} {
        puts [join $lines \n]
        error "constraints leave gaps, see $report"
    }
    set file [open $report w]
    puts $file "$loose ports that join no pin are left out of check_setup's list"
    close $file
    report_checks -unconstrained -format end -group_path_count 5 >> $report
}
