# Hold pass on the repaired and routed database (5_eco.odb to 5_eco_hold.odb)
#
# The timing part of flow/eco.tcl runs once more on its own routed and
# extracted output, in a folder of its own where 5_eco.odb stands as the
# part's input, so that only the wires that it adds are estimated. In R12 the
# part's route had taken one input path (beam_iq[456] to
# beam_input[14].beam_in.sample_iq[8]) from +12.0 to -0.7 ps at FF. The
# part's second slew and hold pass is left out here: on that database it
# stopped with RSZ-0074 (a global route found to one of two pins) once the
# hold repair had added its buffers.

set path $::env(PROJECT_ROOT)/flow/eco.tcl
set file [open $path]
set script [read $file]
close $file

set first "    # Slew again, with margin\n"
set last "    elapsed \"repair_timing -hold, second pass\"\n"
set start [string first $first $script]
set end [string first $last $script]
if {$start < 0 || $end < $start || [string first $first $script [expr {$start + 1}]] >= 0} {
    error "$path: the second slew and hold pass was not found once"
}
set script [string replace $script $start [expr {$end + [string length $last] - 1}]]

set ::env(ECO_PART) timing
uplevel #0 $script
