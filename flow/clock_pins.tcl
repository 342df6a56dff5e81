# Clock pin of a core_clk register or macro, or NULL for any other cell
proc register_clock_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        return [$inst findITerm CLK]
    } elseif {$master eq "fakeram_256x128"} {
        return [$inst findITerm clk]
    } elseif {$master eq "fakeregfile_128x64"} {
        return [$inst findITerm rclk]
    }
    return NULL
}
