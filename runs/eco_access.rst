The repair stage's pin-access stop (DRT-1231)
=============================================

In every run from R4 to R9 the first detailed route of the repair stage's
timing part stopped on the same pin, a net that the repair had not touched::

    [ERROR DRT-1231] Pin bank_slice\[0\].bank.tag_valid\[1\]\[5\]$_SDFF_PP0_/SE does not have access point
    ECO: net7928 has a pin without access point, listed for the next run

make then ran the stage again, which routed all 87,673 signal nets from their
global routes (19 minutes in R9), and in R8 and R9 that moved setup at SS from
+3.1 ps (the repair's estimate) to -1.6 ps.

Rebuild R9b
-----------

R9's build folder was gone, so we rebuilt it: ``make eco-clock2
NUM_CORES=12`` in a clean clone of 1973a30 (RTL 41415ba, the flow of R9). Its
repair stage read the same timing as R8 and R9 before the clock part
(setup -25.4 ps, hold -12.5 ps at FF) and after the second clock part
(setup -24.6 ps). We then ran the timing part up to its detailed route and
saved that database, and ran the same ``detailed_route`` call on it alone. It
stopped in the same place, in the third iteration::

    [INFO DRT-0195] Start 2nd optimization iteration.
    ...
    [ERROR DRT-1231] Pin bank_slice\[0\].bank.tag_valid\[1\]\[5\]$_SDFF_PP0_/SE does not have access point

What is over and beside the flop
--------------------------------

Nothing near the flop changes in the repair. In the routed database, after
the two clock parts and in the timing part's database just before its route,
the flop (SDFHx1, R0, at x = 15.876 um in the row at y = 173.880 um) has the
same neighbours and the same filler: a DECAPx2 on its west side and an
inverter abutting on its east side. Over it run the row's M1 and M2 rails and
an M7 VDD strap from x = 15.776 to 16.320 um, with no via stack near the
cell. Of its nets the repair routes only the clock leaf
(``clknet_leaf_22_clock_pair_0_part0``) again. ``pin_access`` run alone on the
same pre-route database found an access point on every pin
(``#stdCellPinNoAp = 0``), so the pin has access points. The stop is the
detailed router's.

The cause
---------

The router's workers are made of whole global-route cells, 0.570 um wide.
The SE pin's M2 shape runs from x = 16.087 to 17.105 um, so it ends 5 nm past
the cell edge at x = 17.100 um (cell column 30). Its access points lie west of
that edge. The second failing pin, seen in R7's second run
(``beam_input[14].beam_in.sample_iq[4]`` D, M2 from x = 164.714 to
164.866 um), starts 16 nm before the edge at x = 164.730 um (column 289). Both
columns are 2 more than a multiple of 7, which fits workers of 7 cells shifted
by 5 cells in the stopping iteration. That is our reading of the two pins; we
did not read the router's source or its worker schedule. A worker that
begins at such an edge holds a sliver of the pin and none of its access
points. When it rips up the pin's routed net, which runs on through the
worker, to clear a marker that the rerouted nets beside it leave, it cannot
connect the pin and stops. The initial detailed route never stopped so,
because it builds every net from global routes in the same session.

The fix
-------

The stage now lists, on every cell with a net routed again, each M2 pin that
reaches less than a site (0.054 um) past a global-route cell edge, where the
pin's global route runs on into the cell beyond the edge, and routes those
nets again with the changed ones (``flow/eco.tcl``, "Pins that reach a sliver
past a global-route cell edge"). In R9b's timing part that added 1,868 nets to
the 2,057 with changed pins and 9,979 beside changed cells::

    ECO nets to route: 2057 with changed pins, 0 more unwired by the global router, 9979 beside changed cells, 1868 with a pin sliver past a cell edge, 0 for pin access

The timing part of R9b with the fix (``flow/eco.tcl`` of bb70caf, run alone
on R9b's second clock part, beside another run) routed in one attempt, in
40 minutes against R9's 20 minutes to the stop and 19 more for the full
reroute::

    Router markers: 0
    ECO step detailed route: 2394 s
    Antenna nets: 0
    Timing after, functional: setup at slow WNS 2.9 TNS 0.0, hold at fast WNS 6.4 TNS 0.0, hold at slow WNS 32.7 TNS 0.0, setup endpoints 0, hold endpoints 0

.. list-table:: The timing part on R9's second clock part
   :header-rows: 1

   * - run
     - first detailed route
     - nets routed again
     - setup at SS, stage's extraction
     - hold at FF
   * - R9
     - DRT-1231 after about 20 minutes
     - 12,036, then all 87,673
     - -1.6 ps
     - +6.9 ps
   * - R9b with the fix
     - no marker, 40 minutes beside another run
     - 13,904
     - +2.9 ps
     - +6.4 ps

Run R11 (RTL of f087385, flow of a2e9f2f, before the fix) met the stop again
on a third pin of the same kind, whose M2 shape ends 2 nm past the edge of
column 16, again 2 more than a multiple of 7::

    [ERROR DRT-1231] Pin beam_input\[9\].beam_in.write_data\[109\]$_DFFE_PP_/SI does not have access point

    M2 8999 9122 71694 71712
    edge 9120 column 16 mod7 2 past_by 2

R9b went no further than this part: no threshold swaps, final stage or
sign-off were run on it. The rule is a guard on a pattern that we found at two
pins; it reroutes about 1,900 nets that never stopped the router, and a pin
past a cell edge by a sliver on M1, or past a row of cells (y), is not covered.
The make-level second run after DRT-1231 stays as the fallback.
