# Lemur-BHA scan shift mode, in ps and fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tod_clk -period 10000 [get_ports tod_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built once the tree exists and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is high for the whole shift, which also holds every regional
# clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros ship only a typical view, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# core_clk: beam inputs, hop ports and scan chains 0 to 15
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {beam_valid[*] beam_iq[*] beam_slot_start[*] beam_seq[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {beam_ready[*] hop_valid[*] hop_iq[*] hop_slot_start[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# tod_clk: frame strobe and slot count, scan chain 16
set tod_outside [at_mean_arrival tod_clk]
set tod_inputs [get_ports {tod_frame tod_slot[*] scan_in[16]}]
set_input_delay {*}$tod_outside -max 3000 $tod_inputs
set_input_delay {*}$tod_outside -min 0 $tod_inputs
set_output_delay {*}$tod_outside -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$tod_outside -min 0 [get_ports {scan_out[16]}]

# ring_clk: register ring, scan chain 17
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[17]}]
set ring_outputs [get_ports {ring_out_* scan_out[17]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Each reset pin is asynchronous and reaches only its own two-flop
# synchronizer, so it is bounded by one core period and has no hold check.
foreach reset_port {core_rst_n tod_rst_n ring_rst_n} {
    set_max_delay -ignore_clock_latency 940 -from [get_ports $reset_port]
    set_false_path -hold -from [get_ports $reset_port]
}

# Crossings
# The shift clocks share a period but no phase. Scan chains never cross a
# clock, and the functional crossings keep their one-period bound and have no
# hold check.
foreach launch {core_clk tod_clk ring_clk} {
    foreach capture {core_clk tod_clk ring_clk} {
        if {$launch eq $capture} {
            continue
        }
        set_max_delay -ignore_clock_latency 940 -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
