Runs
====

One row for each run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with the functional constraints; before the clock tree the clocks
are ideal. Figures that involve the SRAMs rest on their typical-only views and
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - P1
     - 70646a9, depth 4
     - placement
     - -212
     - -155
     - not run
     - not run
     - not run
     - 24,524 um2 of cells, 56.0% start
     - placement.rst
   * - P2
     - 8aca307, depth 3
     - placement, 12 threads
     - -239
     - -8.7
     - not run
     - not run
     - not run
     - 24,542 um2 of cells, 56.0% start
     - placement_2.rst
   * - P3
     - d9d135a, depth 3
     - placement, 8 threads
     - -24.8
     - -0.17
     - not run
     - not run
     - not run
     - 24,678 um2 of cells and macros, 56.0% start
     - placement_3.rst
   * - P4
     - d9d135a, depth 3, plan RAMs upright
     - clock tree and pin access, 4 threads
     - -9.3 placed, -49.3 after the tree
     - -0.10 placed, -0.065 after the tree
     - +4.6 ps after the tree, 5,704 hold buffers
     - not run
     - not run
     - 24,699 um2 of cells and macros placed, 56.0% start
     - placement_4.rst
   * - F1
     - a2e3000
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - E1
     - database of P1
     - early sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - F3
     - 3e510a3 (bench 502dce4)
     - function checks: bench 17 of 17, coverage 100% lines and 99.0% branches, mutants 28 of 30 and 14 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - P5
     - 3e510a3 (frozen), depth 3, plan RAMs upright; clean clone of 07b3597 in CI
     - placement, 8 threads
     - -54.6 (a scan output; functional paths within -22.6)
     - -0.19
     - not run
     - not run
     - not run
     - 24,748 um2 of cells and macros, 56.0% start
     - placement_5.rst
   * - R1
     - d9d135a (P3's placement), plan RAMs turned; flow of 5a20905 to 07b3597
     - clock tree, route, GDS, full sign-off (SIGNOFF FAIL, 18 passed, 10 failed)
     - -25.9 at SS (func); +180 TT, +253 FF
     - -0.082 at SS
     - -24.6 at FF (194 endpoints), -6.4 at SS
     - 0 at global route
     - 816 router markers, 57 opens; 15 DRC markers
     - 25,656 um2 of cells and macros after routing, 59%
     - route_1.rst
   * - C1 to C8
     - d9d135a (P4's placement)
     - clock tree trials, 3 threads
     - -0.06 to +0.11 after the whole stage (C7, C8)
     -
     - +4.5 ps after the whole stage
     - not run
     - not run
     -
     - clock_trials.rst
   * - CI
     - bebd7ee, clean clone of 61ac952, empty HOME
     - .ci/run through global placement and ``signoff run --early``: pass in 53.5 min
     -
     -
     -
     -
     -
     -
     -
   * - R2
     - bebd7ee (frozen RTL with the beam ready fix), plan RAMs upright, outline fixed; flow of 61ac952, final stage 882b45c
     - clock tree, route, GDS, full sign-off (SIGNOFF FAIL, 19 passed; slack, electrical, clocks, gatesim open)
     - -39.1 at SS (func); 8 endpoints
     - -0.123 at SS
     - -18.1 at FF (123 endpoints), -13.2 at TT, -5.8 at SS
     - 0 at global route
     - no router marker, no open; DRC and LVS pass
     - 13,210 um2 of cells after routing, 58%
     - route_2.rst
   * - R3
     - 41415ba (bebd7ee with OUT_FIFO_DEPTH 4); flow of 1edcc81
     - make signoff in a fresh clone, 12 threads: route, repair on the routed database, GDS, full sign-off (SIGNOFF FAIL, 26 passed; clocks and electrical open)
     - +0.42 at SS (func)
     - 0 at SS
     - +2.1 at FF, +15.1 at TT, +30.0 at SS
     - 0 at global route
     - no router marker, no open; DRC and LVS pass
     - 13,642 um2 of cells after routing, 58.6%; 57.0% start
     - route_3.rst
   * - CI
     - 41415ba, clean clone of 9063bf2, empty HOME
     - .ci/run at 12 threads, at the lowest priority beside R3's route and repair: pass in 31.2 min
     -
     -
     -
     -
     -
     -
     -
   * - R4
     - 41415ba; repair stage of c89bec4 on R3's routed database
     - repair on the routed database only: slew and clock leaves repaired, detailed route stopped on DRT-1231 and its retry in the same session held 722 violations; no sign-off
     - not measured
     - not measured
     - not measured
     - not run
     - 722 router markers, not finished
     -
     - route_3.rst
   * - R5
     - 41415ba; repair stage of 6e016fd on R3's routed database
     - repair on the routed database only: the first run stopped on DRT-1231 and listed the net, the second run started; not seen to finish
     - not measured
     - not measured
     - not measured
     - not run
     - not finished
     -
     - route_3.rst
   * - R6
     - 41415ba; repair stage of c3bf4ea on R3's routed database
     - make signoff in a clone with a copy of R3's build folder, 12 threads: repair (two runs, the first stopped on DRT-1231), GDS, full sign-off (SIGNOFF FAIL, 25 passed; slack failed, electrical passed under a stale pending row, clocks 4 pins)
     - -9.3 at SS (func)
     - 0.045 at SS
     - -13.0 at FF (12 endpoints), +3.9 at TT, +15.3 at SS
     - not run
     - no router marker; DRC and LVS pass
     - 13,670 um2 of cells after routing
     - route_4.rst
   * - R7 first try
     - 41415ba; two-part repair of f4fcdbf on R3's routed database
     - clock part routed clean (skew 80.8 ps at FF on its extraction); timing part stopped with GRT-0703 at its first setup move; no sign-off
     - -50.0 at SS after the clock part (own extraction)
     - 0.25 at SS
     - -23.5 at FF (own extraction)
     - not run
     - clock part: no router marker
     -
     - route_4.rst
   * - R7
     - 41415ba; two-part repair of 1afe79e on R3's routed database
     - clock part routed clean (trunk record skew 67.8/62.7/63.0 ps, clock slew 58.4 ps at TT on its extraction); timing part's repair done, both detailed routes stopped on DRT-1231; no sign-off
     - -24.6 at SS after the clock part (own extraction)
     - 0.044 at SS
     - -4.0 at FF (own extraction)
     - not run
     - clock part: no router marker
     -
     - route_4.rst
   * - CI
     - 41415ba, clean clone of 832fec6, empty HOME
     - .ci/run at 12 threads, beside R8's repair stage, with the function checks beside synthesis and global placement: pass in 19.3 min
     -
     -
     -
     -
     -
     -
     -
   * - R8
     - 41415ba; clean clone of c3bf4ea to the detailed route (equal to R3's), repair stages of bde78a5 to bf3eadf pulled in place
     - make signoff at 12 threads: two clock passes, repair (second run rerouted every net after DRT-1231), threshold swaps, GDS, full sign-off: SIGNOFF PASS, 28 passed
     - +0.46 at SS (func)
     - 0 at SS
     - +4.0 at FF, +13.0 at TT, +27.1 at SS
     - 0 at global route (R3's)
     - no router marker, no open; DRC and LVS pass
     - 13,654 um2 of cells after routing; 57.0% start
     - route_4.rst
   * - CI
     - 41415ba, clean clone of 5cf6095, empty HOME
     - .ci/run at 12 threads on an otherwise idle machine: pass in 17.2 min
     -
     -
     -
     -
     -
     -
     -
   * - CI
     - 41415ba, clean clone of 36596e9, empty HOME
     - .ci/run at 12 threads, beside R9's synthesis and placement: pass in 18.8 min
     -
     -
     -
     -
     -
     -
     -
   * - R9
     - 41415ba; fresh clone of b026065 (flow of bf3eadf), empty build folder
     - one make signoff at 12 threads, untouched: synthesis to GDS, full sign-off and own checks in 2 h 40 min; every database from synthesis to the final one equal to R8's (global route aside, 20 bytes); SIGNOFF PASS, 28 passed
     - +0.46 at SS (func)
     - 0 at SS
     - +4.0 at FF, +13.0 at TT, +27.1 at SS
     - 0 at global route
     - no router marker, no open; DRC and LVS pass
     - 13,654 um2 of cells after routing; 57.0% start
     - route_5.rst
   * - CI
     - 41415ba, clean clone of 7e34642, empty HOME
     - .ci/run at 12 threads on an otherwise idle machine: pass in 21.9 min (global placement 16.1 min, against 13.3 in the CI run of 36596e9)
     -
     -
     -
     -
     -
     -
     -
   * - A1
     - f087385: ABC without its fanout buffers, one tag compare per beam for a cut and a take
     - synthesis and floorplan of f087385: 86,922 cells, 11,264 um2 (12,416 um2 with scan flops)
     -
     -
     -
     -
     -
     - 55.8% start (R9: 57.0%)
     - area_1.rst
   * - R9b
     - 41415ba; clean clone of 1973a30
     - rebuild of R9 to the second clock part, then the timing part of the repair stage with bb70caf's rule for pins past a cell edge: one detailed route, no marker
     - +2.9 at SS (stage's extraction)
     - 0
     - +6.4 at FF (stage's extraction)
     -
     - no router marker
     -
     - eco_access.rst
   * - CI
     - f087385 RTL; clean clone of 1d69b44, empty HOME
     - .ci/run at 12 threads, beside R11's repair stage: fail in 32.1 min, at the floorplan check's bad case (its break script called ``odb::dbDoubleProperty_destroy``, which odb's Tcl does not have); every step before it passed
     -
     -
     -
     -
     -
     -
     -
   * - CI
     - f087385 RTL; clean clone of 57d073d, empty HOME
     - .ci/run at 12 threads, beside R11's full reroute: pass in 33.7 min
     -
     -
     -
     -
     -
     -
     -
   * - R11
     - f087385; fresh clone of a2e9f2f, empty build folder
     - make signoff at 12 threads, stopped at the threshold-swap stage (hold at FF short after the repair stage); no final database, no sign-off
     - +7.1 at SS (stage's extraction)
     - 0
     - -18.4 at FF on one endpoint (stage's extraction)
     - 0 at global route
     - no router marker; the repair stage's first route stopped on DRT-1231
     - 55.8% start; 25,854 um2 with macros after the repair stage
     - route_6.rst
   * - R11c
     - f087385; R11's second clock part, repair stage of 6a2730d
     - timing part of the repair stage only: one detailed route, no marker, no DRT-1231
     - +10.7 at SS (stage's extraction)
     - 0
     - +5.2 at FF, +26.6 at SS (stage's extraction)
     -
     - no router marker
     -
     - route_6.rst
   * - CI
     - 5084fec RTL; clean clone of 2c73fa2, empty HOME
     - .ci/run at 12 threads, beside R12's clock parts: pass in 21.1 min
     -
     -
     -
     -
     -
     -
     -
   * - CI
     - 5084fec RTL; clean clone of 47cea73, empty HOME
     - .ci/run at 12 threads, beside R12's slew pass and sign-off: pass in 18.2 min
     -
     -
     -
     -
     -
     -
     -
   * - CI
     - 5084fec RTL; clean clone of 949d611, empty HOME
     - .ci/run at 12 threads, beside R12's last slew pass: pass in 18.0 min
     -
     -
     -
     -
     -
     -
     -
   * - R12
     - 5084fec; fresh clone, empty build folder, make resumed after each flow fix up to b4619a1
     - SIGNOFF PASS at b4619a1 (28 checks) and every own check; 3d1e726's layout had failed port skew (51.7 ps at FF) and the clock record (365.0 ps, skew 90.7 ps at SS)
     - +11.2 at SS (sign-off)
     - 0
     - +3.7 at FF, +21.3 at TT, +34.0 at SS (sign-off)
     - 0 at global route
     - 0 router and 0 DRC markers; no DRT-1231
     - 55.8% start, 13,792 um2 of cells at sign-off
     - route_7.rst
   * - CI
     - 5084fec RTL; clean clone of 505a46c, empty HOME
     - .ci/run at 12 threads, beside R12's release run: pass in 17.5 min
     -
     -
     -
     -
     -
     -
     -
   * - CI
     - 5084fec RTL; clean clone of 0124e61, empty HOME
     - .ci/run at 12 threads, beside R13's synthesis and placement: pass in 16.9 min
     -
     -
     -
     -
     -
     -
     -
   * - R13
     - 5084fec; fresh clone of 0124e61 (flow of b4619a1), empty build folder, one make signoff
     - SIGNOFF PASS (28 checks), every own check, release run PASS (29 checks); every sign-off figure as in R12
     - +11.2 at SS (sign-off)
     - 0
     - +3.7 at FF, +21.3 at TT, +34.0 at SS (sign-off)
     - 0 at global route
     - 0 router and 0 DRC markers; no DRT-1231
     - 55.8% start, 13,792 um2 of cells at sign-off
     - route_8.rst
   * - CI
     - 5084fec RTL; clean clone of 93aa3c6, empty HOME
     - .ci/run at 12 threads on an idle machine: pass in 17.5 min
     -
     -
     -
     -
     -
     -
     -
   * - CI
     - 5084fec RTL; clean clone of 43a73f3, empty HOME
     - .ci/run at 12 threads on an idle machine: pass in 20.0 min
     -
     -
     -
     -
     -
     -
     -
