Run R13: the signed-off flow in one make call
=============================================

R12 reached its signed-off layout with make started again after each fix to
the repair stages (``route_7.rst``), so no single make call had built it. R13
is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of 0124e61 (RTL 5084fec, flow of b4619a1) whose ``build/`` pointed
to an empty folder, started at 16:20 on 2026-12-23 and left alone until it
ended at 19:14 (2 h 53 min). CI ran beside its synthesis and placement.

Every sign-off and own-check figure came out as in R12, so R13 rebuilds R12's
layout from committed files alone.

.. list-table:: R13 against R12
   :header-rows: 1

   * - figure
     - R12
     - R13
   * - first clock part, late registers at SS
     - 453 over 335 ps, latest 362.6 ps, 2 nets relieved
     - the same
   * - second clock part, late registers at SS
     - 37 over 335 ps, latest 337.8 ps, none to relieve
     - the same
   * - hold pass, slew pass, threshold swaps
     - 144 hold buffers, 12 nets buffered, no swap
     - 144 cells added (143 hold buffers), 41 cells added, no swap
   * - setup at SS / TT / FF, func (sign-off)
     - +11.2 / +167.4 / +209.4 ps
     - +11.2 / +167.4 / +209.4 ps
   * - hold at SS / TT / FF (sign-off)
     - +34.0 / +21.3 / +3.7 ps
     - +34.0 / +21.3 / +3.7 ps
   * - core_clk insertion and skew at SS (clock record)
     - 342.1 ps, 67.0 ps
     - 342.1 ps, 67.0 ps
   * - placed cells, cell area
     - 100,681, 13,791.9 um2
     - 100,681, 13,791.9 um2
   * - power at TT, IR drop
     - 90.2 mW, 2.18%
     - 90.2 mW, 2.18%

R12's logs were not kept, and its record counts the two passes in other
terms, so that row was not compared count for count. The sign-off record
written by ``--record`` equals the committed ``runs/signoff.csv`` line for
line, and ``make picture-route`` on R13's final database gives a picture
equal byte for byte to R12's.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS lemur_bha: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK SS INSERTION PASS: 342.1 ps (limit max 350 ps)
    CLOCK SS SKEW PASS: 67.0 ps (limit max 80 ps)
    SCAN SHIFT PASS: 18 chains, 15810 flops, 299 s
    FOUR STATE PASS: no control output unknown in 600 core_clk cycles after reset

The gated share (86.0%), the SLVT share (851 of 100,681 cells) and the
floorplan check passed as well, with no row in ``tb/pending``. The release
run on R13's build (``signoff run signoff/lemur_bha.toml --release``, its own
output folder) gave::

    SIGNOFF PASS lemur_bha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make views`` in the clone, at ea3f099, wrote the 11 views from R13's final
database and ``make check-views`` passed them. The abstract had ended its
obstructions at y = 207.959 um, the top of the block's own shapes, which left
a strip 0.481 um high along the north edge open on every layer. From ea3f099
an obstruction over the whole die, held only while the abstract is written,
makes every metal obstruction cover the outline (``RECT 0 0 218.97 208.44`` on
M1 to M9), and ``check-views`` fails a LEF whose obstruction stops short
(``make check-views-bad``). Written from R13's routed database (``5_route.odb``) with and without the
change, the SPEF files were equal but for their date line.

Each timing-view session reports 222 drivers without parasitics. 198 are the
tree's dummy loads (``clkload*``), whose outputs float. The other 24 are
``rdata_out[52]`` to ``rdata_out[63]`` of both plan RAMs: a plan entry has 52
bits, so these outputs drive nets with no load and no wire. No loaded net is
without parasitics.
