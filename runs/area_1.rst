Area recovery A1: starting utilization 57.0% to 55.8%
=====================================================

The outline was frozen at 3e510a3 for 56.0% starting utilization. Run R9 (RTL
41415ba) started at 57.0%, because ``OUT_FIFO_DEPTH`` 4 (review R22) added a
128-bit entry to each port after the freeze. The die cannot grow, so the
standard-cell area had to come down by at least 420 um2 without changing what
the block does.

Where the area was
------------------

We read the flat synthesis report of 1973a30 (RTL 41415ba, equal to R9's
synthesis) by cell class, and ``scripts/unit_size.py`` by unit. Areas are the
Liberty areas of the mapped cells, before the flops become scan flops (the
floorplan stage adds 1,393 um2 for that in both netlists).

.. list-table:: Flat synthesis by cell class (``synth_stat.txt``)
   :header-rows: 1

   * - class
     - cells, 1973a30
     - um2, 1973a30
     - cells, f087385
     - um2, f087385
   * - flops (DFFHQNx1)
     - 15,804
     - 4,608.4
     - 15,804
     - 4,608.4
   * - regional clock gates
     - 8
     - 2.1
     - 8
     - 2.1
   * - inverters
     - 9,908
     - 433.7
     - 11,143
     - 488.0
   * - buffers
     - 6,144
     - 451.2
     - 220
     - 16.0
   * - XOR, XNOR
     - 4,890
     - 784.3
     - 3,181
     - 510.2
   * - NAND, NOR, AND, OR
     - 28,452
     - 2,612.8
     - 26,905
     - 2,472.8
   * - AND-OR, OR-AND, majority
     - 27,262
     - 2,888.9
     - 29,660
     - 3,166.5
   * - total standard cells
     - 92,469
     - 11,781.4
     - 86,922
     - 11,264.1

The units below come from the second synthesis that keeps the hierarchy, so
nothing is shared or removed across a unit's edge. Its totals are 13,036 and
12,147 um2, against 11,781 and 11,264 flat.

.. list-table:: By unit (``scripts/unit_size.py``, hierarchy kept)
   :header-rows: 1

   * - unit
     - count
     - cells, 41415ba
     - um2, 41415ba
     - cells, f087385
     - um2, f087385
   * - beam input
     - 16
     - 30,570
     - 4,058
     - 29,371
     - 3,968
   * - beam bank (SRAM not counted)
     - 8
     - 35,480
     - 4,166
     - 32,452
     - 3,733
   * - bank arbiter
     - 8
     - 3,317
     - 408
     - 3,200
     - 402
   * - port reader
     - 4
     - 4,072
     - 449
     - 3,908
     - 437
   * - read crossbar
     - 1
     - 8,632
     - 861
     - 8,088
     - 737
   * - output port
     - 4
     - 12,138
     - 1,593
     - 11,237
     - 1,526
   * - time-plan sequencer
     - 1
     - 3,709
     - 414
     - 3,486
     - 397
   * - ring node, configuration and status crossings
     - 1
     - 7,186
     - 1,030
     - 6,678
     - 892
   * - tod receiver, clock gates, reset synchronizers, top level
     - 
     - 404
     - 55
     - 393
     - 52
   * - total
     -
     - 105,510
     - 13,036
     - 98,815
     - 12,147

What the report showed:

- 6,144 buffers (451 um2), 5,987 of them from ABC's ``buffer`` step, which
  builds fanout trees for a netlist that has no wires yet. 4,847 drive exactly
  ten loads, and one register (``query_block`` of the arbiters) fed 286 of them.
  Placement runs ``repair_design`` on placed loads, so these trees are built
  again where the wires need them.
- The banks carry most of the logic: about 390 um2 each besides their 428 flops.
  Each beam compared all eight tag slots with the cut block and, for a take,
  with the block before it (32 compares of 13 bits a bank), though a cut and a
  take each name one slot.
- 6,909 inverters sit behind a flop's QN output, because the kit's flops have
  no Q pin. ABC keeps them where the logic needs the true value. We left them.
- 10,820 flops load under an enable, each with a hold mux, and 1,939 have a
  synchronous reset, each with a gate. The resets are the ones that the
  interface's reset table asks for (valids, pointers, counters, configuration,
  the hop outputs). Clock gates for the enables would add gates below the
  regional gates and change the clock tree, so we did not try them here.

Recoveries
----------

.. list-table::
   :header-rows: 1

   * - change
     - reason in the report
     - standard cells saved (flat synthesis)
   * - ``flow/abc_area.script``: ABC's area script without ``buffer -c``
     - 5,987 fanout buffers built without wires
     - 435.2 um2 (5,767 buffers; 220 port and wire buffers stay)
   * - ``bha_bank``: one tag compare per beam for the cut and one for the take,
       on the slot that each names
     - 32 compares of 13 bits a bank, of which 4 can matter in a cycle
     - 82.1 um2 net (1,709 fewer XOR and XNOR cells, 4 tag muxes a bank added)

The bank change keeps every register and what it loads. Yosys ``equiv_simple``
proved the new ``bha_bank`` equal to the old one, 1,050 of 1,050 points (a
scratch check, not kept in the project); sign-off's own ``equiv`` runs on the
routed netlist.

At the floorplan stage (its log, build of f087385)::

    Outline: cells 12416 um2, taps 247 um2, macros 11798 um2, core 214.65 x 204.12 um, die 218.97 x 208.44 um
    Utilization 55.8%, aspect 1.051

against R9's ``cells 12934 um2`` and ``Utilization 57.0%``. The exact figure
is 55.83%.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on f087385's tree
(the locked bench): lock 3 of 3, design 14 of 14, bench 17 of 17, coverage 3
of 3, mutants 2 of 2, with the same three figures as before (1, 0.5 and 7).
Eight mutants survive, as before, but the draw now falls differently on the
changed bank, and two of the survivors are in it:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it breaks at the ports
   * - 91, ``cut_taken`` of bank 3, beam 7, inverted
     - A cut that reaches bank 3 in the same edge as the write of its block's
       first word leaves that block good, so its first word plays as data
       instead of zeros. A cut of the older block in that slot, in the same
       edge as the take of a new block, marks the new block cut, so a port
       reading it plays zeros. The bench never cuts beam 7 in the edge of a
       first-word write.
   * - 101, ``cut_kept`` of bank 3, beam 7, stuck at 1 for slot 7
     - A cut of a block in slot 7 before any of its words is written clears
       the good flag of block X - 8 that the slot still holds. Since 3e510a3 a
       writer nine blocks past X - 8 makes it read missing anyway, so we found
       no port-visible difference by reasoning; this is not proved.

The other six survivors are those explained in ``function.rst`` (status
request, packer, ``write_half``, the sequencer's reset value, the guard load,
the port's ``active`` flag). A directed test for the first-word cut needs a
bench change, which this job's locked bench does not allow, so 91 is left for
the next bench change.
