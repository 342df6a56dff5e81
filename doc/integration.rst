Lemur-BHA integration notes
===========================

Lemur-BHA is delivered as one flat hard block, ``lemur_bha``, built in ASAP7 for
1.0625 GHz at SS, 0.63 V, 100 C. It has one supply pair (VDD, VSS), three
asynchronous clocks and two modes, and every signal port is bounded by registers
inside the block. The figures below come from run R12 (``runs/route_7.rst``),
which built the RTL of 5084fec and made its final layout with the flow of
b4619a1, unless another source is named. R12's final layout passes sign-off
(``SIGNOFF PASS``, 28 checks passed, in both modes at SS, TT and FF) and ``make
own-checks``. Run R13 (``runs/route_8.rst``) rebuilt the same layout in one
``make signoff`` with every sign-off figure equal, and its views are the ones
handed off as release 1.4. The README's open items say what is still to come.

``make views`` writes the views listed in the README into
``build/lemur_bha/views/``, and ``make check-views`` fails when one of them is
missing or empty, when a timing model has no ``lemur_bha`` cell or no timing
arcs, or when a metal obstruction of the abstract stops short of the outline.

Outline and pins
----------------

R12's die is the outline frozen at RTL freeze, 218.97 x 208.44 um. The LEF
abstract obstructs M1 to M9 over the whole outline, so no top-level signal may
cross the block.

The 1,106 signal pins sit on M4 and M6 on the west and east edges and on M5 and
M7 on the south edge. The floorplan script fixes each pin's edge, its slice of the
edge and the layers it may use, while the pin placer chooses the order inside a
slice, so the order there can change from run to run. The LEF of the run is the
reference for exact positions.

.. list-table:: Pins by edge in R12
   :header-rows: 1
   :widths: 12 36 14 38

   * - edge
     - ports
     - layers
     - placement
   * - west
     - beam inputs: 16 slices of 51 pins (``beam_valid``, ``beam_slot_start``,
       ``beam_ready``, 32 bits of ``beam_iq``, 16 bits of ``beam_seq``)
     - M4, M6
     - one slice of 12.76 um per beam, beam 0 at the north
   * - east
     - hop ports: 4 slices of 34 pins (``hop_valid``, ``hop_slot_start``, 32 bits
       of ``hop_iq``)
     - M4
     - one slice of 51.03 um per port, port 0 at the north
   * - south
     - ``scan_in``, ``scan_en``
     - M5, M7
     - west end, under the west band
   * - south
     - ``tod_*``, ``ring_in_*``, ``core_rst_n``, ``ring_rst_n``, ``ring_clk``
     - M5, M7
     - west of ``core_clk``
   * - south
     - ``core_clk``
     - M7
     - in the gap between the south bank pairs, under the clock trunk
   * - south
     - ``ring_out_*``
     - M5
     - east of ``core_clk``
   * - south
     - ``scan_out``
     - M5
     - east end, under the east band

In R12 each beam keeps all of its 51 pins on one layer: beams 0 to 3, 5 to 7 and
13 on M4 at a 0.096 um pitch, the others on M6 at a 0.128 um pitch. The hop pins
are on M4 at a 0.096 um pitch and the south pins on M5 at a 0.096 um pitch. The pin
shapes are 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on M5
and 0.032 x 0.069 um on M7, except ``core_clk``, which is 0.032 x 0.2 um.

.. list-table:: West and east pin positions in R12 (pin centres, um from the die's south edge)
   :header-rows: 1
   :widths: 20 30 14 20 16

   * - beam
     - y
     - layer
     - port
     - y (all on M4)
   * - 0
     - 193.548 to 198.348
     - M4
     - 0
     - 155.340 to 158.508
   * - 1
     - 180.780 to 185.580
     - M4
     - 1
     - 104.268 to 107.436
   * - 2
     - 168.012 to 172.812
     - M4
     - 2
     - 101.004 to 104.172
   * - 3
     - 155.340 to 160.140
     - M4
     - 3
     - 49.932 to 53.100
   * - 4
     - 142.608 to 149.008
     - M6
     -
     -
   * - 5
     - 129.804 to 134.604
     - M4
     -
     -
   * - 6
     - 117.036 to 121.836
     - M4
     -
     -
   * - 7
     - 104.268 to 109.068
     - M4
     -
     -
   * - 8
     - 97.808 to 104.208
     - M6
     -
     -
   * - 9
     - 85.008 to 91.408
     - M6
     -
     -
   * - 10
     - 72.208 to 78.608
     - M6
     -
     -
   * - 11
     - 59.536 to 65.936
     - M6
     -
     -
   * - 12
     - 46.736 to 53.136
     - M6
     -
     -
   * - 13
     - 35.628 to 40.428
     - M4
     -
     -
   * - 14
     - 21.264 to 27.664
     - M6
     -
     -
   * - 15
     - 8.464 to 14.864
     - M6
     -
     -

.. list-table:: South pin positions in R12 (pin centres, um from the die's west edge)
   :header-rows: 1
   :widths: 44 30 26

   * - ports
     - x
     - layer
   * - ``scan_in[17:0]``
     - 2.220 to 3.852
     - M5
   * - ``scan_en``
     - 32.144
     - M7
   * - ``tod_slot[7]``
     - 109.456
     - M7
   * - ``tod_slot[6:0]``, ``tod_frame``, ``tod_clk``, ``tod_rst_n``,
       ``ring_in_*``, ``ring_rst_n``, ``core_rst_n``, ``ring_clk``
     - 109.356 to 115.404
     - M5
   * - ``core_clk``
     - 115.472
     - M7
   * - ``ring_out_*``
     - 115.500 to 120.300
     - M5
   * - ``scan_out[17:0]``
     - 198.828 to 200.460
     - M5

Port timing
-----------

Every signal input sees a ``BUFx4_ASAP7_75t_R`` as its driver, and every input and
output carries 10 fF of load. The delays below are the outside part of each path,
as ``constraints/func.sdc`` and ``constraints/shift.sdc`` set them and as
``signoff/lemur_bha.limits.toml`` and ``signoff/lemur_bha.toml`` hold them. The
minimum delay is 0 everywhere.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - ports
     - clock
     - mode
     - input delay
     - output delay
   * - ``beam_valid``, ``beam_iq``, ``beam_slot_start``, ``beam_seq``
     - core_clk
     - func
     - 376 ps
     -
   * - ``beam_ready``
     - core_clk
     - func
     -
     - 376 ps
   * - ``hop_valid``, ``hop_iq``, ``hop_slot_start``
     - core_clk
     - func
     -
     - 470 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - core_clk
     - func
     - 470 ps
     - 470 ps
   * - ``tod_frame``, ``tod_slot``, ``scan_in[16]``, ``scan_out[16]``
     - tod_clk
     - func
     - 3.3 ns
     - 3.3 ns
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[17]``, ``scan_out[17]``
     - ring_clk
     - func
     - 4.5 ns
     - 4.5 ns
   * - every signal port, each on its own clock
     - all
     - shift
     - 3.0 ns
     - 3.0 ns

Note that the delays are counted from the clock at the block's registers, not
from the clock pin. Once the tree exists, each clock's delays refer to the
register whose arrival is nearest the mean arrival of that clock's registers. The
top must therefore launch and capture these signals with a clock that arrives
about the block's mean insertion delay after the block's clock pin (see clocks).
The timing models give the same relation as arcs from the clock pins. R12's
models, for example, ask the beam inputs for up to 244 ps of hold after the
core_clk pin at SS (``beam_iq[222]``) and 171 ps at FF (``beam_seq[202]``).

The three reset pins are asynchronous. Each reaches only the two-flop
synchronizer of its own domain, within 940 ps and without a hold check, so they
can be driven from any clock or none.

Both SDC files source the sign-off command's ``sdc.tcl``
(``/opt/signoff/sdc.tcl``) for the reference register, so they read only where
that command is installed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 16 32

   * - clock
     - period in func
     - period in shift
     - uncertainty
     - relation
   * - ``core_clk``
     - 941.176 ps
     - 10 ns
     - 28 ps setup, 8 ps hold
     - asynchronous to the others
   * - ``tod_clk``
     - 8.138 ns
     - 10 ns
     - 28 ps setup, 8 ps hold
     - asynchronous to the others
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 28 ps setup, 8 ps hold
     - asynchronous to the others

The uncertainty is all that the block allows for the source's jitter and for the
top's skew to the block, so each source must stay within it. Every clock pin sees
a ``BUFx4_ASAP7_75t_R`` as its driver, which sets the input slew that the timing
was closed with. Every flop and macro is clocked on the rising edge, and the
constraints assume a 50% duty cycle. The three clocks never need balancing to each other,
because every crossing is a four-phase handshake bounded at 940 ps.

Inside the block ``core_clk`` runs through a hand-built trunk to eight regional
clock gates and an ungated tap, and the tool-built trees below them. The trunk
record of R12 (``make clock-record`` on the final database with sign-off's
parasitics, ``reports/clock_SS.txt`` and so on) gives the late arrivals at the
14,926 ``core_clk`` register clock pins:

.. list-table:: core_clk latency in R12
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - pin to trunk input
     - 25.6 ps
     - 16.4 ps
     - 11.7 ps
   * - trunk input to the latest register (insertion)
     - 342.1 ps
     - 286.8 ps
     - 259.5 ps
   * - latest less earliest register (skew)
     - 67.0 ps
     - 66.6 ps
     - 68.0 ps
   * - pin to the earliest and the latest register
     - 300.7 to 367.7 ps
     - 236.6 to 303.2 ps
     - 203.2 to 271.2 ps

R12 meets the specification's 350 ps insertion and 80 ps skew at every corner, and
its regional gate outputs lie within 11.6 ps of each other at SS. Its clock slew
at the registers is 55.0 ps at worst at TT, against the 60 ps limit.

The timing models written from R12's final database (``lemur_bha_SS.lib``,
``lemur_bha_TT.lib`` and ``lemur_bha_FF.lib`` in the views) carry every clock's
tree as a minimum and a maximum clock tree path from its pin. They leave out the
pin's driving cell, and their core_clk figures sit below the record's. In R12 the
views' parasitics are the same extraction as sign-off's (each of the three files
differs only in its date line).

.. list-table:: Clock tree paths in R12's and R13's timing models, rising edge (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 240.8 to 316.3
     - 195.2 to 267.4
     - 171.6 to 243.7
   * - ``tod_clk``
     - 36.1 to 39.9
     - 29.0 to 32.2
     - 25.4 to 28.4
   * - ``ring_clk``
     - 132.1 to 214.6
     - 111.8 to 190.0
     - 102.0 to 179.0

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - mode
     - constraints
     - ``scan_en``
     - operation
   * - func
     - ``func.sdc``
     - 0
     - The three clocks at their own periods. The regional gates follow their
       enables.
   * - shift
     - ``shift.sdc``
     - 1
     - All three clocks at 10 ns. Every flop shifts on its chain, and every
       regional gate is held open through its test enable.

Each file sets ``scan_en`` with ``set_case_analysis``, so the top must hold it
constant in each mode.

Resets
------

Each domain has its own active-low reset pin, which must be held low for at least
16 cycles of its own clock and can be released in any relation to the other
clocks. Each pin passes a two-flop synchronizer and is then used synchronously.
The core reset passes one more register stage per region, which also opens every
regional gate so that gated flops see it. A reset of one domain clears only that
domain's state. In the table, d1 is the first edge of the domain's clock that
samples the pin low and r1 the first that samples it high again, and an edge
names the moment at which a flop outside the block captures the port.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - at the domain's own ports
     - seen by the other domains
   * - ``core_rst_n``
     - ``beam_ready`` is 0 at every edge from d1 + 3 to r1 + 2, and a sample
       taken at d1 + 2 or earlier can be lost. ``hop_valid``, ``hop_iq`` and
       ``hop_slot_start`` are 0 from edge d1 + 4 until the first dwell after the
       reset. At the first reset after power-up they are 0 from d1 + 5, because
       a port's clock gate can start closed.
     - The ring keeps its last status, or takes a snapshot requested before d1,
       until the core sends a new one. Both plan copies keep their contents.
   * - ``tod_rst_n``
     - Changes of ``tod_slot`` captured from edge d1 + 1 to r1 give no slot event,
       and every change captured from r1 + 1 on gives one.
     - No hop boundary comes during the reset, so a dwell in play runs to its end
       and the hop ports then stay idle. The first event after the reset is
       usually a mismatch, which is counted and leaves the ports idle for that
       slot. An event waiting behind a transfer at the reset is lost.
   * - ``ring_rst_n``
     - Flits presented at edges d1 + 1 to r1 + 1 are dropped without a response,
       including those for other nodes, and flits from r1 + 2 on are handled.
       ``ring_out_valid`` is 0 at every edge from d1 + 3 to r1 + 3.
     - The core keeps its last configuration, or takes a snapshot requested
       before d1, until the ring sends the reset values, within 160 ns after the
       release. An arm that was not in such a snapshot is cancelled.

The interface specification gives the full rules for each case.

Supply
------

The block has one supply pair, VDD and VSS, with no power switch. The grid runs
from rails on M1 and M2 through straps on M5, M6 and M7 to a mesh on M8 and M9 that
carries power only. The SRAMs and plan RAMs have their supply pins on M4, joined to
the M5 straps above them. The block's supply pins are its M9 straps, 10 for each
net, running the full height of the core (y 2.151 to 206.289 um).

.. list-table:: Power grid (``flow/pdn.tcl``)
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - layer
     - width
     - pitch
     - offset
     - use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - 0
     - rails on the cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - 0.3 um
     - straps
   * - M6
     - 0.288 um
     - 5.4 um
     - 0.513 um
     - straps
   * - M7
     - 0.544 um
     - 10.8 um
     - 2.0 um
     - straps
   * - M8
     - 1.6 um
     - 21.6 um
     - 4.0 um
     - mesh
   * - M9
     - 1.6 um
     - 21.6 um
     - 4.0 um
     - mesh and pins, in R12 VDD at x = 9.36 + 21.6 k um and VSS at
       x = 6.16 + 21.6 k um (k = 0 to 9)

The static drop was computed with the block fed only at the bump sites that the
sign-off configuration names (``[power]`` in ``signoff/lemur_bha.toml``, printed
by ``scripts/bump_sources.tcl``). The top's bumps must stand at these sites, or
its own drop analysis must replace the block's. Each rail has 20 bumps, and each
bump feeds its M9 strap at three points 6 um apart, which stand for a 16 um pad.

.. list-table:: Bump sites (centres, um)
   :header-rows: 1
   :widths: 15 45 40

   * - net
     - x
     - y
   * - VDD
     - 9.36, 52.56, 95.76, 138.96, 182.16
     - 25, 75, 125, 175
   * - VSS
     - 27.76, 70.96, 114.16, 157.36, 200.56
     - 50, 100, 150, 200

R12's sign-off IR run, at 90.2 mW in all (TT) and 0.70 V, gives a worst drop of
15.3 mV on each rail (2.18%). Its voltage files give one node per macro:

.. list-table:: Drop at the macros in R12 (mV)
   :header-rows: 1
   :widths: 50 25 25

   * - macros
     - VDD
     - VSS
   * - 8 beam SRAMs (``fakeram_256x128``)
     - 7.3 to 10.0
     - 7.2 to 9.9
   * - plan RAM copy 0 (``fakeregfile_128x64``)
     - 12.3
     - 11.5
   * - plan RAM copy 1 (``fakeregfile_128x64``)
     - 12.8
     - 11.9

Note that the run used 0.70 V. Against the 0.63 V of the slow corner the 15.3 mV
is 2.42% on either rail, within the 3% per rail that the specification allows in
all. The drop of the top's grid and bumps adds to the block's, so the two levels
have to share that budget, and the top has about 3.6 mV left on each rail.

Scan chains
-----------

There are 18 chains. They are stitched by placement after global placement, and
the tree stage stitches chains 0 to 15 again inside the regional clock trees, so
their lengths and their order change with every run. Chains 0 to 15 hold the
core_clk flops, each chain those of one regional gate or of the ungated taps,
except that a region with fewer flops than an average chain shares chains with
its nearest region. In R12 the four port regions share chains 3 and 7, which are
the only chains that cross a clock gate. Chain 16 holds the tod_clk flops and
chain 17 the ring_clk flops, so no chain crosses a clock. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Every scan flop has only an inverting output,
so a chain with an odd number of flops inverts the pattern.

.. list-table:: Scan chains in R12 (traced through ``6_final.v``)
   :header-rows: 1
   :widths: 10 14 32 12 32

   * - chain
     - clock
     - flops of
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - core_clk
     - ungated taps
     - 1,044
     - same polarity
   * - 1
     - core_clk
     - ungated taps
     - 1,044
     - same polarity
   * - 2
     - core_clk
     - ``pair_region[0]``
     - 865
     - inverted
   * - 3
     - core_clk
     - ``port_region[0]`` to ``port_region[3]``
     - 1,222
     - same polarity
   * - 4
     - core_clk
     - ``pair_region[1]``
     - 865
     - inverted
   * - 5
     - core_clk
     - ``pair_region[2]``
     - 865
     - inverted
   * - 6
     - core_clk
     - ``pair_region[2]``
     - 866
     - same polarity
   * - 7
     - core_clk
     - ``port_region[0]`` to ``port_region[3]``
     - 1,222
     - same polarity
   * - 8
     - core_clk
     - ``pair_region[1]``
     - 866
     - same polarity
   * - 9
     - core_clk
     - ``pair_region[1]``
     - 865
     - inverted
   * - 10
     - core_clk
     - ``pair_region[0]``
     - 866
     - same polarity
   * - 11
     - core_clk
     - ``pair_region[3]``
     - 865
     - inverted
   * - 12
     - core_clk
     - ``pair_region[3]``
     - 865
     - inverted
   * - 13
     - core_clk
     - ``pair_region[3]``
     - 866
     - same polarity
   * - 14
     - core_clk
     - ``pair_region[2]``
     - 865
     - inverted
   * - 15
     - core_clk
     - ``pair_region[0]``
     - 865
     - inverted
   * - 16
     - tod_clk
     - the whole tod_clk tree
     - 41
     - inverted
   * - 17
     - ring_clk
     - the whole ring_clk tree
     - 853
     - inverted

R12 has 15,810 flops on the chains, and the scan shift simulation of R12's final
netlist passes through all 18. A load of the longest chains (chains 3 and 7) takes
1,222 shifts, 12.22 us at 100 MHz.

SRAM layouts
------------

The kit has no layout for ``fakeram_256x128`` or ``fakeregfile_128x64``. The GDS
therefore holds both as empty cells of those names, placed as below, and
integration must merge the layouts into them with each cell's origin at its LEF
origin. The positions are the lower-left corners of the placed macros.

.. list-table:: Macros in R12
   :header-rows: 1
   :widths: 40 22 24 14

   * - instance
     - master
     - lower left (um)
     - orientation
   * - ``bank_slice[0].bank.memory.memory``
     - ``fakeram_256x128``
     - 34.136, 122.280
     - R180
   * - ``bank_slice[1].bank.memory.memory``
     - ``fakeram_256x128``
     - 68.880, 122.280
     - MX
   * - ``bank_slice[2].bank.memory.memory``
     - ``fakeram_256x128``
     - 145.352, 122.280
     - R180
   * - ``bank_slice[3].bank.memory.memory``
     - ``fakeram_256x128``
     - 180.048, 122.280
     - MX
   * - ``bank_slice[4].bank.memory.memory``
     - ``fakeram_256x128``
     - 34.136, 2.160
     - MY
   * - ``bank_slice[5].bank.memory.memory``
     - ``fakeram_256x128``
     - 68.880, 2.160
     - R0
   * - ``bank_slice[6].bank.memory.memory``
     - ``fakeram_256x128``
     - 145.352, 2.160
     - MY
   * - ``bank_slice[7].bank.memory.memory``
     - ``fakeram_256x128``
     - 180.048, 2.160
     - R0
   * - ``plan_copy[0].plan_ram.register_file``
     - ``fakeregfile_128x64``
     - 98.080, 122.304
     - MY
   * - ``plan_copy[1].plan_ram.register_file``
     - ``fakeregfile_128x64``
     - 124.464, 122.304
     - R0

In R12 the plan RAMs stand upright in the gap between the north bank pairs.

Estimates
---------

Both SRAMs ship with a typical view only, which serves every corner with a wider
derate (10% against 5%). Every figure that rests on it is an estimate: R12's slack
on the paths into and out of the SRAMs and plan RAMs at every corner, and the macro
power in the power and IR drop figures. In R12 that is 54.3 mW of the 90.2 mW,
the 29.1 mW that the macros' Liberty views give and, on top of it, the
specification's 3.0 mW a beam SRAM and 0.6 mW a plan RAM. No arc of the timing
models passes through a macro, because every signal port is bounded by registers.
Every other figure here is R12's.
