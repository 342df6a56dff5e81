Run R11: the recovered netlist through the flow
===============================================

R11 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of a2e9f2f (RTL and synthesis of f087385, the repair stage before
the fixes of bb70caf and 6a2730d) with an empty build folder, started at 14:40
and left alone. It shared the machine with the R9b rebuild and two CI runs. It
stopped at the threshold-swap stage at 19:37, with hold at FF short by
18.4 ps, so it reached neither the final database nor sign-off.

An earlier start of the same commit in the working build, stopped during its
detailed route, gave the same databases through global placement, byte for
byte (``1_synth.v`` to ``4_gpl.odb``).

.. list-table:: R11 by stage, against R9 (RTL 41415ba)
   :header-rows: 1

   * - stage (database written)
     - R11
     - R9
   * - floorplan (14:42)
     - cells 12,416 um2, starting utilization 55.8%
     - 12,934 um2, 57.0%
   * - placement (15:08)
     - setup -4.38 ps, TNS -8.49 ps at SS (ideal clocks); 1,169 buffers from
       ``repair_design``, 287 endpoints repaired
     - -5.63 ps, TNS -80.40 ps; 1,431 buffers, 612 endpoints
   * - clock tree (15:16)
     - setup +0.87 ps, hold +4.74 ps
     - +0.56 ps, +4.89 ps
   * - detailed route (16:34), both clock parts (17:38)
     - no marker; after the clock parts setup -51.5 ps at SS, hold -17.7 ps
       at FF (TNS -1,579.6 ps, 275 endpoints), the stage's extraction
     - no marker; setup -24.6 ps, hold -4.0 ps
   * - timing part (19:12)
     - repair to +7.8 ps setup and +12.0 ps hold, estimated; first route
       stopped on DRT-1231 (``runs/eco_access.rst``), the second rerouted
       86,027 more nets in 43 minutes with no marker; setup +7.1 ps at SS,
       hold -18.4 ps at FF on one endpoint
     - setup -1.6 ps, hold +6.9 ps
   * - threshold swaps (19:37)
     - no swap, stopped: ``timing still short after the threshold swaps``
     - 3 swaps, setup +3.7 ps

The setup miss after the clock parts was one path, from
``bank_slice[4].arbiter.query_block[0]`` through a BUFx10 driving 78 loads on
80 fF to ``bank_slice[4].bank.read_status[1]`` (-51.5 ps; the AND2 at the far
end of that net took 275.5 ps with its wire). Synthesis no longer builds
fanout trees for such nets, and placement's ``repair_design`` gave this one a
single buffer. The timing part's ``repair_design`` and three threshold swaps
took it to +7.8 ps, and after routing setup stood at +7.1 ps, against R9's
-1.6 ps at the same point.

The hold miss is new. The timing part repairs hold and then runs
``repair_design`` again with margin for slew, and that second pass put a
BUFx16f (``wire16469``) on the wire from ``beam_iq[404]`` to
``beam_input[12].beam_in.sample_iq[20]``, which left the path 18.4 ps short at
FF::

    beam_iq[404] (in)                          193.6
    input10365/Y (BUFx4f_ASAP7_75t_R)          210.6
    wire16469/Y (BUFx16f_ASAP7_75t_R)          228.5
    beam_input[12].beam_in.sample_iq[20]$_DFF_P_/D   241.1 arrival
    data required time                         259.6
    slack (VIOLATED)                           -18.4

Since 6a2730d the stage repairs hold a second time after the second slew
pass. Run on a copy of R11's second clock part (R11c), the stage takes the
same steps as R11 up to that point, and the second hold pass finds 4 endpoints
inside its 12 ps margin and adds 5 buffers::

    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO nets to route: 4170 with changed pins, 1 more unwired by the global router, 12339 beside changed cells, 1688 with a pin sliver past a cell edge, 0 for pin access

R11c then routed in one attempt, without DRT-1231, and its own extraction
shows both misses gone::

    Router markers: 0
    Timing after, functional: setup at slow WNS 10.7 TNS 0.0, hold at fast WNS 5.2 TNS 0.0, hold at slow WNS 26.6 TNS 0.0, setup endpoints 0, hold endpoints 0

These are the stage's figures; R11c went no further, so no threshold swap,
final database or sign-off was run on it, and the margins at sign-off are not
known. The next step is one ``make signoff`` in a clean clone of the current
commit.
