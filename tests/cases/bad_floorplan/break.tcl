# A copy of a placed database with six floorplan faults, which the floorplan check must report

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Bank 1 turned so that its pins leave the channel
set sram [$block findInst {bank_slice\[1\].bank.memory.memory}]
$sram setPlacementStatus PLACED
$sram setOrient R180

# Plan RAM 1 turned on its side
set plan [$block findInst {plan_copy\[1\].plan_ram.register_file}]
$plan setPlacementStatus PLACED
$plan setOrient R90

# Beam 0's valid pin on the east edge
set die [$block getDieArea]
place_pin -pin_name {beam_valid[0]} -layer M4 \
    -location [list [ord::dbu_to_microns [$die xMax]] 100.0] -pin_size {0.2 0.024} -force_to_die_boundary

# Thirty thousand cells packed into the central band
set south [[$block findInst {bank_slice\[4\].bank.memory.memory}] getBBox]
set step 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [incr step] > 30000} {
        continue
    }
    $inst setLocation [expr {[$south xMin] + ($step % 300) * 300}] [expr {[$south yMax] + 2500 + ($step / 300) * 270}]
}

# Scan chain 3 cut after its scan input
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    $iterm disconnect
}

# A netlist that starts over the outline's utilization
[odb::dbDoubleProperty_find $block start_utilization] setValue 0.5606

write_db $::env(BUILD_DIR)/bad_floorplan.odb
