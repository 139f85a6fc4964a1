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

The block is one flat level (top module ``trenc``) in ASAP7, with about 48,000
cells and 12 SRAM macros of the type ``fakeregfile_128x64``. It closes at
900 MHz together with its own 2:1 and 4:1 divided clocks. You will find the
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
``rst_dbg``) are synchronous. Every register with a reset uses that registered
signal as a synchronous reset, and the handshake outputs are cleared by it too.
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
     - ``CTRL.enable`` returns to 0, so the core domain performs an ordered
       drain (see `Trace enable and disable`_).

Resets may be applied alone or together, overlap in any order and last any
longer time. The divided clocks must already run while ``rst_trc_n`` and
``rst_dbg_n`` are low, so ``div_phase`` must have been sampled high at least
once before their minimum low time begins.

Minimum length
--------------

The internal reset is 1 from the second or third edge of its clock after the
pin falls, and it falls at the second or third edge after the pin rises. A pin
that is low for four periods spans four rising edges. At most one of them, the
first or the last, can fall inside the synchronizer's sampling window, so at least
three consecutive edges sample 0 and the internal reset is 1 for at least three
consecutive cycles. That covers everything the reset must clear:

* Every register of the domain clears at the end of the first of these
  cycles, and stage 1
  drops the retire group of every cycle in which ``rst_core`` is 1.
* The other domain samples the reset through one register. Three ``clk_core``
  cycles always contain a ``clk_trc`` edge, and every ``clk_trc`` cycle contains
  a ``clk_core`` edge, so the buffer unit is held on both sides.
* The handshake outputs fall together with the internal reset, so no transfer
  completes in a cycle in which the logic behind the port is in reset.

Buffer unit
-----------

The recent-path buffer, the output FIFO entries and the packetizer's partial
beat form one unit for resets. The core side holds it with
``buf_hold_core = rst_core | trc_reset_seen_in_core`` and the trace side with
``buf_hold_trc = rst_trc | core_reset_seen_in_trc``, where each ``seen`` signal
is the other domain's reset passed through one register of the receiving
clock. These registers are timed at the true clock ratio. While either hold is
1, both buffer pointers are 0 and the FIFO and partial beat are empty. The unit
therefore reopens only when both domains are out of reset.

A reset of the core domain alone does not clear the offered-beat register or
``trc_valid``. A beat that is on offer stays on offer, unchanged, until
``trc_ready`` takes it. Only the FIFO entries behind it and the partial beat are
cleared. A trace reset clears the offered beat with the rest of the domain.

Restart rule
------------

The core side keeps a ``discard`` flag, which is 1 after reset and is set in
every cycle in which ``buf_hold_core`` is 1. When ``buf_hold_core`` falls, the
path builder marks its next sync marker as a restart, whatever the marker's
cause. Stage 7 writes no record while ``discard`` is 1, and a discarded record
releases its buffer reservation. The first SYNC record with its restart bit
set clears ``discard`` and is written as the first record. Segments keep
flowing through the queue and the dictionary meanwhile, and the restart sync
flushes the table. After a core or trace reset the first packet that begins on
the trace bus is therefore a sync, and no record decided before it reaches the
decoder.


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
     - Retire inputs registered under their pins. ``rt_valid`` is masked to 0
       while ``rst_core`` is 1 or trace is not enabled.
   * - 2
     - k+1
     - Lane decode, the branch count register and the choice of closing lanes
       (one loop, kept in this stage), outcome bits and the check of each new
       start address.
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

The queue holds 16 entries. ``rt_stall_req`` comes straight from a flop that is
set at the end of cycle c-1 from the queue's occupancy in cycle c-1. The core
answers it by the rule in *Towanda-TRENC Ports and Registers*, section Retire
port, so two further groups can arrive after the flop rises. Take i as the last
cycle in which the queue held at most T entries. The flop may then be 0 up to
cycle i+1, so groups presented up to cycle i+3 are still allowed. Their writes,
and those of the groups already in stages 1 to 3, land at the ends of cycles i
to i+5. That is six groups of up to two entries each, so T + 12 must not
exceed 16, and the queue raises ``rt_stall_req`` whenever it holds more than
four entries. A lower threshold only costs throughput.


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
the anchor. Any other request waits for the next segment boundary, which is a
cycle with exactly one close (placed after it) or a cycle in which the open
segment is empty and nothing is appended. Its address is the current start
address. The queue takes at most two writes a cycle, so a boundary marker waits
when two segments close. The periodic counter counts closed segments written to
the queue and is cleared at every marker. ``SYNC_PERIOD`` 0 disables periodic
markers.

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
     - first marker after the buffer unit reopens
   * - 3
     - error
     - anchor after a retire rule error

A marker with more than one cause takes the first of restart, error, enable and
periodic that applies.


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
model holds an encoder table and a decoder table and checks that they agree
after every packet. The pipeline model steps stages 4 to 7 cycle by cycle with
the pending-insert bypass, the valid and pointer correction and the flush. Each
counterexample becomes a testbench case. The models' sizes, what they leave out
and their findings are entered here from their first run.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - model
     - size
     - left out
     - result
   * - packet model
     - to be entered
     - to be entered
     - not yet run
   * - pipeline model
     - to be entered
     - to be entered
     - not yet run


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
counts the records issued but not written plus those written but not read,
using the read pointer taken directly from the trace side, and grants while the
count, including this cycle's issue, stays below 256.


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
but END. Your decoder reads this END as an ordinary END. It cannot be told apart
from a disable followed at once by an enable, and it needs no special handling,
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
when beats k and k+1 are all ones and bit 0 of beat k+2 is 0. A packet that
runs into a sync's first beat was cut short by a reset, and your decoder
discards it and starts again at that sync.

No other position in the stream satisfies the rule. The stream is a sequence
of items (an END code with its padding, another non-sync packet, a 128-bit
pattern or a sync body). A reset removes only the beats that follow the last
beat taken and the partial beat, so at most the last item before a sync is cut
short. Every non-sync packet and every sync body begins with 0, and padding is
zeros. A run of ones that contains no pattern bit therefore lies inside one
packet or one sync body, and is at most 121 bits long. Now let beats k and k+1
be all ones and bit 0 of beat k+2 be 0. These 128 ones belong to one run, which
is longer than 121 bits, so it contains a bit of some pattern P. P is all ones
and is followed by the 0 that begins its body, so the run ends exactly where P
ends. The run ends at the end of beat k+1, and P is 128 bits long and starts on
a beat boundary, so P occupies beats k and k+1.

From a sync on, the beats also give exactly one list of packets. The headers
00 (INDEX), 010 (LITERAL), 0110 (DRAIN_LIT) and 0111 (END) form a prefix-free
code, and the fields after each header give the packet's length. A decoder
that reads packet after packet from a sync body therefore finds every packet
boundary. Every run of zeros used as padding follows an END code, so the
decoder skips padding only after it has read 0111, and at every other packet
boundary it reads a header. Note that an INDEX of way 0 and set 0 without a
target is 13 zero bits. Padding that followed such a packet directly would
read as further INDEX packets, and this is why a SYNC sends END ahead of it.
Zeros that reach the next sync without an END code ahead of them are an error
in the stream, unless they are whole INDEX packets of a valid 48-branch entry
in way 0 and set 0.


Trace enable and disable
========================

The core domain reads ``CTRL.enable`` directly. A write takes effect at the
first ``clk_core`` edge after the ``clk_dbg`` edge that updates the register.

When enable rises, the path builder starts with an empty open segment in the
anchor state. When enable falls, by a write or by a debug reset, the block
performs an ordered drain:

1. The group in the first cycle in which the core side sees enable low, and
   every later group, is dropped.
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

The packetizer takes up to two records per ``clk_trc`` cycle and sustains one
beat per ``clk_trc`` cycle while its output is saturated.


Timestamp
=========

``ts_gray`` is captured by 64 flops on ``clk_ts`` at the east edge, passed
through a 64-bit ``trenc_sync`` into ``clk_core`` and converted to binary there.
Because the code is Gray and changes one bit per ``clk_ts`` cycle, the
synchronized word is always one of two adjacent counts. The crossing is bounded
by ``set_max_delay -ignore_clock_latency`` rather than cut. A SYNC record holds
the binary value at its decision, which lags the SoC counter by at most one
``clk_ts`` period plus the synchronizer and conversion cycles. The lag is not
compensated.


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

The data flows from north to south through three bands. The core is about 168
by 112 um, with its long edge north, facing the core. The retire port,
``clk_core``, ``div_phase`` and ``rst_core_n`` are placed on the north edge, the trace bus, debug link and the
trace and debug resets on the south edge, the timestamp on the east edge, and
the scan ports on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - band
     - height
     - contents
   * - north
     - about 30 um
     - retire registers under their pins, path builder, segment queue, and
       the valid bits and pointers directly above the central column
   * - middle
     - about 36 um
     - the eight dictionary macros in one row and the central column
   * - south
     - about 46 um
     - four buffer macros, packetizer and output FIFO by the trace pins, debug
       link by its pins, timestamp capture at the east edge

The dictionary macros form four face-to-face pairs. In each pair one macro is
mirrored and one is not, so their pins face a shared channel of at least
15 um. Each channel holds its two ways' read-data registers, key copy and
comparators, so only one match bit per way travels to the central column.
Ways 0 to 3 form the west half and ways 4 to 7 the east half, and the outer
macros are flush with the west and east core edges. Neighbouring pairs stand
back to back, with no channel between them. The central column (about
41 um) holds the pending inserts and the hit decision. The row is
8 x 8.36 + 4 x 15 + 41 = 168 um wide. Signals cross the macros on M5 to M7.

The four buffer macros form two face-to-face pairs in the south band in the
same way. Macros are never rotated by 90 degrees, because their pins are on M4
on one vertical edge. The row halo beside a macro is set explicitly, since the
platform default of 2 um would leave only 11 um of rows in a 15 um channel. No
channel narrower than 14 um is left beside a macro, because such rows get no
taps. The placement script finds macros and ports by query and derives their
positions from the core size, and every placement reports the utilization of
the central column and of each channel as well as of the core.

The two divider clock gates sit near the root of the tree at the center of the
core. The SRAM clock pins hang on the register tree, and clock nets use M5 and
M6 with a non-default rule. The power grid has M1 and M2 followpins and M5 and
M6 straps, with the SRAM M4 supply pins joined to M5 straps over each macro.
Signals route on M7 and below.


Sizes and margins
=================

You should treat the figures in this section as estimates. The columns headed
"first synthesis" and "measured" are filled in from the first synthesis with
scan, from the first run through clock tree and hold repair, and from
sign-off, and the outline is then derived again from them.

Cells by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - unit
     - estimate (cells)
     - first synthesis
   * - retire registers and path builder
     - 6,000
     - to be measured
   * - segment queue
     - 6,000
     - to be measured
   * - dictionary
     - 9,000
     - to be measured
   * - buffer control
     - 2,500
     - to be measured
   * - packetizer and output FIFO (24 entries)
     - 10,000
     - to be measured
   * - timestamp
     - 800
     - to be measured
   * - debug link and configuration
     - 2,000
     - to be measured
   * - clocks and resets
     - 200
     - to be measured
   * - hold buffers (SRAM pins, scan paths)
     - 7,300
     - to be measured after hold repair
   * - setup, slew and port buffers, clock tree
     - 4,000
     - to be measured after hold repair
   * - total
     - 47,800
     - to be measured

The hold buffers are estimated as 12 macros x 80 inputs x 5 buffers for the
SRAM pins, which need about 50 ps of hold at every corner, plus the scan paths.

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - estimate
     - first synthesis
   * - scan flops, 9,000 x 0.36 um2
     - 3,240 um2
     - to be measured
   * - other cells, 39,000 x 0.085 um2
     - 3,315 um2
     - to be measured
   * - macros, 12 x 8.36 x 33.6 um
     - 3,371 um2
     - fixed
   * - cells and macros
     - 9,926 um2
     - to be measured
   * - core at 54% utilization, 1.5:1
     - 168 x 112 um
     - to be derived
   * - output FIFO depth (16 to 28 accepted)
     - 24 entries
     - to be set

At 54% the cells and macros need 18,380 um2, which is 166 by 111 um at 1.5:1.
The dictionary row needs 168 um, so the core is 168 by 112 um. The output FIFO
depth moves the size most, because each entry is 64 flops with its own clock
gate, about 129 cells.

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
     - to be measured at sign-off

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
     - to be measured
   * - insertion delay, ``clk_trc`` and ``clk_dbg``
     - 420 ps at most
     - to be measured
   * - skew within each domain
     - 80 ps at most
     - to be measured
   * - skew between ``clk_core`` and each divided clock at exchanging flops
     - 80 ps at most
     - to be measured
   * - SLVT share of cells
     - 25% at most
     - to be measured
   * - static IR drop per rail, with 3 mW per SRAM macro
     - 3% (18.9 mV)
     - to be measured

Timing holds at SS, 0.63 V, 100 C with 5% OCV derates (10% on the SRAMs, whose
model is typical only), and hold also closes at FF. Figures that rest on the
abstract or typical-only SRAM model are estimates.
