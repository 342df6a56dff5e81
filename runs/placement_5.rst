Frozen RTL on the upright floorplan
===================================

P5 is the placement that CI made from a clean clone of commit 07b3597: the RTL
frozen at 3e510a3 (90,205 cells) on the floorplan of P4, with the plan RAMs
upright in the north gap. The whole of ``.ci/run`` passed, with an empty HOME,
in about 79 minutes while a detailed route shared the machine: the model tests,
``signoff run --only lock,design,bench,coverage,mutants`` (all pass), the
four-state check and its failing input, the flow through placement with 8
threads, the floorplan, gated-share and SLVT checks with their failing inputs,
and ``signoff run --early`` (lock, placement, sdc, constrained, exceptions pass).

The outline is a die of 219.08 x 208.44 um and a core of 214.76 x 204.12 um
(cells 12,502 um2, taps 247 um2, macros 11,798 um2, 56.0%, aspect 1.051). The
freeze outline in the README (219.0 x 208.4 um) came from a floorplan of the
same RTL on the turned-RAM floorplan; the upright RAMs cut the rows differently,
which adds 11 um2 of taps and 0.11 um of width.

==========  =========  ====================  ====================
worst (ps)  endpoints  start                 end
==========  =========  ====================  ====================
-54.6       1          beam_input.beam_in    port scan_out
-22.6       3          bank_slice.arbiter    bank_slice.bank
-7.1        19         hop_output.hop_port   hop_output.hop_port
-5.3        1          hop_output.hop_port   reader.port_reader
-3.6        3          reader.port_reader    bank_slice.bank
==========  =========  ====================  ====================

Placed WNS is -54.6 ps and TNS -0.19 ns at SS. The worst endpoint is not a
functional path: it is the end of a core_clk scan chain, a beam input flop in
the west band, driving its scan output pin on the south edge within the 470 ps
that the functional mode gives the chain ends. The chain order ends each chain
where the serpentine ends, not near the pins; ending the core chains on flops
near the south edge is the fix for the next pass. Every functional family is
within -23 ps, so the -47 ps target holds for the functional paths and is
missed by 7.6 ps at one scan output.

Not run: the clock tree and everything after it.
