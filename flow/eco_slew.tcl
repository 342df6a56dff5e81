# Slew pass on the routed database after the hold pass (5_eco_hold.odb to
# 5_eco_slew.odb)
#
# The timing part of flow/eco.tcl once more, in a folder of its own where
# 5_eco_hold.odb stands as the part's input, with only its second slew and
# hold pass: repair_design with 10% margin, a repair of the pins that the
# extraction still shows over the limit, and hold with 12 ps margin. The
# hold pass leaves the slew pass out (see flow/eco_hold.tcl), and in R12
# sign-off then found 10 pins over 320 ps at SS, the worst 342.8 ps at beam_input[12].beam_in.sample_seq[10] D. Those
# pins read the same in this stage's extraction, but repair_design judges the
# nets it works on from placement and left them as they were: a BUFx4f input
# buffer at the west edge drives that pin 94 um away, and OAI22x1 gates, the
# largest of their kind, drive single loads 23 um away.

set path $::env(PROJECT_ROOT)/flow/eco.tcl
set file [open $path]
set script [read $file]
close $file

# The part's first repair steps go, from its first slew repair to its first
# hold repair. Its second hold repair stays, for the paths that the new
# buffers make faster.
foreach {first last} {
    "    repair_design\n    elapsed repair_design\n" "    elapsed \"repair_timing -hold\"\n"
} {
    set start [string first $first $script]
    set end [string first $last $script $start]
    if {$start < 0 || $end < 0 || [string first $first $script [expr {$start + 1}]] >= 0} {
        error "$path: the repair step from '[string trim $first]' was not found once"
    }
    set script [string replace $script $start [expr {$end + [string length $last] - 1}]]
}

# Pins over the limit as extracted
# Each slow net gets a BUFx6f beside its driver. A larger driver in place of
# an input buffer sped up its input path: in R12 the input buffer of
# beam_seq[202], a BUFx4f stepped up to BUFx10, took hold at FF on that path
# to -24.3 ps, and the hold repair after it did not mend it.
set repair {    repair_design -slew_margin 10 -cap_margin 10
    set slow_nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 305.0} {
            set net [get_nets -of_objects $pin]
            if {$net ne ""} {
                dict set slow_nets [get_full_name $net] $net
            }
        }
    }
    set slew_buffers 0
    dict for {name net} $slow_nets {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set master [expr {$driver eq "" ? "" : [get_property [get_cells -of_objects $driver] ref_name]}]
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$db_net eq "NULL"} {
            error "net $name not found in the database"
        }
        # The buffer stands at the driver, so that the weak driver sees one
        # short wire and the buffer drives the long one.
        set source [$db_net getFirstOutput]
        if {$source ne "NULL"} {
            set box [[$source getInst] getBBox]
        } else {
            set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set count [expr {[llength [$db_net getITerms]] - ($source ne "NULL")}]
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -net $net -buffer_cell BUFx6f_ASAP7_75t_R \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name slew_buffer_$slew_buffers -net_name slew_net_$slew_buffers
        puts "  slew: $name, driven by [expr {$master eq "" ? "a port" : $master}], buffered at the driver for its $count loads"
        incr slew_buffers
    }
    puts "ECO: [dict size $slow_nets] nets over 305 ps as extracted, $slew_buffers buffered"
}
set line "    repair_design -slew_margin 10 -cap_margin 10\n"
if {[string first $line $script] < 0 || [string first $line $script [expr {[string first $line $script] + 1}]] >= 0} {
    error "$path: the second slew repair was not found once"
}
set script [string map [list $line "$repair\n"] $script]

set ::env(ECO_PART) timing
uplevel #0 $script
