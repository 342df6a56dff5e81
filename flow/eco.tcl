# Timing ECO on the routed database with extracted parasitics

set step_start [clock seconds]
proc elapsed {step} {
    set now [clock seconds]
    puts [format "ECO step %s: %d s" $step [expr {$now - $::step_start}]]
    set ::step_start $now
}

set ::clock_tree_built 1
set stage_database $::env(BUILD_DIR)/5_route.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
elapsed load

# Incremental global route
# It starts ahead of the first change, so that the global router sees every
# net that the repair touches.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
elapsed "global route start"

# Net names
# A SPEF node is written as net:index, which reads as a pin where an instance
# has the net's name, so such nets are renamed now rather than in the final
# stage.
proc rename_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }
}
rename_nets

# Extraction
# RCX rewrites every wire of the block in its own order, and the detailed
# router reads wires in that form as broken routes (R1's ECO route went from
# no markers to 3.6 million in its first iteration). Each database is
# therefore extracted by a separate openroad run, and this session keeps the
# wires as the router wrote them. The kit has one rule set, so the same SPEF
# is read for each corner.
proc extract {database spef} {
    set stem [file rootname $spef]_extract
    file delete -force $spef
    set script [open $stem.tcl w]
    puts $script "read_db $database"
    puts $script "proc rename_nets {} {[info body rename_nets]}"
    puts $script rename_nets
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    exec openroad -no_init -threads [ord::thread_count] -exit $stem.tcl >& $stem.log
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc report_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts "Timing $label:\
        setup at slow WNS [picoseconds [sta::worst_slack_scene $slow max]] TNS [picoseconds [sta::total_negative_slack_scene_cmd $slow max]],\
        hold at fast WNS [picoseconds [sta::worst_slack_scene $fast min]] TNS [picoseconds [sta::total_negative_slack_scene_cmd $fast min]],\
        hold at slow WNS [picoseconds [sta::worst_slack_scene $slow min]] TNS [picoseconds [sta::total_negative_slack_scene_cmd $slow min]],\
        setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
}

extract $stage_database $build/5_route.spef
elapsed extraction

# Nets that the repair creates or changes are estimated from placement until
# the next extraction. Setting the source alone keeps the extracted
# parasitics of every other net, which estimate_parasitics would overwrite.
est::set_parasitics_src placement

# Timing before the repair
# The functional constraints hold scan_en low. With scan_en free the shift
# paths are timed as well, and they are the ones the hold repair must see.
report_slack "before, functional"
unset_case_analysis [get_ports scan_en]
report_slack "before, scan_en free"
elapsed "timing before"

# Cells and pins before the repair
# Filler and decap go first, to leave the free sites to new and larger cells.
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
        set wired_before([$net getName]) [expr {[$net getWire] ne "NULL"}]
    }
}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]
elapsed "cell and pin lists"

# Output port buffers
# Every switching port must meet a buffer. A scan chain that ends beside its
# pin drives the port straight from its last flop (R2: nine scan outputs).
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    buffer_output_port $port port_out_buffer_$port_buffers
    incr port_buffers
}
puts "ECO: $port_buffers output ports buffered"

# Repair
repair_design
elapsed repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
elapsed "repair_timing -setup"
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
elapsed "repair_timing -hold"
set_case_analysis 0 [get_ports scan_en]

# Changed cells
set added 0
set resized 0
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        incr added
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        lappend unchanged $inst
    }
}
set removed [expr {$cells_before + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed"

# Nothing to repair
# The routed database then goes on unchanged, with its own filler and wires.
if {$added + $resized + $removed == 0} {
    file copy -force $stage_database $build/5_eco.odb
    file copy -force $build/5_route.spef $build/5_eco.spef
    puts "ECO: nothing to repair, 5_eco.odb is a copy of 5_route.odb"
    elapsed copy
    exit
}

# Legalize new and resized cells only
set locked {}
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
elapsed legalization

global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
elapsed "global route"

# Old wires of every net whose pins changed or moved
# The global router has already removed the wires of the nets that it routed
# again, a few of them with unchanged pins.
set changed {}
set global_only {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        if {$wire eq "NULL" && $wired_before($name)} {
            lappend global_only $name
        }
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}

# Nets with a pin that the router found without access point
# The router can stop with DRT-1231 on a net that the ECO left alone. Such a
# net is written to the list below, and the next run routes it again with
# the changed nets, which lets the router find new access to its pins.
set access_list $build/reports/5_eco_access_nets.txt
set access_nets {}
if {[file exists $access_list]} {
    set list_file [open $access_list]
    foreach name [split [read $list_file] \n] {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || $name in $changed || $name in $access_nets} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend access_nets $name
    }
    close $list_file
}

set list_file [open $build/reports/5_eco_nets.txt w]
puts $list_file [join [concat $changed $global_only $access_nets] \n]
close $list_file
puts "ECO nets to route: [llength $changed] with changed pins,\
    [llength $global_only] more unwired by the global router,\
    [llength $access_nets] for pin access"

# Filler and decap
# They go back before the route, as in the detailed route stage, because the
# decap's M1 shapes must be seen by the router.
place_fill
elapsed "wires and filler"

# Detailed route of the changed nets
proc marker_count {report} {
    if {![file exists $report]} {
        return "unknown, no report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
set route_log $build/reports/5_eco_route.log
utl::teeFileBegin $route_log
set route_failed [catch {
    detailed_route \
        -output_drc $build/reports/5_eco_drc.rpt \
        -droute_end_iter $iterations \
        -drc_report_iter_step 5 -verbose 1
} route_error]
utl::teeFileEnd
if {$route_failed} {
    set log_file [open $route_log]
    set route_text [read $log_file]
    close $log_file
    set list_file [open $access_list a]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            puts $list_file [[$iterm getNet] getName]
            puts "ECO: [[$iterm getNet] getName] added to $access_list"
        }
    }
    close $list_file
    error "detailed route stopped ($route_error)"
}
puts "Router markers: [marker_count $build/reports/5_eco_drc.rpt]"
elapsed "detailed route"

# Antennas
set antenna_nets [check_antennas -report_file $build/reports/5_eco_antennas.txt]
if {$antenna_nets} {
    repair_antennas
    detailed_route \
        -output_drc $build/reports/5_eco_drc.rpt \
        -droute_end_iter $iterations -verbose 1
    puts "Router markers: [marker_count $build/reports/5_eco_drc.rpt]"
    set antenna_nets [check_antennas -report_file $build/reports/5_eco_antennas.txt]
}
puts "Antenna nets: $antenna_nets"
elapsed antennas

# Names of the new nets
rename_nets
global_connect
write_db $build/5_eco.odb
elapsed write

# Timing after the repair, from a fresh extraction
extract $build/5_eco.odb $build/5_eco.spef
report_slack "after, functional"
unset_case_analysis [get_ports scan_en]
report_slack "after, scan_en free"
set_case_analysis 0 [get_ports scan_en]
report_design_area
elapsed "timing after"
