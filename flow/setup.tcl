# Libraries, corners, design and parasitics for every stage

source $::env(PROJECT_ROOT)/flow/settings.tcl

set project $::env(PROJECT_ROOT)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set thresholds {RVT LVT SLVT}
source $platform/liberty_suppressions.tcl

# Slow and fast corners
# The macros have only a typical view, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt $thresholds {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Design: the netlist for the first stage, a database after it
if {[info exists stage_database]} {
    read_db $stage_database
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        set tag [string map {VT ""} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $build/1_synth.v
    link_design lemur_bha
}
read_sdc $project/constraints/func.sdc

# Cells the repair steps leave alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Parasitics
# The platform gives M8 and M9 no resistance, which stops power analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Filler and decap on every free site, in every threshold
proc place_fill {} {
    set masters {}
    foreach vt $::thresholds {
        set tag [string map {VT ""} $vt]
        foreach stem {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend masters ${stem}_ASAP7_75t_$tag
        }
    }
    filler_placement $masters
    global_connect
    check_placement -verbose
}

# A buffer between an output port and the net that drives it, at the pin
proc buffer_output_port {port name} {
    set block [ord::get_db_block]
    set net [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
}
