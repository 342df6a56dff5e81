Lemur-BHA interface
===================

Lemur-BHA takes 16 beam streams from the modem, keeps the last 512 samples of
each beam in a circular buffer indexed by block sequence number, and plays the
beams out on 4 hop ports in the order and for the lengths that a time plan gives.
A dwell always starts on a slot boundary, which comes from the time-of-day (tod)
unit, and every beam is read from the same slot however late it arrived. The time
plan, the delay offsets and the other settings are written through a register
ring node, and the ring also reads back status and error counts.

This document gives what is seen at the ports and registers, and it is written so
that a testbench can check the block from it alone. Cycle figures are in core_clk
cycles unless another clock is named. An edge is a rising edge of the clock named,
and a transfer or a launched value "at edge e" is the one that the receiving flop
captures at e.

Data formats
------------

A sample is 32 bits with I in bits 31:16 and Q in bits 15:0, both two's
complement. A word is four consecutive samples, the earliest in bits 31:0. A block
is 64 samples (16 words), and every sample of a block carries the same 16-bit
sequence number. Sequence numbers rise by one from block to block and wrap from
0xFFFF to 0x0000.

Sequence numbers are always compared modulo 2^16. A number that is 1 to 32,767
ahead of another is in its future, and one that is 1 to 32,768 behind is in its
past. A position is a sample address in a beam's stream, 64 times the sequence
number plus the sample's index in its block, taken modulo 2^22. The lane of a
position is the position modulo 4.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz datapath clock (941.176 ps)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``beam_valid``
     - in
     - 16
     - core_clk
     - beam b offers a sample (bit b)
   * - ``beam_iq``
     - in
     - 512
     - core_clk
     - sample of beam b in bits 32b+31:32b
   * - ``beam_slot_start``
     - in
     - 16
     - core_clk
     - the sample is the first of a slot (and so of a block)
   * - ``beam_seq``
     - in
     - 256
     - core_clk
     - block sequence number of beam b in bits 16b+15:16b
   * - ``beam_ready``
     - out
     - 16
     - core_clk
     - beam b takes the sample offered
   * - ``hop_valid``
     - out
     - 4
     - core_clk
     - port p drives a sample (bit p)
   * - ``hop_iq``
     - out
     - 128
     - core_clk
     - sample of port p in bits 32p+31:32p
   * - ``hop_slot_start``
     - out
     - 4
     - core_clk
     - first sample of a dwell
   * - ``tod_clk``
     - in
     - 1
     -
     - 122.88 MHz (8.138 ns), asynchronous to the others
   * - ``tod_rst_n``
     - in
     - 1
     - asynchronous
     - tod domain reset, active low
   * - ``tod_frame``
     - in
     - 1
     - tod_clk
     - the slot that starts is the first of a frame
   * - ``tod_slot``
     - in
     - 8
     - tod_clk
     - number of the current slot
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz (10 ns), asynchronous to the others
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring domain reset, active low
   * - ``ring_in_valid``, ``ring_in_kind[1:0]``, ``ring_in_hops[3:0]``,
       ``ring_in_addr[11:0]``, ``ring_in_data[31:0]``
     - in
     - 51
     - ring_clk
     - flit from the previous ring node
   * - ``ring_out_valid``, ``ring_out_kind[1:0]``, ``ring_out_hops[3:0]``,
       ``ring_out_addr[11:0]``, ``ring_out_data[31:0]``
     - out
     - 51
     - ring_clk
     - flit to the next ring node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     -
     - scan chain inputs, stitched in the flow
   * - ``scan_out``
     - out
     - 18
     -
     - scan chain outputs, 0 in the RTL

The parameter ``OUT_FIFO_DEPTH`` (default 4, legal 4 to 8) sets the output FIFO
depth of every hop port. It changes area and the start of a dwell under bank
conflict, and nothing else that the ports show.

Beam inputs
-----------

Handshake
~~~~~~~~~

A beam transfers a sample at every core_clk edge at which ``beam_valid`` and
``beam_ready`` of that beam are both 1. The block takes ``beam_iq``,
``beam_slot_start`` and ``beam_seq`` as they are at that edge. It makes no
assumption about these inputs, or about ``beam_valid``, between transfers, so a
source may withdraw a sample that was not taken.

``beam_ready`` is driven from a flop and is 0 in the cycle after every transfer,
so a beam takes at most one sample every two cycles. It can also be 0 while
``beam_valid`` has been 0, and it follows ``beam_valid`` up again: if edge v is
the first to sample ``beam_valid`` = 1, the first transfer comes no later than
edge v + 3. From edge v + 3 on, while ``beam_valid`` stays 1, the beam takes
exactly one sample every two cycles. A ``beam_valid`` held at 1 through a core
reset counts as first sampled at edge r1 + 3. A finished word waits at most 4
cycles for its bank and the input holds 8 cycles of samples, so the buffer never
holds off a source. ``beam_ready`` is 0 in reset as the resets section gives.

Blocks and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input checks every sample it takes against the block it is filling. Let C be
that block's number and n the number of its samples taken so far. The rows below
are tried in order.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - sample taken
     - outcome
   * - number C, n < 64, ``beam_slot_start`` = 0
     - appended to block C
   * - number C, n < 64, ``beam_slot_start`` = 1
     - slot start in mid-block: block C is cut at this sample, and its remaining
       samples are dropped
   * - number C, n = 64
     - repeat: this sample and the following ones that carry C are dropped, and one
       cut is counted
   * - another number, n < 64
     - short block: block C is cut at this sample, then the sample is judged by the
       three rows below as if C were complete
   * - C + 1
     - block C + 1 starts
   * - C + k, k from 2 to 32,767
     - jump: blocks C + 1 to C + k - 1 are missing, k - 1 is added to the beam's
       missing count, and block C + k starts
   * - 1 to 32,768 behind C
     - backward step: this block is cut whole (none of its samples is kept) and the
       input resynchronizes. A block of the same number already in the buffer is
       left as it is.

A sample that brings errors adds one to the beam's cut count, however many blocks
it cuts. A cut block reads as missing, all of its words, in every read that
reaches the buffer at the edge after the transfer of the error sample or later.
Reads before that got its words as they were, so a dwell that is reading the block
when the error comes plays its first words with data and the rest, from a word
boundary on, as zeros.

Resynchronization
~~~~~~~~~~~~~~~~~

After a core reset, after a stall and after a backward step, the input waits for
a block start and takes that block as its new reference. A block start is a
sample with ``beam_slot_start`` = 1, or a sample whose number differs from that of
the sample taken before it. The first sample after a stall counts as a block start
only with ``beam_slot_start`` = 1, because a beam can return in mid-block, and
filling a block from word 0 with such samples would play them at wrong positions.
No cut is counted for a beam that returns from a stall in mid-block. Samples before the block start are dropped, and the
backward-step block itself is dropped. When the first word of the reference block
is written, every block that the beam held before becomes missing, and the beam
fills its buffer from the reference block on. A beam that returns after any time,
even one that makes its new numbers look like the past, therefore loses at most
one block.

Stall
~~~~~

A beam that takes no sample for 1,024 cycles is stalled. ``BEAM_STALLED`` shows
the flag, which is set 1,024 to 1,032 cycles after the beam's last transfer (or
after the core reset) and cleared by its next transfer. Every read of a beam
answers missing from the moment it is stalled until it has written its first word
after it returns, which comes after the resynchronization above. After a core
reset a beam reads as missing in the same way until its first word is written.

Slot starts
~~~~~~~~~~~

A sample with ``beam_slot_start`` = 1 that starts a block (in step, after a jump
or as a reference block) reports that block's number to the sequencer. L is the
number of the latest such slot start taken while its beam was the reference beam
(``CONTROL`` field reference beam). A slot start taken at edge H - 4 or earlier is
part of L at a boundary at edge H, and one taken at edge H - 3 or later is not.
Slot starts of a cut or dropped block are not reported.

Beam buffer
-----------

Each beam has a buffer of 512 samples, 8 blocks of 16 words, and block X is held
in block slot X mod 8. A word is written once its four samples are taken; it
enters the buffer 2 to 7 cycles after the transfer of its fourth sample. A read of
word w of block X of beam b is answered with one of three statuses.

* Present: the word's data from the buffer.
* Not yet: the word is in the future. The port asks again (see hop ports).
* Missing: the word is gone or was never written. It plays as four zero samples.

The writer of beam b stands at word W of block C, the next word it will write.
After the last word of a block, and after a cut, it stands at word 0 of the
following block; the first word written after a jump or a resynchronization moves
it to that word's block. A read is answered as follows, the first matching row
deciding.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - status
   * - beam b stalled, or no word written since reset or stall
     - missing
   * - block X was cut
     - missing
   * - X is 1 to 32,767 blocks ahead of C
     - not yet
   * - X = C and w < W
     - present
   * - X = C and w >= W
     - not yet
   * - X is 1 to 7 blocks behind C and was taken since the last resynchronization
     - present
   * - X = C - 8, block X was taken whole since the last resynchronization, and
       w >= W
     - present (block C has not yet overwritten the word)
   * - any other case
     - missing

Missing therefore covers skipped blocks of a jump, cut blocks, blocks before the
reference, and anything 8 or more blocks old that block C has already overwritten.
A block that was cut stays missing when the block 8 later starts, even in the
words that the new block has not reached. A jump becomes visible when the first
word of the new block is written; until then the skipped blocks read as not yet.

Time plan
---------

Slots and frames
~~~~~~~~~~~~~~~~

Time is divided into slots by the tod unit, and a frame is ``frame_length`` slots
(``CONTROL`` field, 2 to 128). The plan has one entry per slot. Two copies of the
plan are held: the active copy plays, and the shadow copy is written from the
ring. An entry is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 5p+3 : 5p, p = 0..3
     - beam
     - beam that port p plays in this slot
   * - 5p+4, p = 0..3
     - enable
     - port p plays a dwell in this slot
   * - 35 : 20
     - D
     - dwell length in samples, 1 to 65,535; 0 leaves every port idle in the slot
   * - 51 : 36
     - G
     - guard length in cycles, 0 to 65,535
   * - 63 : 52
     - reserved
     - written as 0 and ignored

For example, the entry 0x0000_0100_0400_0012 plays beam 2 on port 0 for 64
samples followed by 16 guard cycles, with ports 1 to 3 idle.

Hop boundary
~~~~~~~~~~~~

A hop boundary H is the core_clk edge at which the sequencer takes a slot event
(see tod slot events). At H the sequencer decides the slot's number, its sequence
number S and the command of every port. Right after H (at edge H + 1) it fetches
the entry of the following slot. In the frame's last slot (slot number at least
``frame_length`` - 1) the following entry is entry 0 of the copy that will be
active: the shadow copy if a swap is armed at that fetch, else the active copy.
When the shadow copy was fetched, it becomes the active copy at the next boundary.
Without a swap the active copy repeats frame after frame.

Slot check
~~~~~~~~~~

Every slot event carries the tod slot number and the frame flag. The sequencer
expects the slot whose entry it fetched at H + 1 of the previous boundary, and a
frame flag equal to 1 exactly when that slot is 0. A change of ``frame_length``
therefore counts from the next fetch. If both agree, the boundary plays the
fetched entry. If either disagrees, the boundary is a mismatch: ``TOD_ERRORS``
counts it, every port stays idle in that slot, and the sequencer takes the event's
slot number (modulo 128) as its count, so the next slot is fetched from there. The
first boundary after a core reset is idle in the same way but is not counted. The
frame count (``FRAME``) rises by one at every boundary whose slot number is 0.

Slot sequence number
~~~~~~~~~~~~~~~~~~~~

At every boundary the sequencer sets S, the sequence number of the slot's first
block, from L (see slot starts) and the previous boundary's S.

* If L is 1 to 32,767 blocks ahead of the previous S, S = L.
* Otherwise S is the previous S plus ``blocks_per_slot`` (0 counts as 1), and
  ``LATE_REFERENCE`` counts the boundary.
* After a core reset the previous S means nothing, so until a boundary has taken
  S from L, every boundary takes S = L as soon as any slot start of the reference
  beam has been reported since the reset. Before that report, S is the previous S
  (0 after the reset) plus ``blocks_per_slot``, and ``LATE_REFERENCE`` counts it.

A reference beam that runs slightly late thus makes S advance by
``blocks_per_slot`` at every boundary instead of repeating the previous slot.

The reference beam must deliver each slot start at least 4 cycles before its
boundary. Two consequences of the rule need care. A reference beam that is late at
every boundary from a core reset on gives an S one slot behind, and nothing counts
it, because the sequencer cannot tell it from a beam on time. And once S is ahead
of L (for example after a ``blocks_per_slot`` that is too large while the
reference was missing, or after a change to a reference beam with lower numbers),
L looks like the past at every boundary, so S no longer follows it and
``LATE_REFERENCE`` rises at every boundary. A core reset clears this.

Dwell commands
~~~~~~~~~~~~~~

At a boundary that is not a mismatch, each port whose enable is 1 in an entry with
D not 0 plays a dwell of beam b = the entry's beam for that port. The dwell starts
at position P = 64 S + O(b) modulo 2^22, where O(b) is ``OFFSET[b]`` (0 to 511
samples). Its samples are those at positions P to P + D - 1 of beam b, in position
order, so a dwell can span several blocks. The start lane is P mod 4, and the
port reads ceil((lane + D)/4) words starting with the word that holds P.

The configuration that the sequencer uses at a boundary is the one that has
crossed into the core by then (see crossings). All fields of one configuration
write take effect at the same boundary.

tod slot events
---------------

The tod unit drives ``tod_slot`` with the number of the current slot and changes
it once per slot, on a tod_clk edge. ``tod_frame`` is 1 when the slot that starts
is slot 0 of a frame. It is looked at only together with a change of
``tod_slot``, so it may be held for the whole of slot 0. Slots must be at least 32
tod_clk cycles long.

Let T0 be the tod_clk edge that first captures a new value of ``tod_slot``, and T1
the next tod_clk edge. The block forms the slot event at T1 and passes it to the
core with a four-phase handshake. The hop boundary H of that event is the fourth
core_clk edge after T1 in a zero-delay simulation; in silicon it can be one edge
later, because the request synchronizer may take an extra cycle to resolve. In
time, H follows T1 by more than 2.82 ns and by at most 4.71 ns.

An event that comes while the previous one is still crossing waits, and a later
event replaces it, so at the core only the latest is seen. With slots of at least
32 tod_clk cycles this happens only right after a core reset (see Resets). A lost
event shows as a mismatch at the next one.

The number of core cycles between two boundaries is the slot length N_slot. For a
slot of n tod_clk cycles, N_slot is floor(8.6466 n) or one more or less.

Hop ports
---------

Dwell
~~~~~

A port that plays a dwell at boundary H drives, in this order:

#. the D samples at positions P to P + D - 1 of its beam, one per cycle with
   ``hop_valid`` = 1, the first with ``hop_slot_start`` = 1;
#. G guard samples of value 0 with ``hop_valid`` = 1, in the G cycles right after
   the last data sample;
#. nothing (``hop_valid`` = 0) until the next dwell.

A sample whose word was read as missing is 0. ``hop_iq`` and ``hop_slot_start``
are 0 whenever ``hop_valid`` is 0. There is no backpressure.

The first sample is launched at edge H + n. With no other port reading the same
bank in the slot (no bank conflict), n is 7, and 6 for a dwell that fits in one
word (lane + D at most 4). A longer dwell starts one cycle later when both beams
of the bank took the fourth sample of a word at edge H - 1. Reads of the previous
slot that keep the bank busy up to the boundary can add up to two cycles, because
a write that has waited 2 cycles takes the bank ahead of a read. n never exceeds 9
without bank conflict. The port starts once it holds two words of the dwell, or
all of a one-word dwell; the stages are listed in the Lemur-BHA plan, section
Latency.

Once started, the port launches one sample per cycle as long as each word is in
its FIFO in time. A word that is not yet written makes a gap (``hop_valid`` = 0)
and the port asks for it again. Words always play in position order: the port
takes only the next word it expects, and when that word is not yet written it
drops the later words already on their way and asks again from that word on.
Gaps never change the content, only the timing.

Boundary during a dwell
~~~~~~~~~~~~~~~~~~~~~~~

Every boundary ends whatever a port is still playing. The last sample of the old
dwell (data or guard) is launched at edge H + 1 at the latest, ``hop_valid`` is 0
from edge H + 2 until the new dwell's first sample, and nothing of the old dwell
appears after H + 1. A dwell whose D + G + 9 is larger than N_slot, or that gaps
long enough, is cut this way. The plan must keep D + G + 9 no larger than N_slot
for every dwell to play whole.

Full rate and the delay window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port plays at one sample per cycle, while a beam arrives at the nominal 491.52
Msps, which is 0.4626 samples per cycle. A dwell therefore plays without gaps and
without missing words only if its beam is far enough ahead of the read position
at the boundary, but not so far that the first words are overwritten.

The lead of beam b at boundary H is the number of its samples at positions P and
later that were taken at edge H or earlier. If, for every port in the slot, its
beam arrives at the nominal rate without errors, at most three ports read one bank,
and the lead is between ceil(0.54 D) + 6 and 510 samples, then every port plays
its D samples in D consecutive cycles, none of them from a missing word. The
difference of the two limits gives the delay spread that the buffer absorbs
between the earliest and the latest beam of a slot, 504 - 0.54 D samples (for
example 495 samples, 1.01 us, at D = 16 and 435 samples, 0.89 us, at D = 128).
Outside the window the outcome is:

* lead below the window: the data is correct but the port gaps while it waits for
  its beam;
* lead from 511 to 519 samples: the first word can read as present or missing;
* lead of 520 samples or more: the first words, those that the writer has
  overwritten before they are read, are missing and play as zero.

Bank conflict
~~~~~~~~~~~~~

Beams 2j and 2j+1 share bank j. Ports whose beams are on one bank in the same slot
conflict. Each cycle the bank serves one request: the ports in round-robin order,
except that a write that has waited 2 cycles goes first. The port after the last
one served has the highest read priority.

* Two or three ports on one bank: every port plays its dwell without gaps once its
  first sample is out, given the window above. With N ports on one bank, every
  one of them launches its first sample by edge H + 2N + 7.
* Four ports on one bank: the bank cannot serve them at full rate. The ports gap
  (``hop_valid`` = 0 between samples) but never play wrong data, and a dwell that
  has not finished by the next boundary is cut there.

Register ring
-------------

Flits
~~~~~

A flit is the set ``valid``, ``kind``, ``hops``, ``addr`` and ``data``. The kinds
are 0 write request, 1 read request, 2 write response and 3 read response. The
node registers ``ring_in_*`` at every ring_clk edge k and drives ``ring_out_*``
from flops loaded at edge k + 1, so every flit leaves exactly two edges after it
came, one flit per cycle and without stalls. A flit with ``valid`` = 0 leaves with
``valid`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - flit in
     - flit out
   * - request with ``hops`` not 0
     - the same request with ``hops`` one lower
   * - request with ``hops`` = 0
     - its response: ``kind`` 2 or 3, ``hops`` 0, the same ``addr``, and ``data``
       as below
   * - response
     - unchanged

A read response carries the register value at edge k + 1. A write response
carries 0 in ``data`` when the write was done and 1 when it was refused. Writes are
refused to read-only and unmapped addresses, to ``PLAN`` and ``ARM`` while the
shadow copy is locked, and are never partly done. Reads of unmapped or write-only
addresses return 0. A write is done at edge k + 1, so a request that arrives one
cycle later already sees it.

Registers
~~~~~~~~~

Addresses are register indices. Bits that a row does not list read as 0 and are
ignored on write. Status registers are copies of core state (see crossings) and
read as 0 until a status snapshot loaded after a ring reset has arrived, except ARM
pending, which reads 1 (``STATUS`` reads 0x0000_0002). Counters saturate at their
largest value and clear only by reset of their own domain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 50 12

   * - addr
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 constant 0x4C42_0001
     -
   * - 0x001
     - ``CONTROL``
     - RW
     - 6:0 ``frame_length`` - 1; 11:8 reference beam; 23:12 ``blocks_per_slot``
     - 0
   * - 0x002
     - ``ARM``
     - RW
     - write 1 to bit 0 to arm a swap; read bit 0 is ARM pending
     - 0
   * - 0x003
     - ``STATUS``
     - RO
     - 0 active copy; 1 ARM pending; 2 status valid; 31:16 frame count at the last
       swap, including that boundary's own count
     - 0
   * - 0x004
     - ``FRAME``
     - RO
     - 15:0 frame count; 23:16 current slot
     - 0
   * - 0x005
     - ``TOD_ERRORS``
     - RO
     - 15:0 mismatching slot events
     - 0
   * - 0x006
     - ``LATE_REFERENCE``
     - RO
     - 15:0 boundaries whose S came from the previous S
     - 0
   * - 0x007
     - ``REFUSED_WRITES``
     - RO
     - 15:0 refused ``PLAN`` writes
     - 0
   * - 0x008
     - ``BEAM_STALLED``
     - RO
     - bit b: beam b stalled
     - 0
   * - 0x010 + b
     - ``OFFSET[b]``
     - RW
     - 8:0 delay offset O(b) in samples
     - 0
   * - 0x020 + b
     - ``BEAM_ERRORS[b]``
     - RO
     - 7:0 cut count; 15:8 missing count
     - 0
   * - 0x800 + 2e + h
     - ``PLAN[e]``
     - WO
     - h = 0: entry e bits 31:0; h = 1: entry e bits 63:32 (e = 0..127)
     -

Each ``PLAN`` write puts its 32 bits into one half of entry e of the shadow copy
and leaves the other half as it was. The plan cannot be read back.

ARM pending is 1 from a done ``ARM`` write until the swap has been reported back
and the report has been acknowledged. While it is 1 the shadow copy is locked and
every write to ``ARM`` is refused. While it is 0 a write of 0 to ``ARM`` is done
and has no effect.

Crossings
---------

Three kinds of data cross between the domains, each with a four-phase request and
acknowledge and the data held until acknowledged. A raised request stays up until
it is acknowledged, through a reset of its own domain too, and a domain in reset
raises none. The receiving domain acknowledges a request without taking it while
in reset and for three cycles after, so a transfer loaded before a reset of the
receiving domain never takes effect after that reset.

* Slot events, tod to core (see tod slot events).
* Configuration, ring to core: ``CONTROL``, the 16 offsets and the arm request are
  sent as one snapshot after another. A value written at ring_clk edge R is used
  by the core from an edge within 160 ns (16 ring_clk cycles) after R, and never
  before R.
* Status, core to ring: the active copy, the swap report and its frame count, the
  frame count and slot, the counters and the stall flags, again as one snapshot
  after another. A register read at ring edge R shows the core state of an edge
  no more than 160 ns before R.

Software sees these rules.

* A change of ``CONTROL`` or ``OFFSET`` applies from the first boundary that comes
  160 ns or more after the write's response. One that comes earlier may or may
  not use it.
* A swap is taken in the frame whose last slot's boundary H comes 160 ns or more
  after the ``ARM`` write; an ``ARM`` write done after that H waits a frame. The new
  plan plays from the next boundary, which is normally slot 0.
* ``STATUS`` shows the new active copy and the frame count of the swap within 160
  ns of the swap's boundary, and ARM pending returns to 0 within 480 ns of it.
  Only then can the shadow copy be written again.

To change the plan, software waits for ARM pending = 0, writes the shadow copy
with ``PLAN``, writes 1 to ``ARM``, and reads ``STATUS`` until ARM pending is 0.

Resets
------

Each domain has its own reset pin, held for at least 16 cycles of its own clock
and released in any relation to the other clocks. A reset of one domain touches
only that domain's state. Let the first edge of the domain's clock that samples
the pin low be d1, and the first one that samples it high again be r1.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - what it does
     - at its own ports
     - what the other domains see
   * - core
     - Every beam resynchronizes and is stalled, every buffer is empty, the
       sequencer loses its count (the next boundary is idle and uncounted), S is
       0, the active copy is 0, and all counters are 0. The configuration returns
       to reset values until the next configuration snapshot arrives. Both plan
       copies keep their contents.
     - ``beam_ready`` is 0 at every edge from d1 + 3 to r1 + 2, so no sample is
       taken while the logic behind it is in reset. ``hop_valid``,
       ``hop_iq`` and ``hop_slot_start`` are 0 from edge d1 + 4 (their flops are
       cleared at d1 + 3) until the first dwell after the reset. At the first
       reset after power-up they are 0 from edge d1 + 5, because a port's clock
       gate can start closed and opens only once the reset reaches its enable.
       Samples taken at d1 + 2 or earlier may be lost.
     - The ring keeps its last status, or takes a snapshot requested before d1,
       until the core sends again after the reset, then sees the reset values:
       active copy 0, counts 0. The core takes no configuration snapshot loaded
       before the reset ended. An arm still pending is kept by the ring and
       completes at the first frame end after the reset; otherwise copy 0 plays,
       and software writes 1 to ``ARM`` to play copy 1 again. Of the slot events
       from before the release the core sees at most the latest, as the first
       boundary, which only resynchronizes. That boundary comes within 40 ns of
       r1. A slot event whose T1 comes less than 90 ns after r1 can wait while
       it crosses. Its boundary then comes up to 50 ns after the fourth
       core_clk edge after T1, and a dwell that fills its slot is cut at the
       next boundary.
   * - tod
     - The tod receiver forgets its last slot and an event waiting behind a
       transfer. An event already requested still reaches the core.
     - Changes of ``tod_slot`` captured from edge d1 + 1 to r1 give no event; every
       change captured from r1 + 1 on gives one.
     - No boundaries come during the reset, so a dwell in play runs to its end
       and then the ports are idle. The first event after the reset is usually a
       mismatch and is counted. An event waiting behind a transfer at the reset
       is lost.
   * - ring
     - ``CONTROL``, ``OFFSET``, ``ARM`` and ``REFUSED_WRITES`` return to 0, status
       valid is 0, and the shadow copy is locked until a status snapshot loaded
       after the reset arrives.
     - Flits presented at edges d1 + 1 to r1 + 1 are dropped without a response,
       including those for other nodes; ``ring_out_valid`` is 0 from edge d1 + 3
       to r1 + 3 (its flop is loaded with 0 from d1 + 2 to r1 + 2). Flits from
       edge r1 + 2 on are handled.
     - The core keeps its last configuration, or takes a snapshot requested
       before d1, during the reset and then receives the reset values within 160
       ns, so software must write the configuration again. An arm that was not in
       such a snapshot is cancelled. The plan copies keep their contents.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or three ports read one bank
     - Round-robin service as above. Every port plays at full rate once started;
       only the first sample is later.
   * - four ports read one bank
     - The ports gap but play correct data, and what is not done by the next
       boundary is cut.
   * - one beam played on two ports
     - The same as two ports on one bank. Both ports play the same samples.
   * - a read of a word whose write is waiting at the bank, or whose samples are
       still being taken
     - The read answers not yet and the port asks again, so the word plays with its
       data, later. A read and a write never reach the SRAM at the same edge; a
       read sees every write done at an earlier edge.
   * - a read of a word that block C + 8 is about to overwrite
     - Present if it is read before the new word is written, missing after; within
       the window above this never happens.
   * - two beams of one bank write in the same cycle
     - The bank takes one write per cycle; both words are written within 4 cycles.
   * - a plan write before an ``ARM`` write
     - The entry is in the shadow copy before the swap is decided, so it plays
       after the swap.
   * - a plan write while ARM pending is 1 (an armed swap)
     - Refused with response data 1 and counted in ``REFUSED_WRITES``; the shadow
       copy is unchanged.
   * - a second ``ARM`` write while ARM pending is 1
     - Refused; the swap already armed is unchanged.
   * - a ``CONTROL`` or ``OFFSET`` write close to a boundary or a swap
     - The order is free within 160 ns: the boundary uses the old or the new
       value, never a mixture of one write's fields.
   * - plan writes after a ring reset alone
     - Refused until a status snapshot loaded after the reset arrives, so they
       never reach the copy that plays.
   * - plan writes within 160 ns after a core reset alone
     - The ring may still hold the active copy of before the reset and can write
       the copy that is now active. The order is free; software writes the plan
       again after a core reset.
   * - a reset of one domain
     - As in the resets table.
   * - a slot event while a dwell plays
     - The boundary ends the old dwell (last sample at edge H + 1) and starts the
       new one.
   * - a dwell longer than its slot (D + G + 9 > N_slot)
     - Cut at the next boundary as above; the next dwell is unaffected.
   * - a slot event while the previous one is still crossing
     - The latest event wins; the lost one shows as a mismatch.
   * - a tod event whose slot or frame flag disagrees
     - Mismatch: counted, ports idle for that slot, count resynchronized.

Figures
-------

The testbench prints three figures that the specification's limits bound.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - line
     - meaning
     - limit
   * - ``FIGURE hop_samples_per_cycle``
     - lowest port's samples per cycle over dwells whose data is buffered (inside
       the delay window)
     - at least 1.0
   * - ``FIGURE beam_samples_per_cycle``
     - lowest beam's samples taken per cycle with ``beam_valid`` held at 1
     - at least 0.5
   * - ``FIGURE hop_latency_cycles``
     - largest n over dwells without bank conflict
     - at most 9
