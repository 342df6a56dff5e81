# Share of core_clk flops behind a regional clock gate, on any database of the flow.
# Usage: DATABASE=build/lemur_bha/4_place.odb openroad -no_init -exit scripts/gated_share.tcl
# or NETLIST=file.v TOP=name for a netlist linked against the kit's views.
# The limit (at least 75%) is the specification's.

if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
set block [ord::get_db_block]

# Walk from a clock pin back to its root through buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none ""]
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$instance getName]]
        }
        set input ""
        foreach pin [$instance getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set input $pin
            }
        }
        if {$input eq "" || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list other $master]
        }
        set net [$input getNet]
    }
    return [list none ""]
}

set gated 0
set ungated 0
set other 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
        continue
    }
    set clock_pin [$instance findITerm CLK]
    lassign [clock_root $clock_pin] kind name
    if {$kind eq "gate"} {
        set gate_root [clock_root [[$block findInst $name] findITerm CLK]]
        if {[lindex $gate_root 1] eq "core_clk"} {
            incr gated
        } else {
            incr other
        }
    } elseif {$kind eq "port" && $name eq "core_clk"} {
        incr ungated
    } elseif {$kind eq "port"} {
        incr other
    } else {
        error "flop [$instance getName] has no traceable clock ($kind $name)"
    }
}

set total [expr {$gated + $ungated}]
if {$total == 0} {
    error "no core_clk flop found"
}
set share [expr {100.0 * $gated / $total}]
puts [format "core_clk flops: %d, behind a regional gate: %d (%.1f%%), ungated: %d; flops on other clocks: %d" \
    $total $gated $share $ungated $other]
if {$share < 75.0} {
    puts "GATED SHARE FAIL: below the specification's 75%"
    exit 1
}
puts "GATED SHARE PASS"
