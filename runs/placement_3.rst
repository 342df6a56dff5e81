Third placed database
=====================

P3 took commit d9d135a through synthesis, floorplan, power grid and placement
with 8 threads. Two things changed from P2. The bank now works out each beam's
read status from that beam's own registers and lets ``query_beam`` pick one of
the two results at the end, so the one-bit select no longer fans out into the
tag compares. And the placement stage repairs every failing endpoint for up to
10 passes instead of only the worst one. Figures are at SS with ideal clocks,
scan flops, the regional gates, 5% derates, 10% on the SRAMs and 28 ps of
uncertainty.

Synthesis gave 89,803 cells (22,897 um2 with the macros). The outline from 56%
is a die of 218.59 x 208.44 um and a core of 214.27 x 204.12 um (cells
12,453 um2, taps 236 um2, macros 11,798 um2, aspect 1.049).

The repair started from the bank status family and ended here::

    0* | ... | -395.112 | -15462.3 | -134294.5 | 1832 | bank_slice\[5\].bank.read_status\[1\]...
    worst slack max -24.78
    tns max -167.41

==========  =========  ====================  ====================
worst (ps)  endpoints  start                 end
==========  =========  ====================  ====================
-24.8       1          hop_output.hop_port   port hop_valid
-8.2        22         hop_output.hop_port   hop_output.hop_port
-7.4        13         reader.port_reader    bank_slice.bank
-3.8        9          beam_input.beam_in    beam_input.beam_in
-0.5        1          event_receiver        sequencer
-0.5        1          reader.port_reader    reader.port_reader
==========  =========  ====================  ====================

======================  ========  ========  ========
figure                  P1        P2        P3
======================  ========  ========  ========
WNS (ps)                -212      -239      -24.8
TNS (ns)                -155      -8.7      -0.17
failing endpoints       many      1,796     48
======================  ========  ========  ========

The target of -47 ps before the clock tree is met. The worst path is the
``hop_valid`` output, whose 470 ps budget leaves 443 ps for the flop, an
inverter and the port buffer into 10 fF, and the next is a FIFO write enable
that reaches 128 data flops through four fanout buffers. Both are ordinary
repair work after the tree, where the port budgets follow the clock's mean
arrival.

Not run at this stage: the clock tree, hold, the shift mode and routing.
