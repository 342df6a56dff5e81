Run R9: one make signoff from an empty build folder
===================================================

R9 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of b026065 whose ``build/`` pointed to an empty folder, started
once and left alone: synthesis, floorplan, power grid, placement, the clock
tree, global and detailed route, the two clock passes and the timing part of
the repair stage, the threshold swaps, the final stage, GDS, the sign-off run
and every own check, in one make call. RTL 41415ba; the flow of b026065 is the
flow of bf3eadf (the commits between them change records only). Later commits
add the target ``check-eco-vt-bad`` and records; no stage's inputs changed.

Session of 2026-12-22, started 00:46, make's last step ended 03:26 (2 h 40 min),
with ``.ci/run`` on a clean clone of 36596e9 beside it for its first 19 minutes.

.. list-table:: R9 by stage (end times of each database)
   :header-rows: 1

   * - stage
     - ended
     - against R8
   * - synthesis, floorplan, power grid (``3_pdn.odb``)
     - 00:49
     - equal, byte for byte (``1_synth.v`` to ``3_pdn.odb``)
   * - global placement, placement (``4_place.odb``)
     - 01:06
     - equal
   * - clock tree (``5_cts.odb``)
     - 01:10
     - equal
   * - global route (``5_grt.odb``)
     - 01:21
     - 20 bytes shorter: one list in the database holds 3,958 entries
       against R8's 3,959; the stage's log is the same line for line
       (times aside)
   * - detailed route (``5_route.odb``)
     - 01:40
     - equal
   * - clock pass 1 (``5_eco_clock.odb``)
     - 01:52
     - equal
   * - clock pass 2 (``5_eco_clock2.odb``)
     - 02:07
     - equal
   * - timing part (``5_eco.odb``): first run stopped on DRT-1231, second
       run rerouted every signal net
     - 02:53
     - equal
   * - threshold swaps (``5_eco_vt.odb``)
     - 02:58
     - equal (the same 3 swaps)
   * - final database (``6_final.odb``)
     - 02:59
     - equal; the GDS differs only in its structures' time stamps
   * - sign-off and own checks
     - 03:26
     - every figure in ``report.json`` equal, save the RTL simulation's time

The repair stage took the same path as in R8. Its lines, from make's log::

    Clock slew round 0: worst 105.9 ps at SS, 11 drivers over 55.0 ps (45.0 ps on changed nets)
    Clock slew round 3: worst 54.3 ps at SS, 0 drivers over 55.0 ps (45.0 ps on changed nets)
    ECO: 5 clock buffer steps, 15 leaves split into 28 more groups
    Router markers: 0
    ECO: 2 clock buffer steps, 2 leaves split into 2 more groups
    Router markers: 0
    [ERROR DRT-1231] Pin bank_slice\[0\].bank.tag_valid\[1\]\[5\]$_SDFF_PP0_/SE does not have access point
    ECO: net7928 has a pin without access point, listed for the next run
    ECO: after DRT-1231 in the previous run, 87673 more signal nets are routed again from their global routes
    Router markers: 0
    Timing after, functional: setup at slow WNS -1.6 TNS -1.6, hold at fast WNS 6.9 TNS 0.0, hold at slow WNS 33.2 TNS 0.0, setup endpoints 1, hold endpoints 0
    ECO: 3 cells swapped to another threshold voltage
    Timing after: setup at slow WNS 3.7, hold at fast WNS 6.9, hold at slow WNS 33.2
    eco_vt_apply: 3 cells swapped, every wire kept

Sign-off of R9::

    SIGNOFF PASS lemur_bha: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same contents as R8's.

.. list-table:: R9 in sign-off (equal to R8)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +0.46
     - +155.8
     - +226.6
   * - setup, shift (ps)
     - +583.6
     - +710.2
     - +778.2
   * - hold, func and shift (ps)
     - +27.1
     - +13.0
     - +4.0

Clock slew at the registers 58.5 ps at worst (limit 60), core_clk latency
280.7 ps and skew 57.4 ps as sign-off measures them, port skew 22.2 ps; no pin
over the 320 ps slew limit; 0 router markers, 0 DRC markers, LVS passes; power
89.4 mW at TT and drop 14.6 mV (2.09%); 97,825 placed cells, 13,654 um2 of
cells, 857,632 um of wire.

Own checks on R9's final database with sign-off's parasitics, in the same make
call: insertion 311.3/256.2/229.1 ps at SS/TT/FF, skew 64.0/60.9/61.4 ps, gate
spread 7.6/7.6/7.8 ps (``runs/clock_trunk.rst``); 86.0% of core_clk flops
behind a regional gate; SLVT 930 of 97,825 cells (1.0%); the floorplan check
passes with ``floorplan.utilization`` listed (57.0% at the start, 57.6% on the
placed database); the scan shift passes through 18 chains of 15,804 flops of
``6_final.v`` (255 s); the four-state check passes. make's log holds no error.

Still open
----------

- Setup at SS has +0.46 ps in sign-off and hold at FF +4.0 ps; the repair
  stage's own extraction read setup at +3.7 ps.
- The worst register clock pin is 58.5 ps at TT against 60 ps.
- The timing part's first run stops on DRT-1231 at the same SE pin in every
  run from R4 to R9; the second run reroutes every signal net (19 minutes).
- The starting utilization is 57.0% against 56% (``floorplan.utilization``).

Release run and views of R9
---------------------------

``signoff run signoff/lemur_bha.toml --release -j 12 --out
build/signoff/release`` on R9's build, beside ``make views``::

    SIGNOFF PASS lemur_bha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` in R9's clone wrote the 11 views from R9's final database and
ended with ``VIEWS PASS: 11 views in build/lemur_bha/views``. Compared with
R8's views: ``lemur_bha.lef``, ``lemur_bha.v``, the three timing models and both
constraint files are equal byte for byte; the three parasitics files differ in
their ``*DATE`` line only, and the GDS in its structures' time stamps only
(1,496 bytes, the same count as the final GDS). ``make picture-route`` in R9's
clone wrote a picture equal to R8's, byte for byte, so ``runs/lemur_bha_route.png``
stands for R9. ``scripts/clock_trunk_rst.py`` on R9's clock records wrote
``runs/clock_trunk.rst`` with R8's figures and R9's name.
