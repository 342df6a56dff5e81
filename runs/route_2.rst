Run R2: the frozen RTL routed on the upright floorplan
=======================================================

R2 is the second full pass, and the first of the frozen RTL (3e510a3 with the
beam ready reset fix of bebd7ee) on the floorplan with the plan RAMs upright and
the outline fixed at freeze. The stages ran one at a time from the checkout's
``build/`` with the scripts of 61ac952 (final stage of 882b45c), at 8 threads up to
placement, 10 for the tree and global route and 12 for the detailed route. The
sign-off run used ``-j 14``.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - stage
     - result
     - time
   * - synthesis
     - 90,427 cells (11,190 um2), 12,543 um2 with scan flops; 56.1% start
     - 3 min
   * - global placement
     - 18 chains of 900 flops stitched by location
     - 35 min
   * - placement repair
     - 748 input port buffers; WNS -5.3 ps, TNS -0.10 ns with ideal clocks
     - 7 min
   * - clock tree
     - SLVT trunk, gates and trees, 18 trees in parts, 27 slow leaves split, 50
       delay buffers; chains stitched again inside their regions; -0.06 ps
       setup, +0.58 ps hold
     - 9 min
   * - global route
     - no overflow (M2 43%, M3 44%); -109.3 ps setup and -17.0 ps hold before
       repair, +0.13 and +5.06 ps after (141 resized, 202 hold buffers); no
       antenna violation
     - 19 min
   * - detailed route
     - 17,754, 2,354, 1,447, 62, 2, 1, 1 and 0 violations in 8 iterations;
       846,339 um of wire, 1,021,628 vias, 19 GB at most
     - 42 min
   * - final and GDS
     - 95,501 standard cells, 58% of the core; no antenna violation
     - 2 min

Sign-off
--------

``SIGNOFF FAIL``: 19 checks passed. Routing, DRC, LVS, parasitics and rtl
passed too, and failed only because ``signoff/pending`` still held their rows
from R1, which are gone now. Slack, electrical, clocks and gatesim are open.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - class
     - R1
     - R2
   * - setup, func, SS
     - -25.9 ps, 11 endpoints
     - -39.1 ps, 8 endpoints, TNS -123 ps (bank read status into a hop FIFO
       write enable)
   * - hold, SS / TT / FF
     - -6.4 / -2.1 / -24.6 ps; 194 endpoints at FF
     - -5.8 / -13.2 / -18.1 ps; 123 endpoints at FF, led by beam_seq inputs
   * - routing
     - 816 markers, 57 open nets
     - pass: no marker, no open
   * - LVS
     - 57 opens, 7 shorts
     - pass
   * - DRC
     - 21 markers in 5 rules
     - pass
   * - parasitics
     - 57 partial nets
     - pass
   * - rtl
     - 136 registers of the old RTL
     - pass
   * - clocks
     - 149 pins over 60 ps at TT, one port register outside its window
     - 36 of 15,276 pins over 60 ps at TT (worst 79.0 ps); port windows pass
   * - electrical
     - 275 pins over 320 ps at SS, 248 unbuffered inputs
     - 123 pins over 320 ps at SS (worst 378 ps), 28 at TT, 33 at FF; 9 scan
       outputs without a buffer
   * - gatesim
     - old netlists
     - final netlist: every test stops at the power-up reset (seed 2); synthesized
       netlist: window and conflict fail (seed 3)
   * - IR drop
     - 2.00% VDD, 2.01% VSS at 87.5 mW
     - 2.72% VDD (19.1 mV), 2.25% VSS (15.8 mV) at 89.0 mW, TT

The cells took 13,210 um2 after routing. SLVT cells are 928 of 95,501 (1.0%,
``scripts/vt_share.tcl``).

Causes and fixes
----------------

Hold and setup. The global-route repair left +5 ps of hold and +0.13 ps of
setup with estimated parasitics, and the extracted ones took that away. Hold now
fails first at the beam inputs (``beam_seq`` into the sample registers), and setup
at one bank read status path. The flow had no repair on the routed database.
``flow/eco.tcl`` is that stage now. It extracts the routed database, repairs and
routes only the changed nets. On R2's routed database its extraction gave the same
setup as sign-off (-39.1 ps at SS) but a milder hold at the fast corner (-11.4 ps
on 65 endpoints against sign-off's -18.1 ps on 123), so its 5 ps hold margin may
not be enough.

Scan output ports. The tree stage stitches the chains again inside their regions
and ends each beside its pin, so nine chain ends drove their ports with no repair
buffer between. The final stage also found that the repair buffers of the first
chain ends had kept the ports' net names, which read back as nine scan outputs
with two drivers, and it now renames such nets. The scan stitch now puts a buffer
before every scan output, and the ECO stage buffers any output port that lacks
one.

Clock slew. The tree database had no clock pin over 52 ps at TT. Routed, 36 pins
are over 60 ps. The tree stage held slew to 55 ps at SS with estimated clock
wires, which was not margin enough for the routed leaves.

Gate-level simulation. The bench's new reset checks (bebd7ee) required the hop
outputs to be 0 from edge d1 + 4 of every core reset. At power-up a port's gate
can start closed, and it opens only once the reset reaches its registered enable,
so with seed 2 on the final netlist port 0's flops got their first clock at edge
d1 + 4 and were 0 from d1 + 5. The interface now says so for the first reset, and
the bench follows it; a copy of the RTL without a reset on the hop flops still
fails the check at d1 + 4 of a reset in operation. The window test with seed 3
failed because the bench's model took the never-written plan copy 0 for zeros,
while the random dwells it held used a bank; the model now counts every bank busy
in a slot it cannot predict. The conflict test with seed 3 fails on both
netlists for a reason in the design. A bank's round-robin pointer left serving
port 3 first, which the random frame-0 plan produced, lets two urgent beam writes
hold off port 3's third word, and at ``OUT_FIFO_DEPTH`` 3 its dwell has a
one-cycle gap. Forcing that pointer value in the RTL simulation gives the same
failure. With the corrected bench the final netlist passes all 12 runs with seed
2 and 11 of 12 with seed 3 (simulations by hand with sign-off's commands).

Unchecked. The run was made stage by stage in one checkout, not by one
``make signoff`` from a clean checkout, and at different thread counts per
stage, so a rebuild at ``NUM_CORES=8`` need not give the same layout.

Repair stage trials
-------------------

The routed-database repair stage (``flow/eco.tcl``) was tried twice on copies of
R2's routed database, and once before on R1's.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - trial
     - repair
     - detailed route
   * - on R1's database, 4 threads
     - setup -25.9 to +0.05 ps and hold at the fast corner -24.6 to +5.0 ps, as the
       repair reported them; 535 cells added
     - iteration 0 went from no violation at 20% to 1.38 million at 30% and 3.6
       million at its end, in 23.7 GB, and the process died. R1's routing held 816
       markers and opens of its own.
   * - on R2's database, 6 threads
     - 10 output ports buffered (nine scan outputs and one more), 350 cells added
       and 4 resized by repair_design and the setup and hold repair, 711 nets to
       route again
     - 656 violations after iteration 0 and 73 after iteration 1, then the router
       stopped with DRT-1231: ``beam_input[8].beam_in.lane_data[2][26]`` has no
       access point on its SE pin, a net that the repair left alone
   * - on R2's database, 4 threads, the same repair
     - 688 nets to route again
     - 646 and 70 violations after iterations 0 and 1, then DRT-1231 in iteration
       2
