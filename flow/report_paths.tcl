# Worst setup paths, and the same paths grouped by start and end module
# Needs report_stage set by the stage that sources it.

report_checks -corner slow -path_delay max -group_path_count 20 -format end \
    > $build/reports/${report_stage}_paths.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/${report_stage}_worst.txt

# A module is the instance path without its indices and its leaf name, so
# bank_slice[3].arbiter.grant_reg counts as bank_slice.arbiter.
proc path_module {pin} {
    if {[$pin is_top_level_port]} {
        return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
    }
    set name [get_full_name [$pin instance]]
    set parts [split [regsub -all {\\?\[\d+\\?\]} $name {}] .]
    if {[llength $parts] > 1} {
        set parts [lrange $parts 0 end-1]
    }
    return [join $parts .]
}

set groups [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set key [list [path_module [get_property $path startpoint]] [path_module [get_property $path endpoint]]]
    set slack [$path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}

set rows {}
dict for {key value} $groups {
    lappend rows [concat $value $key]
}
set report [open $build/reports/${report_stage}_modules.txt w]
puts $report [format "%-10s %-9s %-40s %s" "worst ps" endpoints "start module" "end module"]
foreach row [lsort -real -index 1 $rows] {
    lassign $row count worst start end
    puts $report [format "%-10.1f %-9d %-40s %s" [sta::time_sta_ui $worst] $count $start $end]
}
close $report
