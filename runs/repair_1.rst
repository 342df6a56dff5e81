Repair of the crossings after a reset, and of blocks ahead of the writer
========================================================================

Three faults of the RTL of 5c54a18 broke rules of the interface
specification. 5084fec mends their causes, f2ffc34, 4d878b9 and c251807 add
the testbench's checks, and 7a679cb states the crossings' reset behaviour in
the interface, the plan and the sign-off reasons. The layout is the new run
R12 (``route_7.rst``); no ECO script or patch outside the flow applies to it.

Faults and causes
-----------------

All three crossings (slot events from tod to core, configuration from ring to
core, status from core to ring) are four-phase handshakes. A reset of the
receiving side held its acknowledge at 0, so the sender kept its request and
data up through that reset, and the receiver took that old transfer as new
once its reset ended. After a ring reset the ring took a status snapshot from
before the reset, set status valid and let plan writes into the copy that
plays. After a core reset the core took a configuration snapshot whose arm the
ring had already cleared on the swap report, and swapped again while ARM
pending read 0. After a long core reset the core took the held slot event and
then the one waiting behind it, so the second boundary was counted in
``TOD_ERRORS``.

A reset of the sending side dropped the request at once and let the data
reload while the receiver could still act on the request that its synchronizer
had seen, so the status snapshot changed under the ring's capture.

In ``bha_bank``, a tag match answered present for any block that was neither
cut nor passed by the writer, so after a jump of 32,762 blocks or more an old
block in its slot, now 1 to 32,767 blocks ahead of the writer, played its
samples.

Mends (5084fec)
---------------

* Each receiver (``bha_config_rx``, ``bha_event_rx``, the status side of
  ``bha_ring_node``) holds its acknowledge at 1 in reset and for three edges
  after it, and takes nothing then. A request loaded before or during its
  reset, or one that rose just before the release and is still in the
  synchronizer, is acknowledged without being taken.
* Each sender (``bha_status_tx``, ``bha_tod_rx``, the configuration side of
  ``bha_ring_node``) keeps a raised request and its data until the acknowledge
  comes back, also through its own reset, and raises none in reset. A tod
  reset still clears the event waiting behind a transfer.
* ``bha_bank`` answers not yet for a block 1 to 32,767 ahead of the writer on a
  tag match, after the stalled and cut rows, as the read table orders them.

The mend adds 9 flops (three a receiver). At the floorplan stage of R12 the
cells take 12,418 um2 against 12,416 um2 before, and the starting utilization
stays 55.83%.

Checks
------

Each check was run on the RTL of 5c54a18 (the six changed files put back in a
scratch copy of 2c73fa2's tree) and fails there; on the mended RTL all twelve
runs pass. ``signoff run --only design,bench`` on the old RTL::

    fail run/test=plan_swap: BENCH FAIL 1 errors in test plan_swap
    fail run/test=window: BENCH FAIL 53 errors in test window
    fail run/test=reset_core: BENCH FAIL 12 errors in test reset_core
    fail run/test=reset_tod_ring: BENCH FAIL 4 errors in test reset_tod_ring

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - fault
     - run
     - first line on the old RTL
   * - status after a ring reset
     - reset_tod_ring
     - ``STATUS reads 00010005 at r1 + 2, a snapshot from before the ring
       reset (copy 1)``, and ``FRAME reads 00020007 at r1 + 3``
   * - configuration after a core reset
     - plan_swap
     - ``core reset 81.2 ns after the boundary at which a swap plays: ARM
       pending read 0 after it, yet copy 1 plays from the next frame end``
   * - slot events after a core reset
     - reset_core
     - ``TOD_ERRORS reads 1 after a core reset across three slot changes,
       with every slot event in step``
   * - status snapshot under a core reset
     - reset_core
     - ``core reset 10.4 ns after the boundary at which a swap plays: FRAME
       reads 00000000 26.2 ns into the reset``, in 11 of the 20 resets swept
   * - block ahead of the writer after a far jump
     - window
     - ``dwell of H=12101 sample 0 played beam 5 block ff48 sample 0, but
       block ff48 is 32763 blocks ahead of the writer's block 7f4d``

The configuration fault needs the ring edge that takes the swap report to load
a configuration snapshot too. Both transfers repeat every 6 ring cycles, and
they are in that relation only from start-up until the first core reset, so
the check stands at the end of plan_swap, which has no core reset before it.
It finds the ring's status capture edges by reading ``FRAME`` on every ring
edge over one boundary, and drops ``core_rst_n`` 1 ns after the predicted
report edge. If the start-up order changed, the check would no longer reach
the window, and on the mended RTL that would not show.

The bench's first check of the moved trial in reset_core spoiled the stimulus
that catches the reset value of beam 8's ``have_block``, which put the control
draw of the mutants check at 12 of 20. With the trial in plan_swap and stimulus
for two bank survivors (``runs/function.rst``, F4), the draw catches 29 of 30
over all modules and 15 of 20 in control logic; coverage is 100% of lines and
99.3% of branches.
