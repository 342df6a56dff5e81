Lemur-BHA design review
=======================

The plan was checked against the requirements before any design work, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below comes with the case that shows it, and the plan and the
interface now carry each fix. A second pass over the plan and the first interface
found five more cases (R15 to R19), and R20 and R21 came from the first routing of the
layout. The last column names the testbench run (``+test=`` name) or other run
that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Block numbers wrap from 0xFFFF to 0x0000 every 8.53 ms. Compared by
       magnitude, block 0x0000 looks like a backward step, so every beam drops a
       block at each wrap, and a dwell on block 0xFFFF waits on "not yet" forever
       once the writer is at 0x0000.
     - high
     - Every comparison of sequence numbers and positions is modular: 1 to 32,767
       blocks ahead is the future. Positions wrap at 2^22.
     - test=wrap
   * - R2
     - Frame wrap. With the next entry fetched a slot ahead, slot 79 of an 80-slot
       frame fetches entry 80, so slot 0 plays the wrong entry and opens the wrong
       gates. An armed swap plays the old plan's entry 0. An arm in the last slot,
       or a shadow write in flight at the frame strobe, lands in the plan that is
       about to play.
     - high
     - A frame-length register. The last slot's fetch reads entry 0 of the copy
       that will be active and decides the swap there, so a later arm waits a
       frame. The tod slot and frame flag are checked against the count. Shadow
       writes are refused from the arm until the swap is reported, and STATUS
       gives the active copy and the frame of the swap.
     - test=plan_swap; test=errors for a slot event that disagrees
   * - R3
     - Buffer depth. Judged per 64-sample block, block S reads as missing once
       word 0 of block S + 8 is written, so only about 452 of the 512 samples are
       usable. A dwell 1 us behind its writer at depth 4 loses the last words of
       its first block, and more with three ports on the bank.
     - high
     - Presence is judged per word: a word of block S stays present while the
       writer, already in S + 8, has not reached it. The interface gives the
       window of delay spread against dwell length, 504 - 0.54 D samples at
       491.52 Msps. The 1 us of the requirement (492 samples at 491.52 Msps)
       therefore holds only for dwells of up to 22 samples.
     - test=window
   * - R4
     - Reset behind a closed gate. After power-up or a scan load, a pair or port
       whose gate enable is 0 never sees the synchronous reset, so ``hop_valid``
       or ``beam_ready`` can sit at 1 during a core reset, and a core reset alone
       leaves an idle pair's tags and sequence state stale (its next block is then
       dropped as a backward step). Four-state simulation hides this, because an
       unknown enable still passes edges.
     - high
     - The region's reset opens every regional gate, the reset stages sit on
       ungated taps, and every reset lasts at least 16 cycles.
     - test=reset_core; the gate-level simulation from random starts is not yet
       covered
   * - R5
     - Clock insertion. With RVT clock cells the farthest sink, a pair-1 beam
       input about 290 um of clock wire from the south pin through the trunk and
       the pair gate, counts to 345 to 390 ps with derates against 350 ps.
     - high
     - LVT trunk, gates and clock buffers with RVT flops; the trunk on M5 to M7
       with double width and spacing.
     - not yet covered (trunk record after clock tree synthesis and routing)
   * - R6
     - Dwell start under contention. A dwell that plays from its first word gaps
       when a write takes the next grant (about one dwell in four with start lane
       3), three ports on one bank gap at every dwell start whatever the FIFO
       depth, and at depth 2 the credit loop has no slack. The latency table also
       put the crossbar register and the FIFO in one flop, and writes going first
       added up to 2 cycles beyond it.
     - medium
     - Playing starts with two words in the FIFO, the crossbar writes the FIFO
       directly, and reads go first until a write has waited 2 cycles (so a write
       waits at most 4, inside its 8). The first sample is launched at edge
       H + 7 uncontested and by H + 9, the limit, with writes waiting.
       ``OUT_FIFO_DEPTH`` is 3 to 8.
     - test=conflict; test=latency; test=workload
   * - R7
     - Offsets in samples on a datapath in words. With O = 2 the first word
       carries two samples from before the dwell, and with D = 62 the last two
       samples stay in the FIFO and open the next dwell.
     - medium
     - The command carries the start lane, the reader asks for
       ceil((lane + D)/4) words, the port skips the leading lanes and drops the
       rest of the last word, and the FIFO is flushed at every boundary.
     - test=lanes
   * - R8
     - A beam that stops. Its tags never age, so a dwell on it waits on "not yet"
       for the whole slot with no guard, later plays zeros, and 8.53 ms after the
       stop the old tags match again and 8.5 ms old samples play with
       ``hop_valid`` high. A reference beam that stops or is late leaves S where it
       was, so every port plays the previous slot again.
     - medium
     - A beam with no sample for 1,024 cycles is stalled and reads as missing
       until it writes again. Without a new reference slot start, S advances by
       ``blocks_per_slot`` and ``LATE_REFERENCE`` counts.
     - test=stall_late
   * - R9
     - A dwell that runs past the next boundary (four ports on one bank, "not
       yet", short slots) leaves words in flight and in the FIFO that play as the
       first samples of the next dwell.
     - low
     - A one-bit dwell tag drops old responses, the FIFO is flushed at every
       boundary, and a dwell whose D + G + 9 exceeds its slot is cut there.
     - test=overrun
   * - R10
     - Pair channels of 12 um must hold about 500 um2 of tags, write muxes, read
       registers and SRAM hold buffers in 672 um2 after halos (73 to 85% before
       growth), while the east band sits near 21%.
     - medium
     - Channels of about 18 um and an east band of about 18 um.
     - First placed run (run record P1): the central band is 24% full against its
       50% cap; the channels are dense, so their width stays under watch.
   * - R11
     - Outline. Two 84 um SRAM rows, a 40 um band and the halos need 212 um of
       height, while 56% utilization at aspect 1.3 allows 211 um; the proposed
       165 x 210 um came to 55.4%. A smaller FIFO makes the core narrower, not
       shorter.
     - medium
     - The rows set the height (2 x 84 um, a 32 um band and halos, 204 um), 56%
       sets the width (168 um), and the floorplan script checks the aspect. The
       sequencer and the plan RAMs move to the east end of the band.
     - ``make check-floorplan`` on the first placed run (P1): 56.0% at a core of
       212.33 x 204.12 um, aspect 1.04.
   * - R12
     - A block found bad part-way (a short block, a slot start in mid-block) has
       already been read in part when it is dropped.
     - low
     - The block reads as missing from the error on, and what a dwell read before
       stays played; the interface says so.
     - test=errors
   * - R13
     - The budget's cell figure could be taken as the size check's bound.
     - low
     - The plan states that the locked cell count is twice the planned 48,000 and
       that the size check allows 1.5 times that.
     - not yet covered
   * - R14
     - IR drop stays within 3% only if the feed points stand for the bumps' pads;
       one feed point per bump scales to about 3.5%.
     - low
     - Several feed points on the straps under each bump's pad, named in the
       sign-off configuration.
     - not yet covered (IR run with its feed points recorded)
   * - R15
     - A reference beam that runs just late. Its slot start for slot k lands after
       boundary k, so at boundary k + 1 it is still the newest slot start and S
       takes the previous slot's number again; every port replays old blocks.
     - high
     - S takes the reference's latest number only when it is 1 to 32,767 blocks
       ahead of the previous S. Otherwise S is the previous S plus
       ``blocks_per_slot`` and ``LATE_REFERENCE`` counts.
     - test=stall_late
   * - R16
     - A block cut part-way is still answered by the rule for the block 8 later:
       once block S + 8 starts overwriting its slot, the words that block S never
       wrote play as data from 8 blocks earlier.
     - medium
     - When a block takes over a slot, the bank keeps the replaced block's number
       and whether that block was whole and good. The rule for the block 8 later
       applies only when both hold; otherwise the answer is missing.
     - test=errors
   * - R17
     - A beam that returns after more than 4.27 ms (half the wrap time) carries
       numbers that look like a backward step from its last block, so all of its
       blocks are rejected for milliseconds.
     - high
     - After reset, after a stall and after a backward step, the first whole block
       becomes the beam's new reference: its old blocks are dropped and writing
       starts from there. A backward-step block is cut and the next one accepted.
     - test=stall_late
   * - R18
     - After a ring reset alone the ring's copy of the active-copy flag reads 0,
       so shadow writes go to copy 1 even while copy 1 plays.
     - high
     - Plan writes are refused and counted after a ring reset until a status
       snapshot loaded after the reset has arrived.
     - test=reset_tod_ring
   * - R19
     - A word answered "not yet" is asked for again, but the words after it are
       already on their way, so it enters the FIFO after its successor and the
       samples play out of order.
     - high
     - Responses carry a word index. The port takes only the next word it
       expects; on "not yet" the reader asks again from that word, and the later
       responses in flight are dropped.
     - test=window (lead below the window); test=conflict
   * - R20
     - Plan RAMs turned on their side (R90 and MYR90) along the east end of the
       central band. Their M4 supply stripes then run north and south, and the
       detailed router finds no access point on any signal pin whose span meets
       the end of a stripe, 52 of the 210 pins on each RAM (``rdata_out[0]``,
       ``rdata_out[5]``, ``rdata_out[8]`` and so on), so it stops with DRT-0073.
       Moving a RAM by a track or turning it to MXR90 or R270 does not help.
     - high
     - Both plan RAMs stand upright in the gap between the north pairs, level
       with the SRAM row, their pins facing each other across an 18 um channel
       (MY and R0). M4 then reaches every pin from the pin edge. Their supply
       stripes join the core's M5 straps as the SRAMs' do, and the central
       band's density cap runs to the east end of the SRAM rows.
     - Run P4 (placement_4.rst): pin access on the clock-tree database with
       every plan RAM pin on its net; ``make check-floorplan``
   * - R21
     - The core_clk trunk on a non-default rule of double width. In the kit a
       wide wire may not bend, a vertical M4 segment may not be an even
       multiple of the minimum width, and wide wires must stay rectangles; R1's
       trunk broke M4.AUX.3 (6), M4.W.3 (9), M5.AUX.3 (2), M6.W.3 (2), M7.AUX.3
       (2) and the router's Rect_Only rule (48) at its jogs.
     - medium
     - The trunk keeps double spacing on M4 to M7 at the default width. The
       trunk is short (about 100 um of spine and 80 um of branch), so the
       width costs little of its delay.
     - Run R1 (route_1.rst): the drc and routing checks of the next pass
   * - R22
     - Output FIFO depth 3. The credit loop leaves 3 cycles at depth 3, and a
       port that the bank's round-robin pointer has just passed waits 2 cycles
       behind the two other ports on its bank plus 2 for two beam writes that
       have turned urgent. R2's gate-level conflict test (seed 3) gapped port
       3's dwell by one cycle on both netlists.
     - high
     - ``OUT_FIFO_DEPTH`` is 4, the plan's depth, which leaves 7 cycles. The
       legal range is 4 to 8.
     - Bench: the conflict test's last phase sets the pointer from the ports
       and makes both writes urgent at once; it fails at depth 3 (12 of 14
       dwells gapped) and passes at depth 4. Gate-level simulation of the next
       routed run

Checked and held: port and bus widths, the 8-bit bank address, the four-phase
crossings under one-sided resets, beam acceptance of one sample every two cycles
with the wake path, the 376 ps and 470 ps port budgets (about 540 ps and 440 ps to
spare), the arbitration loop (about 560 ps at SS), the SRAM read into the read
register, about 400 ps for the 130 um crossbar wire, gate enables after the tree
below the gate, crossings at 0.94 ns, the 816 pins on the west edge, the SLVT
share, and hold at FF (one to five buffers on an SRAM input).

The reference model's tests (``model/test_bha_model.py``) also run R1, R3, R6 to
R9, R12 and R15 to R19 on small cases, and they pass.
