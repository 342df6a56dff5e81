# Slew pass on the routed database after the hold pass (5_eco_hold.odb to
# 5_eco_slew.odb)
#
# The timing part of flow/eco.tcl once more, in a folder of its own where
# 5_eco_hold.odb stands as the part's input, with only its second slew pass:
# repair_design with 10% margin. The hold pass leaves that pass out (see
# flow/eco_hold.tcl), and in R12 sign-off then found 10 pins over 320 ps at
# SS, the worst 342.8 ps at beam_input[12].beam_in.sample_seq[10] D.

set path $::env(PROJECT_ROOT)/flow/eco.tcl
set file [open $path]
set script [read $file]
close $file

# The part's first repair steps go, from its first slew repair to its first
# hold repair, and so does its second hold repair.
foreach {first last} {
    "    repair_design\n    elapsed repair_design\n" "    elapsed \"repair_timing -hold\"\n"
    "    # Hold again\n" "    elapsed \"repair_timing -hold, second pass\"\n"
} {
    set start [string first $first $script]
    set end [string first $last $script $start]
    if {$start < 0 || $end < 0 || [string first $first $script [expr {$start + 1}]] >= 0} {
        error "$path: the repair step from '[string trim $first]' was not found once"
    }
    set script [string replace $script $start [expr {$end + [string length $last] - 1}]]
}

set ::env(ECO_PART) timing
uplevel #0 $script
