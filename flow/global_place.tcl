# Global placement: clock gates at their taps, the central band's density cap, scan chains

set stage_database $::env(BUILD_DIR)/3_pdn.odb
source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Trunk taps
# The trunk rises through the gap between the south bank pairs and runs
# along the middle of the central band. Each pair gate sits on it at the
# mouth of its pair's channel, each port gate at the east end of the band.
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    regexp {bank_slice\\?\[(\d+)} [$sram getName] -> bank
    set box($bank) [$sram getBBox]
}
set band_middle [expr {([$box(4) yMax] + [$box(0) yMin]) / 2}]
set trunk_x [expr {([$box(5) xMax] + [$box(6) xMin]) / 2}]
set east_end [expr {[$box(7) xMax] + [dbu $macro_halo]}]
set gate_step [dbu 1.62]

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    if {[regexp {pair_region\\?\[(\d+)} [$gate getName] -> pair]} {
        set x [expr {([$box([expr {2 * $pair}]) xMax] + [$box([expr {2 * $pair + 1}]) xMin]) / 2}]
        set y [expr {$pair < 2 ? $band_middle + $gate_step : $band_middle - 2 * $gate_step}]
    } elseif {[regexp {port_region\\?\[(\d+)} [$gate getName] -> port]} {
        set x $east_end
        set y [expr {$band_middle + (1 - $port) * $gate_step}]
    } else {
        error "clock gate [$gate getName] belongs to no region"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$y >= [$row_box yMin] && $y < [$row_box yMax] && $x >= [$row_box xMin] && $x < [$row_box xMax]} {
            set site [[$row getSite] getWidth]
            set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
            $gate setOrient [$row getOrient]
            $gate setLocation $x [$row_box yMin]
            $gate setPlacementStatus FIRM
        }
    }
    if {[$gate getPlacementStatus] ne "FIRM"} {
        error "no row under the tap of [$gate getName]"
    }
}
puts [format "Trunk: x %.2f um, band middle %.2f um" [um $trunk_x] [um $band_middle]]

# Central band
# The crossbar converges here, so global placement may fill at most half of
# it. The legalizer takes a partial blockage for a full one, so the blockage
# lives only as long as global placement.
set band_bottom [expr {[$box(4) yMax] + [dbu $macro_halo]}]
set band_top [expr {[$box(0) yMin] - [dbu $macro_halo]}]
set band [odb::dbBlockage_create $block [[$block getCoreArea] xMin] $band_bottom $east_end $band_top]
$band setMaxDensity [expr {100.0 * $central_band_density}]

# Global placement
global_placement -density 0.64 -timing_driven -timing_driven_net_reweight_overflow {50} -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $band

# Scan chains
source $::env(PROJECT_ROOT)/flow/scan_chains.tcl

write_db $build/4_gpl.odb
