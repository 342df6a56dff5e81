# A copy of a database with a clock tree in which one port gate's clock input
# is delayed by a chain of buffers, which the trunk record must report as spread

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib {INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate [$block findInst {port_region\[0\].port_gate.gate}]
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
lassign [$gate getLocation] x y
for {set step 0} {$step < 8} {incr step} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spread_delay_$step]
    set output [odb::dbNet_create $block spread_delay_net_$step]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(OUTPUT)
