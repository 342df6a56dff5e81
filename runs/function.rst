Function and early sign-off
===========================

F1 ran ``signoff run signoff/lemur_bha.toml --only lock,design,bench,mutants``
on commit a2e3000 (the complete bench, the RTL with ``OUT_FIFO_DEPTH`` at 3 and
the timing fixes in the beam input and the crossbar)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        17 of 17 items passed, 123 s
    OPEN  mutants      0 of 1 items passed, 216 s
            error run: with no mutant on, run test=stall_late of lemur_bha_tb does
            not pass on the RTL as Yosys reads it: BENCH FAIL 2 errors ...
            port 3: dwell of H=18895 (beam 15) waits at sample 33 although its
            word was there by 18956
    figures: bench_hop_samples_per_cycle=1 bench_beam_samples_per_cycle=0.5
             bench_hop_latency_cycles=7

All twelve runs pass on the RTL as written. The mutant check first runs the bench
on the RTL as Yosys reads it, without delays, and there ``test=stall_late`` stops
on the bench's rule that a dwell never waits for a word that has already reached
the buffer. Probing the RTL from cycle 18893 to 18990 showed the dwell at block
f06c word 7, lane 3, with D = 64: sample 33 is the first of block f06d, whose
writer was still in block f06c until about cycle 18975, so the bank answered not
yet and the port asked again until the word was written (about 18983) and played
it at 18989, as the specification's read table requires. The bench is wrong: in
this run the block numbers come round, and its read classification takes records
of long-past blocks as lying ahead, so it decides that the word was there. The
miss stands in ``signoff/pending`` until the bench's fix is in. The last full draw of mutants, on the RTL and bench of about an hour
earlier, caught 19 of 30 over all modules (63%, bar 85%) and 10 of 20 in control
logic (50%, bar 70%). Among the survivors were an inverted ``slot_event`` as the
load condition of the guard length, the status request of the status crossing,
and a clock inversion at a port gate's clock pin; each needs a directed test.

E1 ran ``signoff run --early`` on the database of P1. A first try failed the
``sdc`` check because the scan ports had no budget in the functional mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
         no [[timing.port]] gives input_ns

The sign-off configuration now gives each chain's ends the budget of its clock's
own interface in that mode, and the rerun passed lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL, as an early run always is).

F2 ran ``signoff run --only lock,design,bench`` and then ``--only mutants`` on a
clean clone of commit 94c23fe, whose bench no longer misreads wrapped block
numbers. Lock, design and bench pass (17 of 17 items, the same three figures), the
mutants' base run passes, and the draw caught 25 of 30 mutants over all modules
(83%, bar 85%) and 11 of 20 in control logic (55%, bar 70%). The check stays open
in ``signoff/pending``.

F3 ran ``signoff run --only mutants`` on the RTL of d9d135a with the bench of
94c23fe. The draw caught 24 of 30 over all modules (80%) and 11 of 20 in control
logic (55%); one more survivor than in F2, because the packer mutant (24) was no
longer set aside. We answered each survivor from the interface and reran the draw
on a clean clone of 7c8fb97::

    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    fail pending/*: nothing fails under the pending row lemur_bha:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - survivor
     - what it breaks at the ports
     - new stimulus (run)
   * - 9, a bit of the retry position of reader 1
     - a port that waits on a word asks again from a block 256 away
     - block numbers from 0xff00, so the wrong block reads missing and plays as
       zeros (window)
   * - 22, the cut of block slot 1 of beam 1
     - a cut block plays stale words
     - after a plan swap to 256-sample dwells, every block read in the last two
       frames is cut, so every beam but the reference is cut in all eight block
       slots (errors)
   * - 30, one bit of a nibble compare of beam 0
     - a backward step counts as a jump
     - beam 0 steps back two blocks from block 1040 (errors, BEAM_ERRORS)
   * - 27 and 94, the restart flag of beam 10 and the block number of beam 11
     - a first word after a resynchronization, or the last word of a block,
       written too late carries the wrong flag or block
     - a four-port slot on bank 5 ahead of its three-port slot, with beams 10
       and 11 finishing words in the same cycles, and a backward step of beam 10
       in it (conflict)
   * - 99, the cancel of a pending word of beam 1
     - the first word of a cut block is written after the cut and its block
       plays stale words
     - a four-port slot on bank 0 ahead of slot 0, and a slot start on the fifth
       sample of beam 1 while its first word waits (conflict)
   * - 96, the reset value of ``have_block`` of beam 8
     - after a core reset a block without slot start is kept
     - beam 8 idle from just before the reset until a block without slot start,
       which port 3 reads (reset_core)

Seven survivors change nothing that the interface lets a testbench see. The
status request (12) falls one cycle after it rises and comes back with a newer
snapshot, so the ring takes fresher, still whole snapshots, well within 160 ns.
The packer (24) only differs once four samples wait behind a pending word, which
needs a write to wait 8 cycles, while every write is granted within 4 (coverage
never sees that arm of ``move_packer``). ``write_half`` (91) loaded on every ring
edge holds the same value at the one edge where the plan RAM writes. The entry
register taken after a core reset (101), ``command_guard`` loaded one edge early
(102) and a port's ``active`` flag kept after the guard (103) only move gate
enables or values that an idle port never uses: the first boundary after a reset
is idle, and the entry changes three edges after a boundary, never just before
one. The skipping branch dropped from the cut logic (109) repeats the cut of a
block already cut, which moves no tag and no writer. The eighth survivor (100)
marks block X - 8 missing when block X is cut before its first word is written.
That is what the interface's read table asks for, and the RTL did not do it
(below); since the bank's fix both answer missing there.

Two faults came out on the way. Moving the conflict run's plan showed one gap in
a three-port slot with both beams at 0.5 samples per cycle (port 2, H = 15797).
The interface promises gap-free dwells at the nominal rate only, and at 0.5
three ports and two writes load the bank to exactly one access per cycle, so the
bench was wrong to hold such dwells to the delay window; it no longer does, and
the conflict run streams at the nominal rate (48 tod cycles a slot). The other is
the RTL's. In the errors run beam 9, eight blocks early, gets a slot start on the
third sample of the block that takes the slot of block 106f, which a port reads
next. The bank cleared only the good flag of a slot that held the cut block
itself, so 106f kept playing data::

    BENCH ERROR cycle 16357: port 2: dwell of H=16351 sample 0 is beam 9 block
    106f sample 0, expected zero (missing word)

The writer stands nine blocks ahead of 106f after the cut, and the read table
gives missing. The test went in with e56bffc, and the bank was then changed
(3e510a3) so that a writer nine or more blocks past a block makes it read
missing whatever tag its slot keeps. That also covers a jump over block X, which
leaves block X - 8 behind in the same way; a try with beam 9 at a lead of 8.7
blocks read that block too close to the jump for the bench to decide, so the
jump case stays unshown. Between e56bffc and 3e510a3 the errors run failed, and
the coverage and mutant checks stopped at their base runs.

The plan_swap run (483632d) also changes ``tod_slot`` twice while a slot event
crosses, away and back. The later change must replace the waiting one, so the
core sees the same slot again as one mismatch and then the next slot in step; a
copy of the tod receiver that keeps the earliest change fails it.

On a clean clone of 502dce4 (this bench, the bank of 3e510a3) lock, design and
bench pass (17 of 17 items, the same three figures, 4.5 s of simulation), and::

    pass lines: 100 % (at least 90), 705 of 705 covered
    pass branches: 99.01 % (at least 90), 300 of 303 covered; not
    rtl/bha_bank_arbiter.sv:106 (else), rtl/bha_beam_in.sv:279 (cond_then),
    rtl/bha_ring_node.sv:159 (cond_then)
    pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The packer mutant (24) is now proved equivalent and replaced by its twin in
``move_word`` of beam 12 (31), which survives for the same reason: a word only
completes 8 cycles after the one before it, and that one is written within 4.
The first two uncovered branches are the packer's arm for a full packer and the
saturated write age, which need the same long wait. The third is the zero read
of a status register before status valid, which only a ring that leaves reset
while the core is still in reset can show; no run drives that.

.. list-table::
   :header-rows: 1

   * - figure
     - bench of 94c23fe, RTL of d9d135a
     - bench of 7c8fb97, RTL of d9d135a
     - bench of 502dce4, RTL of 3e510a3
   * - mutants, all modules
     - 24 of 30 (80%)
     - 28 of 30 (93%)
     - 28 of 30 (93%)
   * - mutants, control logic
     - 11 of 20 (55%)
     - 14 of 20 (70%)
     - 14 of 20 (70%)
   * - lines
     - 99.1%
     - 99.1%
     - 100%
   * - branches
     - 98.0%
     - 98.0%
     - 99.0%

F4 ran the coverage and mutant checks on 4d878b9, whose reset_core run starts
with the core reset on the ring edge that takes a swap report. Coverage passed,
and the control draw caught 12 of 20 (60%, bar 70%). That trial is itself a core
reset, so the later reset in the run no longer found beam 8 in the state that
the reset value of its ``have_block`` (97) shows at the ports. The trial now ends
the plan_swap run, which has no core reset before it, with the same checks. On a
scratch copy with the six RTL files of 5c54a18 (before the crossing repair) it
still fails there::

    BENCH ERROR cycle 26971: plan_swap: core reset 81.2 ns after the boundary at
    which a swap plays: ARM pending read 0 after it, yet copy 1 plays from the
    next frame end (STATUS 00010005)

Two survivors of the bank got stimulus of their own. In the window run, beam 5
(bank 2, beam 1) also plays in slot 1 with D = 128 at its early lead, so once
its writer is past word 1 of block C, words of block C - 8 beyond it must read
present. A take on every word of slot 6 (93) clears the kept flag and plays
them as zeros. In the conflict run, beam 7 (bank 3, beam 1) gets slot starts 4
to 6 samples into blocks of the slots that read bank 3 with four ports. The write
of the first word then waits on the reads, and in slot k + 25 the cut arrives in
the very edge that grants it, so an inverted ``cut_taken`` (91) leaves the block
playing data where the read table gives missing. With these changes lock, design,
bench, coverage and mutants pass; gate-level simulation was not run.

Five control survivors change nothing that a port shows. ``write_half`` and its
neighbours (92) loaded on every ring edge hold, at each edge where the plan RAM
writes, the values of the accept one edge before. A cut of a block whose first
word is not yet written (101) moves the writer nine blocks past the slot's old
block, which then reads missing on any tag, and the next take sets the good flag
again. The entry taken on the first edge after a core reset (102) reaches only
the gate enables and the first boundary, which is idle. ``command_guard`` (103)
is used only on the edge after a slot event, and the entry that feeds it changes
three edges after a boundary, so it holds the same value there. A port's
``active`` flag kept after the guard (104) keeps only its clock gate open,
because with nothing left to play or to fill no sample is emitted. The packer
survivor of the full draw (24) still needs a write to wait 8 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - bench of 4d878b9
     - this bench
   * - mutants, all modules
     - 29 of 30 (97%)
     - 29 of 30 (97%)
   * - mutants, control logic
     - 12 of 20 (60%)
     - 15 of 20 (75%)
   * - lines
     - 100%
     - 100%
   * - branches
     - 99.3%
     - 99.3%
