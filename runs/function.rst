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
