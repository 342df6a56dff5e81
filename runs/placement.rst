First placed database
=====================

The flow was taken from synthesis to a legal placement for the first time, on
the RTL with ``OUT_FIFO_DEPTH`` at 4, at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks, the functional constraints, 5% derates and 28 ps of setup
uncertainty. Figures that involve the SRAMs rest on their typical-only views
and are estimates.

Synthesis and floorplan
-----------------------

Synthesis gave 87,096 cells, 6,424 of them buffers, with 14,860 flops, 8 clock
gates and 11,020 um2 of standard cells. All but eight flops keep their RTL
names. The flops are RVT; of the logic, ABC chose LVT for 14,104 cells and RVT
for the rest.

After the scan swap the cells take 12,233 um2 and the taps 236 um2, which with
the 11,798 um2 of macros gives a core of 212.33 x 204.12 um at 56.0% and a die
of 216.65 x 208.44 um (aspect 1.04). The core is wider than the plan's 168 um
because the cell area is 1.6 times the plan's estimate; the extra width went
into the gap between the bank pairs.

Placement
---------

The first attempt capped the central band with a partial placement blockage
for the whole stage. The legalizer treated it as a full blockage: it pushed
the band's cells out and ``check_placement`` then failed on 576 taps in the
band's rows::

    [WARNING DPL-0004] Placed in rows check failed (576).
    [ERROR DPL-0033] detailed placement checks failed.

The blockage now exists only during global placement.

==============================  ==============  ==============
Legalization                    band blockage   blockage
                                kept            removed
==============================  ==============  ==============
Average displacement            2.1 um          0.2 um
Largest displacement            44.6 um         11.1 um
HPWL growth                     14%             2%
``check_placement``             failed          clean
==============================  ==============  ==============

The placed design holds 97,824 instances (7,536 of them repair buffers) and
fills 56.6% of the core. The central band is 24% full against its 50% cap,
while the pair channels and the gap between the pairs are dense. All 18 scan
chains trace from ``scan_in`` to ``scan_out`` (16 x 874 or 859 core_clk flops,
41 tod_clk and 850 ring_clk flops), and ``make check-floorplan`` passes.

Timing after placement
----------------------

Setup at the slow corner misses by 212 ps (TNS -155 ns); the crossings and the
reset inputs meet their 940 ps bound with over 600 ps to spare. No setup
repair has run yet.

==========  =========  ====================  ==================
worst (ps)  endpoints  start                 end
==========  =========  ====================  ==================
-212.0      364        bank_slice.arbiter    hop_output.hop_port
-187.5      2222       beam_input.beam_in    beam_input.beam_in
-162.5      11         bank_slice.arbiter    bank_slice.bank
-151.1      64         beam_input.beam_in    SRAM inputs
-101.9      88         bank_slice.arbiter    SRAM inputs
-94.0       164        reader.port_reader    reader.port_reader
-77.9       118        beam_input.beam_in    bank_slice.bank
==========  =========  ====================  ==================

The worst path starts at a bank's ``response_port`` register, whose one bit
steers about 130 crossbar mux inputs: three buffers in series carry it 650 ps
across the band before the mux into the port FIFO. The beam input's worst
path compares a 16-bit block number and fans the result out to the lane write
enables in 22 levels of logic.

Not yet checked
---------------

The clock tree, hold, the shift mode and routing were not run. ``scan_en``
reached its 14,869 loads unbuffered, because the repair skips a net under
case analysis, and global routing on this database had not converged after
25 minutes of overflow iterations, so congestion was not measured. The stage
now frees ``scan_en`` for the repair and caps fanout at 32; tried on this
database, that repair left ``scan_en`` with two loads and split 375 other nets
with 1,252 buffers. The whole stage has not yet run with it.
