===========================
Towanda-TRENC Specification
===========================

Towanda-TRENC is the branch-trace encoder that sits beside each core of the
cluster. Every core cycle it takes up to four retired branches from the core's
retire port, packs their outcome bits into path segments and looks each closed
segment up in an eight-way path dictionary. A segment that hits is sent as a
10-bit index. A segment that misses is sent as a literal and inserted, so a
decoder that applies the same rules to the packets it receives rebuilds the
same table. Packets leave on a 64-bit valid/ready trace bus to the cluster
funnel. Configuration arrives on a 32-bit debug link, and every sync packet
carries a 64-bit SoC timestamp.

The block is one flat level (top module ``trenc``) in ASAP7, with 12 SRAM
macros of the type ``fakeregfile_128x64`` and 47,803 cells after routing
(run full-07), hold buffers included. It runs at 900 MHz together
with its own 2:1 and 4:1 divided clocks. You will find the
ports and registers in *Towanda-TRENC Ports and Registers*, and the hook-up in
*Towanda-TRENC Integration Notes*.


Design and data flow
====================

Branches flow from the retire port on the north edge, through the dictionary in
the middle of the block, to the trace bus on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - module
     - clock
     - function
   * - ``trenc_path_builder``
     - ``clk_core``
     - Registers the retire port, counts branches, closes segments, computes
       the start-address check and the set index, and requests sync markers.
   * - ``trenc_segment_queue``
     - ``clk_core``
     - Holds 16 segments or markers, takes two a cycle, issues one, and drives
       ``rt_stall_req``.
   * - ``trenc_dictionary``
     - ``clk_core``
     - Eight ways in two banks, with valid bits, replacement pointers and the
       pending-insert bypass. Decides one segment or marker a cycle and writes
       one record.
   * - ``trenc_path_buffer``
     - ``clk_core`` and ``clk_trc``
     - Recent-path buffer of 256 records of 128 bits, written at core rate and
       read two records at a time at half rate.
   * - ``trenc_packetizer``
     - ``clk_trc``
     - Turns records into packets, packs them into 64-bit beats and drives the
       trace bus through the output FIFO.
   * - ``trenc_debug_link``
     - ``clk_dbg``
     - Debug link commands and the configuration registers.
   * - ``trenc_timestamp``
     - ``clk_ts`` and ``clk_core``
     - Captures, synchronizes and converts the Gray-coded timestamp.
   * - ``trenc_clock_reset``
     - ``clk_core``
     - Phase counter, the two divider clock gates and the reset
       synchronizers.

The block can take four branches and decide one segment in every core cycle,
and it sends one beat in every ``clk_trc`` cycle. It never stalls a segment once
the queue has issued it to the dictionary.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - clock
     - source
     - period
     - runs
   * - ``clk_core``
     - port, north edge
     - 1111 ps
     - retire port, path builder, queue, dictionary, buffer write side,
       timestamp synchronizer and conversion
   * - ``clk_trc``
     - clock gate ``u_trc_gate`` on ``clk_core``, enable ``phase[0]``
     - 2222 ps
     - buffer read side, packetizer, output FIFO, trace bus
   * - ``clk_dbg``
     - clock gate ``u_dbg_gate`` on ``clk_core``, enable ``phase == 3``
     - 4444 ps
     - debug link and configuration registers
   * - ``clk_ts``
     - port, east edge, asynchronous
     - 10000 ps
     - timestamp capture register only

The 2-bit ``phase`` register runs on ``clk_core`` and has no reset. It loads 1
in the cycle after ``div_phase`` is sampled high and otherwise counts up by one.
Each clock gate latches its enable while ``clk_core`` is low, so a divided clock
rises at a ``clk_core`` edge exactly when the enable was 1 in the cycle that
ends at that edge. Its high time is one ``clk_core`` high phase. Only rising
edges are used anywhere in the block.

Take edge n as a ``clk_core`` edge at which ``div_phase`` is sampled high.
``div_phase`` is registered at edge n, ``phase`` becomes 1 at edge n+1, 2 at
n+2, 3 at n+3 and 0 at n+4. Therefore ``clk_trc`` rises at edges n+2, n+4 and
every second edge after, and ``clk_dbg`` rises at n+4, n+8 and every fourth
edge after. The cluster drives ``div_phase`` high in the core cycle that ends at
a common rising edge of its own core/2 and core/4 clocks, once in every four
cycles, so the divided clocks rise at the same edges as the funnel's and the
debug host's clocks. A power-on in either order of reset release gives the same
phase, because no reset acts on the counter.

In scan shift mode ``test_mode`` and ``scan_en`` are 1. Every clock gate, the
dividers' and the output FIFO's, is opened by its test enable, and the
timestamp capture register is switched to ``clk_core`` by ``u_ts_mux``. Every
register is then clocked by the 200 MHz scan clock applied at ``clk_core``.

Every path between ``clk_core``, ``clk_trc`` and ``clk_dbg`` is timed at its
true ratio. A multicycle path is used only where a protocol enable proves it,
with the reason in the constraints and an assertion in the testbench. Apart
from the reset pins, only the timestamp crosses asynchronously (see
`Timestamp`_).


Resets
======

Each domain has its own active-low reset pin. The pin passes through a
two-flop synchronizer (``trenc_sync``) clocked by its own domain, so both the
assertion and the release of the internal reset (``rst_core``, ``rst_trc``,
``rst_dbg``) are synchronous. ``rst_dbg_n`` also passes through a second
synchronizer on ``clk_core`` (``rst_dbg_core``), which only holds trace enable
off in the core domain (see `Debug reset in the core domain`_). Every register with a reset uses that registered
signal as a synchronous reset, and the handshake outputs are gated by it.
No register has an asynchronous reset, so every register can be a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 13 15 36 36

   * - pin
     - minimum low time
     - clears in its own domain
     - effect on the other domains
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (4.44 ns)
     - path builder, segment queue, dictionary valid bits, pointers and pending
       inserts, stage 7, timestamp binary register, ``STATUS.error``
     - Empties the buffer unit. A beat already offered on the trace bus stays
       offered until it is taken.
   * - ``rst_trc_n``
     - 4 ``clk_trc`` cycles (8.89 ns)
     - packetizer, output FIFO, offered beat, compression reference
     - Empties the buffer unit. The core domain keeps its queue and dictionary
       and discards records until the restart sync.
   * - ``rst_dbg_n``
     - 4 ``clk_dbg`` cycles (17.8 ns)
     - configuration registers to their defaults, debug link state
     - The core domain sees trace disabled while the pin is low and then
       ``CTRL.enable`` is 0. If trace was in effect, it performs an ordered
       drain (see `Trace enable and disable`_).

Resets may be applied alone or together, overlap in any order and last any
longer time. The divided clocks must already run while ``rst_trc_n`` and
``rst_dbg_n`` are low, so ``div_phase`` must have been sampled high at least
once before their minimum low time begins.

At power-on every register holds an arbitrary value, so all three pins must
be low together for at least the minimum time of each. ``rst_dbg_n`` must fall
no later than ``rst_core_n`` rises.

Debug reset in the core domain
------------------------------

``CTRL.enable`` is cleared only when ``rst_dbg`` has passed its synchronizer,
at the second or third ``clk_dbg`` edge after ``rst_dbg_n`` falls, which is up
to 12 ``clk_core`` cycles. A core reset at its minimum length can end before
that, and at power-on the core domain would then trace with the power-on value
of ``CTRL.enable``. The core domain therefore registers
``CTRL.enable & ~rst_dbg_core`` as the enable that it sees (``STATUS`` bit 1),
where ``rst_dbg_core`` is ``rst_dbg_n`` inverted and passed through two
``clk_core`` flops. It is 1 from the second or third ``clk_core`` edge after the
pin falls until the second or third edge after the pin rises. By then
``rst_dbg`` has cleared ``CTRL.enable``, because a pin that is low for four
``clk_dbg`` periods asserts ``rst_dbg`` before it rises. A debug reset alone
therefore disables trace in the core domain at the third or fourth
``clk_core`` edge after the pin falls, the edge after ``rst_dbg_core`` rises.
An enable that waits for room in the segment queue (see `Stall threshold`_)
can still take effect before that edge, if the queue reaches 14 entries
first. Its disable by the reset then writes an END like any other.

Minimum length
--------------

The internal reset is 1 from the second or third edge of its clock after the
pin falls, and it falls at the second or third edge after the pin rises. A pin
that is low for four periods spans four rising edges. At most one of them, the
first or the last, can fall inside the synchronizer's sampling window, so at least
three consecutive edges sample 0 and the internal reset is 1 for at least three
consecutive cycles. That covers everything the reset must clear:

* Every register of the domain that has a reset clears at the end of the
  first of these cycles. The others carry data that a cleared valid flag or
  enable masks, such as the registered retire port of stage 1. The enable
  register that masks the lanes in stage 2 clears, so the retire group of
  every cycle in which ``rst_core`` is 1 is dropped. The group of the cycle
  just before is dropped too, because the reset clears its stage-2 result.
* The other domain samples the reset through one register. Three ``clk_core``
  cycles always contain a ``clk_trc`` edge, and every ``clk_trc`` cycle contains
  a ``clk_core`` edge, so the buffer unit is held on both sides.
* Each handshake output (``trc_valid``, ``dbg_in_ready``, ``dbg_out_valid``)
  is its flop gated by the domain's internal reset, so it is 0 in every cycle
  in which that reset is 1, and no transfer completes while the logic behind
  the port is in reset. Because the internal reset is itself a flop, the
  outputs still change only at edges of their clock.

Buffer unit
-----------

The recent-path buffer, the output FIFO entries and the bits that the
packetizer holds (its record pair, accumulator and prefix beats) form one unit
for resets. The core side holds it with
``buf_hold_core = rst_core | trc_reset_seen_in_core`` and the trace side with
``buf_hold_trc = rst_trc | core_reset_seen_in_trc``, where each ``seen`` signal
is the other domain's reset passed through one register of the receiving
clock. These registers are timed at the true clock ratio. While either hold is
1, both buffer pointers are 0 and the FIFO and the packetizer are empty. The
unit therefore reopens only when both domains are out of reset.

A reset of the core domain alone does not clear the offered-beat register or
``trc_valid``. A beat that is on offer stays on offer, unchanged, until
``trc_ready`` takes it. Only the FIFO entries behind it and the bits in the
packetizer are cleared. A trace reset clears the offered beat with the rest of
the domain.

Restart rule
------------

The core side keeps a ``discard`` flag, which is 1 after reset and is set in
every cycle in which ``buf_hold_core`` is 1. When ``buf_hold_core`` falls, the
path builder marks a sync marker as a restart, whatever the marker's cause. The
first marker that stage 2 places from the cycle after the first cycle in which
``buf_hold_core`` is 0 is the restart. Stage 7 writes no record while
``discard`` is 1, and a discarded record releases its buffer reservation. The
first SYNC record with its restart bit set clears ``discard`` and is written as
the first record. Segments keep flowing through the queue and the dictionary
meanwhile, and the restart sync flushes the table. After a core or trace reset
the first packet that begins on the trace bus is therefore a sync, and no
record decided before it reaches the decoder. While trace is in effect and the
path builder has a start address, the restart marker is placed at the first
boundary (see `Sync markers`_), so the discard ends within a few cycles of the
buffer unit reopening. Power-on is a core reset, so the first sync after
power-on is a restart sync (reason 2, restart bit 1), even when it is also the
anchor of the first enable.


Pipeline
========

The stages are counted by the register that ends them. A group presented on
the retire port in cycle k is in stage 1 in cycle k.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - stage
     - cycle
     - work
   * - 1
     - k
     - Retire inputs registered under their pins.
   * - 2
     - k+1
     - Lanes masked with the enable register, lane decode, the branch count
       register and the choice of closing lanes (one loop, kept in this
       stage), outcome bits and the check of each new start address.
   * - 3
     - k+2
     - Append to the open segment, advance the incremental set index, write up
       to two entries into the segment queue.
   * - 4
     - k+3
     - Queue head drives the read address of all eight ways. An empty queue
       falls through.
   * - 5
     - k+4
     - SRAM read data registered beside each macro with a key copy. Valid bits
       and pointers read.
   * - 6
     - k+5
     - Compare with the eight ways and the pending inserts, hit decision
       registered.
   * - 7
     - k+6
     - Insert written on a miss, valid bits and pointer updated, record
       written to the recent-path buffer.

The path from the retire inputs to the hit decision is six ``clk_core`` cycles,
counting the input register and the SRAM read. Stage 1 holds nothing but the
registers because the input budget leaves about 135 ps (see
`Sizes and margins`_).

Stall threshold
---------------

The queue holds 16 entries. ``rt_stall_req`` comes straight from a flop. The
flop is loaded with 1 when the queue's next occupancy, less the number of
cycles among the current one and the three before it in which
``rt_stall_req`` is 1, is 5 or more. The core answers the request by the rule
in *Towanda-TRENC Ports and Registers*, section Retire port. A group presented
in cycle c needs ``rt_stall_req`` at 0 in cycle c-2, and its entries are
written at the end of cycle c+2. A stall in cycle s therefore removes the
write at the end of cycle s+4, and the four stalls that are counted are those
whose missing writes are not yet in the occupancy.

Take q as the last cycle in which ``rt_stall_req`` is 0 before the queue
reaches its highest occupancy, and k as the number of stalls counted in that
cycle. The queue then holds at most 4 + k entries. Only the writes at the ends
of cycles q to q+4 can carry groups, and k of them carry none. A group adds at
most 2 entries. A write without a group adds at most a sync marker at a
boundary without a valid lane, because the marker waits while ``rt_stall_req``
is 1. The DRAIN_LIT and END of a disable add 2. The queue therefore holds at
most 4 + k + 2(5 - k) + k + 2 = 16 entries, even if nothing issues.

The bound counts the entries of one disable. With the trace bus stopped, issue
blocked and the queue full, a second enable and disable from the host would add
one more END for which the queue has no slot (*Towanda-TRENC Design Review*,
row S10). The core domain therefore lets an enable take effect only at a
``clk_core`` edge that ends a cycle in which the queue holds at most 14
entries. The occupancy counts the entries that the path builder has written
and the queue has not yet issued. An enable written while the queue holds more
waits, as long as ``CTRL.enable`` stays 1, and takes effect at the edge that
ends the first cycle in which the queue has issued down to 14 entries. Until
then ``STATUS`` bit 1 reads 0 and the core domain sees trace disabled. No
branch is lost by the wait, because the queue held more than 8 entries in
every cycle of it, so ``rt_stall_req`` holds the core until the enable is in
effect. A disable takes effect at once. A disable written while its enable
still waits writes nothing, because the core domain never saw trace enabled.
An enable in effect for a single cycle still gets its END. The debug link
takes every word and answers every command whatever the trace bus does (see
*Towanda-TRENC Ports and Registers*, section Debug link).

Take an enable that takes effect at the edge that ends cycle e, so that the
queue held at most 14 entries in cycle e. The drain of a disable is started by
the core domain's enable register alone, so only an enable that took effect
writes entries. Every entry written for earlier enables is in the queue in
cycle e, or was issued before it. While the core domain sees trace
disabled, the path builder accepts no group and writes no marker, and the
DRAIN_LIT and END of the disable before it are written at the end of the second
cycle after the edge at which that disable takes effect. The ``CTRL`` data
word of the enable follows the data word of that disable by at least three
``clk_dbg`` cycles (12 core cycles), because each write has a command word and
a response, and after a disable by a debug reset ``rst_dbg_core`` holds the
enable off until the reset has ended, at least 13 core cycles after the edge
at which the disable took effect. So those entries are in the queue before
cycle e.

The group presented in cycle e is the first that can be accepted after the
enable, and its entries are written at the end of cycle e+2. From then on the
queue fills only by groups and markers, which ``rt_stall_req`` bounds, and by
the DRAIN_LIT and END of the disable that ends this enable; the next enable
is checked again. Take q as above. If q is earlier than e-2, no group presented
from cycle e on is accepted and no marker is written before the highest
occupancy, so only the disable's two entries follow the 14. Otherwise every
entry written after cycle q belongs to this enable, and the count above gives
4 + k + 2(5 - k) + k + 2 = 16. The queue therefore holds at most 16 entries
for any sequence of writes, trace bus stalls and resets. A core reset clears the
queue and the enable, and a trace reset discards the queue's records until
the restart sync, so a waiting enable takes effect once it has issued them.

While trace is in effect the queue holds at most 14 entries, so an enable
waits only after a disable whose entries wait behind a stopped or slow trace
bus. The check costs no cell on the retire port's paths or the dictionary
loop: it gates only the next value of the enable register, from the queue's
own occupancy flop.

At one segment a cycle, every periodic sync leaves one more entry in the queue.
The queue settles at 4 entries, and a sync takes it to 5. The request is then
1 for one cycle, and the count keeps it at 0 for the four cycles after. The
group that the core holds back is missing from the write four cycles later,
which brings the queue back to 4, so each sync costs one stall cycle and the
dictionary decides in every cycle. A plain threshold of 5 entries held the
request at 1 for five cycles, emptied the queue and lost one decision in every
run of stalls (3.981 branches a cycle in the loop of `Sustained rate`_).


Segments
========

Each valid lane of an accepted group contributes its ``rt_taken`` bit to the
open segment. A segment holds 1 to 48 outcome bits. It closes at a lane of type
indirect or exception, or at its 48th bit, and that lane is its last bit. An
indirect branch or exception that is also the 48th bit closes the segment once.
A group can close two segments. Both are written into the queue in the same
cycle, the one with the lower lane first.

Every ``rt_target`` is the branch's resolved next address, so the start address
of a segment is the ``rt_target`` of the lane that closed the previous segment.
A close by an indirect branch or an exception also carries that target as the
closing target (``tgt_valid`` 1, ``tgt_kind`` 0 for indirect and 1 for
exception). A close at the 48th bit carries none.

Anchor
------

After trace enable, after a core reset with trace enabled, and after an error,
the path builder has no start address. The first valid lane it then accepts is
the anchor. The anchor's outcome bit is not recorded, its ``rt_target`` becomes
the start address, a sync marker carrying that address is written to the
queue, and the first segment starts with the next lane. An anchor lane of type
indirect or exception is still only the anchor.

Retire rule and error
---------------------

A group may contain at most one valid lane of type indirect or exception,
counting an anchor lane. A group that breaks the rule sets the sticky
``STATUS.error`` bit and is discarded whole together with the open segment, so
neither produces a record. The path builder returns to the anchor state, and
the sync that follows carries the error reason.

Entry
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [47:0]
     - outcome bits, bit i for the i-th branch of the segment, unused bits 0
   * - [53:48]
     - length minus one (0 to 47)
   * - [63:54]
     - check, ``fold10(start)``

``fold10(a) = a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {2'b00, a[47:40]}``.

The 7-bit set index is ``fold7(entry)``, the XOR of the nine 7-bit chunks
``entry[6:0]`` to ``entry[62:56]`` and ``{6'b0, entry[63]}``. Entry bit p goes
to set bit p mod 7, so the index is advanced as outcome bits are appended. It
depends on the entry alone, so the decoder can compute it from a literal.

Sync markers
------------

A sync marker is requested at an anchor, after ``SYNC_PERIOD`` closed segments
since the last marker, and as a restart. An anchor marker enters the queue with
the anchor, ahead of a segment that closes in the same group. The queue takes
at most two writes a cycle, so any other marker is placed at the first of these
boundaries that the path builder finds in stage 2:

* A cycle with exactly one close and no anchor. The marker is placed directly
  after the closed segment, and its address is the ``rt_target`` of the lane
  that closed it.
* A cycle with no close, no anchor, no retire rule error and no disable, once
  the path builder has a start address. The marker is placed ahead of the open
  segment, which may already hold outcome bits, and its address is the current
  start address. A cycle without a valid lane is a boundary only while
  ``rt_stall_req`` is 0 in that stage-2 cycle, because the marker would
  otherwise break the queue bound (see `Stall threshold`_).

The anchor's own group places no marker but its anchor marker. An anchor
group with one close uses both writes, so a periodic marker due at that close
waits for the next boundary. A cycle with two closes uses both writes as well,
so it is no boundary either. Two closes in one group need a close at the 48th
branch, and the open segment holds at most three outcome bits after either
kind of cycle, so the next group closes at most one segment. A waiting marker
is therefore placed in the next cycle with a valid lane, or in an earlier one
with ``rt_stall_req`` at 0, unless that cycle breaks the retire rule or
disables trace. A disabled trace holds a waiting marker back. There is no
boundary while the path builder has no start address, and the anchor marker
carries a waiting restart.

The periodic counter counts the closed segments written to the queue since the
last marker of any reason and saturates at 65,535. DRAIN_LIT is not counted.
A segment that closes in the anchor's own group counts towards the next marker.
A periodic marker is due at a boundary once the count, with a close at that
boundary included, has reached ``SYNC_PERIOD``. Every marker restarts the count
from 0, except the anchor marker, which restarts it from the number of segments
closed in its group. ``SYNC_PERIOD`` 0 disables periodic markers while the
count goes on, so a value written at or below the count is due at the next
boundary. While ``SYNC_PERIOD`` stays the same, the number of closed segments
from a marker of any reason to the next periodic marker is:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - the count reaches ``SYNC_PERIOD`` at
     - the marker is placed
     - segments from the last marker
   * - a single close outside the anchor's group
     - directly after that segment
     - ``SYNC_PERIOD``
   * - the second close of a cycle with two closes
     - at the next boundary
     - ``SYNC_PERIOD`` or ``SYNC_PERIOD`` + 1
   * - the first close of a cycle with two closes
     - at the next boundary
     - ``SYNC_PERIOD`` + 1 or ``SYNC_PERIOD`` + 2
   * - the close in the anchor's group (``SYNC_PERIOD`` 1)
     - at the next boundary
     - 1 or 2

A marker placed ahead of an open segment carries that segment's start address,
and its timestamp is taken when the marker is decided, after the segment's
first branches retired.

The path builder makes the comparison one cycle ahead, for every count that the
next cycle can start with, so that the due flags come from flops. The
``SYNC_PERIOD`` value is registered once in the core domain before that
comparison. A new value is therefore used from the cycle that begins at the
second ``clk_core`` edge after the ``clk_dbg`` edge that updates the register,
one cycle later than ``CTRL``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - reason
     - name
     - cause
   * - 0
     - enable
     - anchor after trace enable
   * - 1
     - periodic
     - ``SYNC_PERIOD`` closed segments
   * - 2
     - restart
     - the marker that the `Restart rule`_ marks after the buffer unit
       reopens, so also the first after power-on
   * - 3
     - error
     - anchor after a retire rule error

A marker with more than one cause takes the first of restart, error, enable and
periodic that applies. An anchor marker gives error when a retire rule error
is the latest of the events that left the path builder without a start address
(a disable, a core reset or an error), and enable otherwise. A pending restart is kept across a disable and is
carried by the next marker. A pending periodic request is dropped at a disable
and at an anchor, since the anchor marker clears the counter.


Dictionary
==========

The dictionary has 128 sets of eight ways. Way w is a macro in bank w/4 (ways 0
to 3 west, ways 4 to 7 east). The 1,024 valid bits and the 3-bit round-robin
pointer of each set (384 bits) are flops.

* A segment hits when some way w of its set is valid and holds an equal
  entry. The hit index is ``{w[2:0], set[6:0]}``.
* On a miss the entry is written into way ``pointer[set]``, which becomes
  valid, and the pointer advances by one modulo 8. The pointer moves only on an
  insert, so the decoder follows it exactly.
* A SYNC flushes the table. All valid bits and all pointers clear.
* DRAIN_LIT is never looked up, inserted or hit, and END has no effect.

At most one way can match, because an entry is inserted only after it missed
against every older insert.

Pending inserts
---------------

A decision made in cycle t (stage 6) read the SRAM at the edge that ends cycle
t-2, and the decisions before it write at the end of their stage 7.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - earlier decision
     - SRAM write edge
     - seen by the decision in cycle t
   * - t-1
     - end of t
     - pending
   * - t-2
     - end of t-1
     - pending
   * - t-3
     - end of t-2, the read edge
     - pending, because a read at the same row and edge as a write returns old
       data
   * - t-4
     - end of t-3
     - in the read data

The segment is therefore compared with the three pending inserts as well as
with the eight registered ways. A hit on a pending insert gives that insert's
index, and a way that a pending insert overwrites in the same set is masked in
the read data. The valid bits and the pointer are read in cycle t-1, so they
already include the update of decision t-3 (made at the end of t-2) and are
corrected in stage 6 for the two newest decisions, t-1 and t-2.

A pending SYNC makes every older pending insert and every SRAM way unhittable.
A pending insert newer than it still hits, and the pointer of its set counts
from 0. This loop (pending compare, eight-way compare and hit decision) must
close in one ``clk_core`` cycle, which is what the floorplan is built around.

Protocol models
---------------

The dictionary protocol is model-checked in Murphi (``make model``). The packet
model holds an encoder and a decoder, each with its table, joined by an ordered
channel. The decoder accepts only the messages that its state expects, and the
two tables must agree whenever the channel is empty. The pipeline model steps
stages 4 to 7 cycle by cycle with the pending-insert bypass, the valid and
pointer correction and the flush, and checks every decision against a
sequential table. Both models check for deadlock as well.

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - model
     - size
     - left out
     - result
   * - packets
     - 1 set, 3 ways, 4 segment values, channel depth 3
     - outcome bits and targets, timestamp, packet bits and beats, the
       periodic counter (a sync may come at any boundary), packets cut by a
       reset
     - no error, 146,110 states, 0.2 s
   * - dictionary pipeline
     - 2 sets, 2 ways, 4 segment values
     - the queue and its stall, record contents, timestamps, the set hash.
       DRAIN_LIT and END act as idle cycles.
     - no error, 12,822,228 states, 94 s

A pipeline model with five segment values did not finish in five minutes. Each
model was also run once with a deliberate fault, and each fault was found:

* A buffer reset that does not start the discard lets an END reach the
  decoder after the loss and ahead of any sync.
* A data bypass of two decisions instead of three misses a segment that reads
  the macro at the edge that writes it, so the segment would be inserted twice.
* A valid and pointer correction of one decision instead of two lets two
  misses in one set both choose way 0.

Each fault breaks one of the rules above (the discard, the three-deep bypass
and the two-deep correction), so the models can see each of them. The
bit-level rules (padding, the END
ahead of a sync and the sync pattern) are checked by the reference encoder and
decoder instead.


Recent-path buffer
==================

Every decision writes one 128-bit record in stage 7, unless ``discard`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - record
     - bits (others 0)
   * - all
     - [127:125] kind (0 HIT, 1 MISS, 2 DRAIN_LIT, 3 END, 4 SYNC)
   * - HIT
     - [9:0] index, [64] ``tgt_valid``, [65] ``tgt_kind``, [113:66] target
   * - MISS, DRAIN_LIT
     - [63:0] entry, [64] ``tgt_valid``, [65] ``tgt_kind``, [113:66] target
   * - SYNC
     - [63:0] timestamp, [65:64] reason, [113:66] start address, [114]
       restart

The buffer has two banks, each two macros wide and 128 rows deep. Record r is
stored in bank r[0], row r[7:1], and the pointers are 9 bits wide. The write
pointer advances at the write edge, so a record is readable from the next
``clk_trc`` edge and never at the edge that writes it. Each ``clk_trc`` cycle
reads one row of both banks and takes records r and r+1 when r is even and both
are written, or record r alone otherwise.

The queue issues only when the buffer grants a reservation. The core side
counts the records issued but not yet at stage 7 plus those written but not
yet read, using the read pointer taken directly from the trace side. The grant
(``issue_ok``) is a flop. It is 1 in a cycle when the count after the previous
cycle, including that cycle's issue, is below 256, so at most 256 records are
ever reserved. A place freed by a read is granted one cycle later than a
combinational grant would allow, and a read pointer that lags makes the count
too high, never too low. A discarded record releases its reservation at
stage 7.


Packet formats
==============

Each beat's bit 0 is sent first, and every multi-bit field is sent LSB first.
Packets are packed without gaps, and a beat enters the output FIFO when its 64
bits are complete. Only END pads a partial beat, with zeros up to the next beat
boundary.

.. list-table::
   :header-rows: 1
   :widths: 13 12 55 20

   * - packet
     - record
     - fields in order of transmission
     - length in bits
   * - INDEX
     - HIT
     - 0, 0, ``index[9:0]``, target field
     - 13 to 66
   * - LITERAL
     - MISS
     - 0, 1, 0, ``len1[5:0]``, ``check[9:0]``, outcome bits 0 to length-1,
       target field
     - 21 to 121
   * - DRAIN_LIT
     - DRAIN_LIT
     - 0, 1, 1, 0, ``len1[5:0]``, ``check[9:0]``, outcome bits, target field
       (always 0)
     - 22 to 69
   * - END
     - END
     - 0, 1, 1, 1, then zeros to the next beat boundary
     - 4 plus padding
   * - SYNC
     - SYNC
     - an END packet if the partial beat is not empty, then 128 ones, 0,
       ``reason[1:0]``, ``restart``, ``address[47:0]``, ``timestamp[63:0]``
     - 244, plus 0 to 67 ahead

A SYNC must start on a beat boundary. When it finds a partial beat that is not
empty, the packetizer sends an END packet ahead of it, and the END's padding
fills the beat. If the partial beat holds 61 to 63 bits, the four code bits
spill into the next beat, which is then padded to its end, so a SYNC costs at
most 67 bits ahead of its 244. Zero padding therefore never follows any packet
but END. The END code is written into the output FIFO together with the
partial beat, in the same ``clk_trc`` cycle, so it costs no extra cycle. Your
decoder reads this END as an ordinary END. It cannot be told apart from a
disable followed at once by an enable, and it needs no special handling,
because the SYNC that follows flushes the table and sets the start address.

The longest packet is a LITERAL of 48 outcome bits with a 6-byte target, 121
bits (3 header bits, 6 of length, 10 of check, 48 outcome bits, and 54 in the
target field). A DRAIN_LIT never carries a target, so it is at most 69 bits.

Your decoder ignores everything ahead of the first sync it finds, so a stream
may begin with END packets or with the tail of a packet.

The target field carries the closing target against a reference.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - bits
   * - no closing target
     - 0
   * - target equals the reference
     - 1, ``tgt_kind``, 1
   * - otherwise
     - 1, ``tgt_kind``, 0, ``n1[2:0]``, then the low n bytes of the target,
       byte 0 first

Here n is one plus the index of the highest byte in which the target and the
reference differ (1 to 6), and ``n1`` is n-1. The decoder rebuilds the target
by replacing the low n bytes of the reference. After every target field the
reference becomes the target. Every SYNC sets the reference to its start
address, in the encoder and in the decoder, so a decoder that starts at any
sync rebuilds every later target. A trace reset clears the reference, and the
restart sync sets it again. For example, with the reference 0x000012345678 and
the target 0x000012349A78, byte 1 is the highest that differs, so n is 2 and the
bytes 0x78 and 0x9A are sent.

Sync alignment
--------------

When your decoder has lost packet boundaries, for example after a reset cut a
literal short, it finds the next sync by this rule. A sync starts at beat k
when beats k and k+1 are all ones and bit 0 of beat k+2 is 0. A packet was
cut short by a reset, and your decoder discards it and starts again at the
next sync, when it runs into a sync's first beat, when a field is out of range
(``len1`` above 47, ``n1`` above 5, a DRAIN_LIT with a target, a 1 in END
padding), or when a 1 stands in mid-beat where the next header must begin.
An all-ones beat where a header must begin that does not start a sync is a
pattern cut short by a reset, and your decoder also starts again at the next
sync.

No other position in the stream satisfies the rule. The stream is a sequence of
items (an END code with its padding, another non-sync packet, a 128-bit pattern
or a sync body). A reset removes only what follows the last beat taken (FIFO
entries and the bits still in the packetizer), so each reset cuts short at most
the last item ahead of the pattern that follows it, and two resets close
together can cut a packet and the restart sync behind it. Every non-sync packet
and every sync body begins with 0, and padding is zeros. A run of ones that
contains no pattern bit therefore lies inside one packet or one sync body, and
is at most 121 bits long. Now let beats k and k+1 be all ones and bit 0 of beat
k+2 be 0. These 128 ones belong to one run, which is longer than 121 bits, so
it contains a bit of a pattern. Let P be the last pattern in the run. A pattern
cut short by a reset is followed by the pattern of the restart sync, so P is
whole. P is all ones and is followed by the 0 that begins its body, so the run
ends exactly where P ends. The run ends at the end of beat k+1, and P is 128
bits long and starts on a beat boundary, so P occupies beats k and k+1.

From a sync on, the beats also give exactly one list of packets. The headers 00
(INDEX), 010 (LITERAL), 0110 (DRAIN_LIT) and 0111 (END) form a prefix-free
code, and the fields after each header give the packet's length. A decoder that
reads packet after packet from a sync body therefore finds every packet
boundary. Every run of zeros used as padding follows an END code, so the
decoder skips padding only after it has read 0111, and at every other packet
boundary it reads a header. A whole packet that ends mid-beat is followed in
its beat by the 0 that begins the next header, because a reset cuts the stream
only at a beat boundary and a pattern starts only on one. The rule for a 1 in
mid-beat therefore never discards a whole packet. Note that an INDEX of way 0
and set 0 without a target is 13 zero bits. Padding that followed such a packet
directly would read as further INDEX packets, and this is why a SYNC sends END
ahead of it. Zeros that reach the next sync without an END code ahead of them
are an error in the stream, unless they are whole INDEX packets of a valid
48-branch entry in way 0 and set 0, or up to 12 bits that began a packet cut
short by a reset.


Trace enable and disable
========================

The core domain registers ``CTRL.enable`` without a synchronizer. A disable
takes effect at the first ``clk_core`` edge after the ``clk_dbg`` edge that
updates the register. An enable takes effect at that edge if the segment queue
holds at most 14 entries in the ``clk_core`` cycle that the edge ends, and
otherwise at the first later edge that ends such a cycle while ``CTRL.enable``
is still 1 (see `Stall threshold`_). ``STATUS`` bit 1 follows the enable in
effect. A disable that finds the enable not yet in effect has no effect in the
core domain and writes nothing.

When enable rises, the path builder starts with an empty open segment in the
anchor state. When enable falls, by a write or by a debug reset, the block
performs an ordered drain:

1. The group presented in the ``clk_core`` cycle that ends at the edge at
   which the disable or debug reset takes effect is the first that is
   dropped, and every later group is dropped too.
2. A non-empty open segment is written to the queue as DRAIN_LIT (closed, with
   no target and never inserted).
3. An END marker follows. A disable with an empty open segment writes only END.
4. The END packet pads the partial beat with zeros, so the last beat is sent.

An enable that returns while the drain is in flight needs no special handling,
because the drain entries are already queued ahead of the anchor marker.


Sustained rate
==============

The trace bus carries one 64-bit beat per ``clk_trc`` cycle, which is 32 bits
per core cycle. The dictionary decides one segment or marker per core cycle.
The block accepts four branches in every core cycle while the packets average
at most 32 bits per core cycle and the closed segments and sync markers
together average at most one per core cycle. Beyond either rate the queue and
the buffer fill and ``rt_stall_req`` holds the core.

A loop that closes at a return every four branches produces one segment per
core cycle. Once it hits, each segment is an INDEX packet with a repeated
target (15 bits), so the loop costs 15 bits a core cycle. A periodic sync adds
one decision and 244 to 311 bits every ``SYNC_PERIOD`` segments. With
``SYNC_PERIOD`` at 256 and one segment per cycle, 257 decisions are due in 256
cycles, so the sustained rate is 256/257 of four (3.98 branches a cycle) once
the queue has filled.

In this loop a sync does not hold up the packetizer's intake. The packetizer
takes a SYNC together with the other record of its pair when no prefix beat of
an earlier SYNC is still owed, the output FIFO has room, and at most 124 bits
lie ahead of the SYNC. The bits ahead of the SYNC, closed by the END when the
partial beat is not empty, the two beats of ones and the first beat of the SYNC
body become up to five prefix beats, and the first of them is written into the
output FIFO in the same cycle. The accumulator starts again with the other 52
bits of the body, followed by the next record when the SYNC was first in its
pair. It goes on taking two records a cycle while the prefix beats go out. The
buffer is therefore read at the dictionary's rate throughout, and the loop runs
at 256/257 of four (run bench-02).

The accumulator holds 192 bits. In the loop above it fills to at most 187 bits
before the prefix beats of a sync have gone out (52 bits of the body and nine
INDEX packets of 15 bits). With longer packets at one segment a cycle the
accumulator can fill first. The packetizer then takes fewer records, or none,
until the prefix beats are out, and the rate falls below 256/257 of four.

The packetizer takes up to two records per ``clk_trc`` cycle while they fit in
the accumulator. A SYNC is never taken in the same cycle as an END record ahead
of it. The packetizer sustains one beat per ``clk_trc`` cycle while its output
is saturated.


Timestamp
=========

``ts_gray`` is captured by 64 flops on ``clk_ts`` at the east edge, passed
through a 64-bit ``trenc_sync`` into ``clk_core`` and converted to binary there
in two register stages. Because the code is Gray and changes one bit per
``clk_ts`` cycle, the synchronized word is always one of two adjacent counts.
The crossing is bounded by ``set_max_delay -ignore_clock_latency`` rather than
cut.

The dictionary samples the binary value in stage 6, in the cycle of the SYNC
marker's decision, and the SYNC record carries it. The value lags the SoC
counter by at most one ``clk_ts`` period plus five ``clk_core`` cycles (two
synchronizer stages, one more when the first stage resolves late, and two
conversion stages). The lag is not compensated. The binary register is cleared
by the core reset and holds a valid count again from the second cycle after
it, long before any marker can reach stage 6.


Debug link
==========

The host sends one command at a time on the 32-bit link. A command is one word,
followed by a data word for a write, and every command gets exactly one
response word. The configuration registers are ``ID``, ``CTRL``,
``SYNC_PERIOD`` and ``STATUS``. The protocol and the register map are
specified in *Towanda-TRENC Ports and Registers*, sections Debug link and
Registers.


Floorplan
=========

The data flows from north to south through three bands. The die is 163.066
by 109.484 um and the core 160.866 by 107.19 um (1.50:1), with its long edge
north, facing the core. The outline was fixed at RTL freeze, where 54%
utilization of the scan netlist gave it, and the flow takes it as written
figures, so a netlist change does not move it. The retire port, ``clk_core``,
``div_phase`` and ``rst_core_n`` are placed on the north edge, and the trace bus
and debug link on the south edge, either side of the buffer macros. The
timestamp enters on the east edge and the scan ports on the west edge, both in
the south band.

The retire port is one pin group centred on the north edge, over the path
builder and the central column. Lanes 0 to 3 run from west to east, and each
lane's pins stay together in the order ``rt_valid``, ``rt_type`` (low bit
first), ``rt_taken`` and ``rt_target`` (bit 0 first). ``rt_stall_req``,
``div_phase``, ``clk_core`` and ``rst_core_n`` sit between lanes 1 and 2, with
``clk_core`` on the centre track. The pins are on M5, every fourth M5 track
(0.192 um), with four pitches between groups. A pin that would land on a power
strap moves one track east or west, away from the centre.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - band
     - height
     - contents
   * - north
     - about 29 um
     - retire registers under their pins, path builder, segment queue, and
       the valid bits and pointers directly above the central column
   * - middle
     - 33.6 um
     - the eight dictionary macros in one row and the central column
   * - south
     - about 45 um
     - four buffer macros, packetizer and output FIFO by the trace pins, debug
       link by its pins, timestamp capture at the east edge

The north band takes 27% of the core height, and the dictionary row sits
directly below it. The dictionary macros form four face-to-face pairs. In each
pair one macro is mirrored and one is not, so their pins face a shared channel
of 15.12 um. Each channel holds its two ways' read-data registers, key copy and
comparators, so only one match bit per way travels to the central column. Ways
0 to 3 form the west half and ways 4 to 7 the east half, and the outer macros
are flush with the west and east core edges. Neighbouring pairs stand back to
back, with no channel between them. The central column takes the rest of the
row, 160.92 - 8 x 8.36 - 4 x 15.12 = 33.56 um, and holds the pending inserts
and the hit decision. Signals cross the macros on M5 to M7.

The four buffer macros form two face-to-face pairs of the same kind, centred on
the south edge under the central column. Macros are never rotated by 90
degrees, because their pins are on M4 on one vertical edge. The row halo beside
a macro is set explicitly to 1.08 um, since the platform default of 2 um would
leave only 11 um of rows in a 15 um channel. A 15.12 um channel keeps 12.96 um
of rows. No channel narrower than 14 um is left beside a macro, because such
rows get no taps. The placement script finds macros and ports by query and
derives their positions from the core size, and every placement reports the
utilization of the central column and of each channel as well as of the core
(see `Area and outline`_).

The two divider clock gates sit near the root of the tree at the center of the
core. The SRAM clock pins hang on the register tree, and clock nets use M5 and
M6, trunks with a non-default rule. The power grid has M1 and M2 followpins and
M5 and M6 straps, with the SRAM M4 supply pins joined to two pairs of M5 straps
over each macro (4.32 um pitch). Signals route on M7 and below.


Sizes and margins
=================

The measured figures in this section come from run place-02 (commit c7d8811),
which took the RTL with an output FIFO of 16 entries through synthesis, the
scan flop swap, floorplan, macro placement, power grid and global placement.
Hold repair, the clock tree, routing and sign-off have not been run, so every
figure that depends on them is still the plan's estimate.

Cells by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - unit
     - estimate (cells)
     - place-02 (cells)
   * - retire registers and path builder
     - 6,000
     - 3,351
   * - segment queue
     - 6,000
     - 13,062
   * - dictionary
     - 9,000
     - 9,381
   * - buffer control
     - 2,500
     - 488
   * - packetizer and output FIFO
     - 10,000 (24 entries)
     - 10,903 (16 entries)
   * - timestamp
     - 800
     - 492, plus 256 in its synchronizer
   * - debug link and configuration
     - 2,000
     - 233
   * - clocks and resets
     - 200
     - about 30
   * - hold buffers (SRAM pins, scan paths)
     - 7,300
     - not yet run
   * - setup, slew and port buffers, clock tree
     - 4,000
     - not yet run
   * - total
     - 47,800
     - 42,330 after flat synthesis, 44,424 after global placement

The unit figures come from a synthesis that keeps the hierarchy
(``make cells``), and they add up to about 38,200. The flow synthesizes the block flat,
which gives 42,330 cells. The hold buffers are estimated as 12 macros x 80
inputs x 5 buffers for the SRAM pins, which need about 50 ps of hold at every
corner, plus the scan paths. The segment queue is more than twice its estimate.
Its 16 entries of 126 bits are flops, and each is loaded from its neighbour or
from either write port.

Area and outline
----------------

The RTL is frozen. The outline that the 54% utilization gave is a die of
163.066 x 109.484 um (17,853 um2) with a core of 160.866 x 107.19 um (runs
full-06 and full-07). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - item
     - estimate
     - place-02
   * - cells and macros
     - 9,926 um2, with scan flops
     - 8,745 um2 after synthesis, before the scan flop swap
   * - macros, 12 x 8.36 x 33.6 um
     - 3,371 um2
     - 3,371 um2
   * - core
     - 168 x 112 um
     - 160.92 x 107.19 um (1.50:1), 17,249 um2
   * - core utilization
     - 54%
     - 54.2% (45.8% of the rows)
   * - output FIFO depth (16 to 28 accepted)
     - 24 entries
     - 16 entries

Up to the freeze the flow derived the outline from the synthesized netlist. It
scaled the 54% utilization target by the area that the scan flop swap adds, and
kept the aspect ratio at 1.5:1, which gave 160.92 by 107.19 um. Since the
freeze the flow takes the die (0, 0 to 163.066, 109.484 um) and the core (1.08,
1.08 to 161.946, 108.27 um) as fixed figures, and the locked limits hold the
die area to 17,854 um2. Another outline would be a derivative with its own
configuration. The dictionary row sets the width of the central column (see
`Floorplan`_).

Utilization after global placement, by region of the dictionary row:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - region
     - width (um)
     - area (um2)
     - utilization
     - of rows
   * - core
     - 160.92
     - 17,249.0
     - 54.2%
     - 45.8%
   * - channel of ways 0 and 1
     - 15.12
     - 508.0
     - 28.7%
     - 33.6%
   * - channel of ways 2 and 3
     - 15.12
     - 508.0
     - 47.8%
     - 56.0%
   * - central column
     - 33.56
     - 1,127.6
     - 50.5%
     - 54.2%
   * - channel of ways 4 and 5
     - 15.12
     - 508.0
     - 49.3%
     - 57.7%
   * - channel of ways 6 and 7
     - 15.12
     - 508.0
     - 48.5%
     - 56.9%

The first synthesis, at 24 FIFO entries, gave 43,899 cells and global
placement 45,616. With the 7,300 hold buffers and the 4,000 setup, slew, port
and clock buffers of the plan added to the logic, the block was heading for
about 55,000 cells against 48,000. One FIFO entry costs about 145 cells, so the
depth was set to 16, the smallest value accepted, which comes nearest 48,000.
The block still stays above 48,000 at this depth, because the segment queue is
13,062 cells against the 6,000 estimated.

Placed timing
-------------

Worst slack after global placement at SS (0.63 V, 100 C) with 5% OCV derates,
3% setup uncertainty and ideal clocks. The SRAMs have a typical-only timing
view, derated by 10%, so every figure below is an estimate. Every group has a
total negative slack of 0 and no failing endpoint.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - mode
     - group
     - worst setup slack (ps)
   * - ``func``
     - ``clk_core``
     - +104.9
   * - ``func``
     - ``clk_trc``
     - +366.3
   * - ``func``
     - ``clk_dbg``
     - +556.4
   * - ``func``
     - ``clk_ts``
     - +4,644.8
   * - ``func``
     - timestamp crossing (maximum delay)
     - +946.1
   * - ``shift``
     - ``clk_scan``
     - +2,134.6
   * - ``shift``
     - ``clk_scan`` through the ``clk_trc`` gate
     - +1,867.4
   * - ``shift``
     - ``clk_scan`` through the ``clk_dbg`` gate
     - +1,949.0

The worst ``clk_core`` path runs from the stage-1 retire registers through the
lane decode, branch count and choice of closing lanes of stage 2 to the target
multiplexer, 21 cell levels, 7 of them placement buffers on the 96-bit select
fan-out. The next is the compare of the channel of ways 0 and 1 into the
stage-6 record register. Hold has not been checked.

Stage 1 budget
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - item
     - ps
     - status
   * - ``clk_core`` period
     - 1111
     - target
   * - input delay of ``rt_*`` (65%)
     - -722
     - target
   * - setup uncertainty (3%)
     - -33
     - target
   * - hold padding for a zero minimum input delay at FF
     - -145
     - estimate
   * - port buffer
     - -30
     - estimate
   * - flop setup
     - -20
     - estimate
   * - OCV derate (5%)
     - -26
     - estimate
   * - left for logic
     - about 135
     - sign-off not yet run

The same budget of 722 ps applies to ``rt_stall_req``, which is why it leaves
straight from a flop.

Clock tree and power
--------------------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - figure
     - target
     - measured
   * - insertion delay, ``clk_core``
     - 350 ps at most
     - 274.1 to 334.2 ps
   * - insertion delay, ``clk_trc`` and ``clk_dbg``
     - 420 ps at most
     - 329.9 and 264.4 ps
   * - skew within each domain
     - 80 ps at most
     - 60.0, 44.0 and 1.2 ps
   * - skew between ``clk_core`` and each divided clock at exchanging flops
     - 80 ps at most
     - 33.9 and 30.4 ps
   * - SLVT share of cells
     - 25% at most
     - 0.64% of the routed cells
   * - static IR drop per rail, with 3 mW per SRAM macro
     - 3% (18.9 mV)
     - 0.93% (6.5 mV)

The measured figures come from run full-07, at SS with extracted parasitics
(``make clock-report``, one corner per session). Synthesis maps to LVT cells
alone, and the repair swaps SLVT cells in where timing needs them.

The core tree is built by the flow's tree builder from the port at the middle of
the north edge. The two divider gates (ICGx4) are held at the center of the
core while it runs. The builder's latency-balancing delay buffers on
``clk_core`` are removed afterwards, since they delayed the divided trees by
about 250 ps, while the one that balances the gated branches of ``clk_trc``
stays. The trace gate takes its clock from the port net, and the debug gate
from the tree builder's second level. The register-file clock pins are taken
off the tree before it is built. Afterwards each gets a buffer of its own, a
copy of the nearest register leaf buffer on the same input net, so that the
macro sits at the registers' depth without loading their leaf. Trunk clock nets
use M5 and M6 at double spacing, and leaf nets the default rule. Routed clock
nets that cross a register file can take long detours on M5 and M6, so the
routed skew depends on the run: the same hooks gave 34.9 and 60.0 ps within
``clk_core`` in runs full-06 and full-07.

Timing must hold at SS, 0.63 V, 100 C with 5% OCV derates (10%
on the SRAMs, whose model is typical only), and hold must also close at FF.
Figures that rest on the abstract or typical-only SRAM model are estimates.
