Upright plan RAMs
=================

P4 took the netlist of P3 (the RTL of d9d135a, 89,803 cells) through a new
floorplan, the power grid, placement and the clock tree with 4 threads. Global
and detailed routing were not run. Instead, the detailed router's pin access
was run alone on the clock-tree database. Figures are at SS with the same
constraints as P3, with ideal clocks up to placement and propagated clocks
after the tree.

Cause
-----

In P3 the two plan RAMs lay on their side (R90 and MYR90) at the east end of
the central band. Turned like that, their M4 supply stripes run north and south
up to the pin edge, and the router's pin access finds no access point on any
signal pin whose span meets the end of a stripe. That is 52 of the 210 pins on
each RAM (``rdata_out[0]``, ``rdata_out[5]``, ``rdata_out[8]``,
``rdata_out[13]`` and so on), and the router stops with DRT-0073. Shifting the
RAMs by a track or turning them to MXR90 or R270 leaves the same pins without
access. Upright, M4 runs along the pins' rows and reaches every pin from the
pin edge.

Fix
---

Both plan RAMs now stand upright in the gap between the north bank pairs. At
this outline the gap is 59 um between the SRAMs, and the core_clk trunk rises
in the south gap, so the north one was free. Their bottom edges are level with
the north SRAM row and their pins face each other across an 18 um channel.

====================  ===========  ==================  ==================
macro                 orientation  lower left (um)     upper right (um)
====================  ===========  ==================  ==================
``plan_copy[0]``      MY           97.936, 122.304     106.296, 155.904
``plan_copy[1]``      R0           124.320, 122.304    132.680, 155.904
====================  ===========  ==================  ==================

The power grid now treats them like the SRAMs. The core's M5 straps cross
their M4 supply stripes, and a macro grid adds the M4 to M5 vias. All 88
stripes of each RAM got vias, and ``check_power_grid`` passes::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

With the RAMs out of the band, the band's 50% density cap during global
placement now runs to the east end of the SRAM rows.

Results
-------

The outline is unchanged (core 214.33 x 204.12 um, 56.0%, aspect 1.049).
``make check-floorplan`` passes with the band 24.8% full. ``make
check-floorplan-bad`` passes as well. Its broken copy now also has plan RAM 1
turned to R90, which the check reports. It packs 30,000 cells into the band
instead of 20,000, because the wider band read only 50.2% with 20,000.

Placement repair started and ended here::

    0* | ... | -374.777 | -15589.9 | -141287.6 | 1725 | bank_slice\[3\].bank.memory.memory/wd_in[111]
    worst slack max -9.26
    tns max -102.75

==========  =========  ====================  ======================
worst (ps)  endpoints  start                 end
==========  =========  ====================  ======================
-9.3        7          bank_slice.arbiter    bank_slice.bank.memory
-7.4        5          bank_slice.arbiter    bank_slice.bank
-5.7        16         beam_input.beam_in    beam_input.beam_in
-5.2        8          hop_output.hop_port   hop_output.hop_port
-4.9        5          beam_input.beam_in    bank_slice.bank
-2.6        6          reader.port_reader    bank_slice.bank
==========  =========  ====================  ======================

The worst path runs from a write-age bit in bank 2's arbiter to the SRAM's
write data, through two buffers that each drive 32 loads. The change from P3
is within what a new placement moves, so we do not credit the floorplan with it.

The clock tree stage ended with these figures::

    Balance: 19 delay buffers, latest tree at 406.3 ps
    [INFO RSZ-0032] Inserted 5704 hold buffers.
    worst slack max -49.25
    worst slack min 4.58
    tns max -64.55

The worst setup path is ``scan_out[1]`` from a beam input flop, and the next is
``beam_seq`` into a beam input (-15.3 ps).

Pin access ran in a session of its own on the clock-tree database, with the
signal and clock layers of the route stage. It first counted each plan RAM's
signal pins on a net, and then found an access point on every pin::

    PLAN plan_copy\[0\].plan_ram.register_file MY on nets 210, without net 0:
    PLAN plan_copy\[1\].plan_ram.register_file R0 on nets 210, without net 0:
    #stdCellPinNoAp        = 0
    #macroGenAp            = 1488
    #macroValidPlanarAp    = 1488
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.

=================================  =========================  ====================
figure                             P3                         P4
=================================  =========================  ====================
plan RAMs                          R90 and MYR90, band east   MY and R0, north gap
plan RAM pins without access       104                        0
placed WNS (ps)                    -24.8                      -9.3
placed TNS (ns)                    -0.17                      -0.10
failing endpoints after placement  48                         47
WNS after the tree (ps)            not run                    -49.3
hold after the tree (ps)           not run                    +4.6
=================================  =========================  ====================

Not run or not checked
----------------------

Global and detailed routing, the shift mode and sign-off were not run on this
database. The stage's log gives mean leaf arrivals of 399 to 411 ps at SS for
the core_clk trees. How they stand against the 350 ps insertion target is for
the trunk record, which was not run. The layout picture still shows the earlier
floorplan.
