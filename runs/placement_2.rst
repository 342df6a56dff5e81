Second placed database
======================

P2 took commit 8aca307 (``OUT_FIFO_DEPTH`` 3, the crossbar select copied nine times
per bank, per-entry FIFO write enables, and the beam input's sequence compares
moved to the pin registers) through synthesis, floorplan, power grid and
placement, with 12 threads. The placement stage now buffers ``scan_en``, caps
fanout at 32 and repairs the worst setup paths (20 passes) before legalizing.
Figures are at SS with ideal clocks, 5% derates, 10% on the SRAMs and 28 ps of
uncertainty; those that involve the SRAMs are estimates.

Synthesis gave 88,510 cells. The die is 216.65 x 208.44 um at 56.0%, and
``make check-floorplan``, the gated-share check (85.5% of 14,385 core_clk flops
behind a regional gate) and the SLVT check (0 of 89,313 cells) pass.

The repair's own log shows where it started and stopped::

    0* | ... | -483.318 | -21094.4 | -147544.5 | 1796 | bank_slice\[1\].bank.read_status\[1\]
   20+ | ... | -269.437 | -18380.7 | -134689.2 | 1792 | bank_slice\[1\].bank.read_status\[1\]

and after legalization::

    worst slack max -238.83
    tns max -8725.80

==========  =========  ====================  ====================
worst (ps)  endpoints  start                 end
==========  =========  ====================  ====================
-238.8      27         bank_slice.arbiter    bank_slice.bank
-52.4       41         reader.port_reader    bank_slice.bank
-49.3       71         reader.port_reader    reader.port_reader
-43.7       265        beam_input.beam_in    beam_input.beam_in
-24.6       6          hop_output.hop_port   hop_output.hop_port
-18.8       3          reader.port_reader    bank SRAM
==========  =========  ====================  ====================

======================  ========  ========
figure                  P1        P2
======================  ========  ========
WNS (ps)                -212      -239
TNS (ns)                -155      -8.7
failing path families   7         12, all but one within -53 ps
======================  ========  ========

The crossbar and the beam input no longer bind. The worst family is now the
bank's status lookup: the arbiter's one-bit ``query_beam`` register selects which
beam's tags the bank compares, and it reaches its loads through six buffers
(about 650 ps) before the compare. The same cure as for the crossbar select
applies, copies of the register each steering a slice of the tags, and it is the
next RTL change. The target of -47 ps before the tree is not met yet.

Not run: the clock tree, hold, the shift mode, routing and everything after it.
