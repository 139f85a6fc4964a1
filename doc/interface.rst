=================================
Towanda-TRENC Ports and Registers
=================================

This document gives what you see at the ports and registers of ``trenc``. The
packet contents on the trace bus and the internal rules behind them are in
*Towanda-TRENC Specification*, and the timing budgets and pin edges are in
*Towanda-TRENC Integration Notes*. On every bus, bit 0 belongs to lane 0 or is
sent first.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 12 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``div_phase``
     - in
     - 1
     - ``clk_core``
     - high in the core cycle that ends at a common rising edge of the
       cluster's core/2 and core/4 clocks
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_trc_n``
     - in
     - 1
     - async
     - trace domain reset, active low
   * - ``rst_dbg_n``
     - in
     - 1
     - async
     - debug domain reset, active low
   * - ``rt_valid``
     - in
     - 4
     - ``clk_core``
     - lane valid, any subset
   * - ``rt_type``
     - in
     - 8
     - ``clk_core``
     - branch type, lane i at [2i+1:2i]
   * - ``rt_taken``
     - in
     - 4
     - ``clk_core``
     - outcome bit of each lane
   * - ``rt_target``
     - in
     - 192
     - ``clk_core``
     - resolved next address, lane i at [48i+47:48i]
   * - ``rt_stall_req``
     - out
     - 1
     - ``clk_core``
     - stall request to the core
   * - ``trc_valid``
     - out
     - 1
     - ``clk_trc``
     - beat offered
   * - ``trc_data``
     - out
     - 64
     - ``clk_trc``
     - beat
   * - ``trc_ready``
     - in
     - 1
     - ``clk_trc``
     - funnel takes the beat
   * - ``dbg_in_valid``
     - in
     - 1
     - ``clk_dbg``
     - command word offered
   * - ``dbg_in_data``
     - in
     - 32
     - ``clk_dbg``
     - command or data word
   * - ``dbg_in_ready``
     - out
     - 1
     - ``clk_dbg``
     - block takes the word
   * - ``dbg_out_valid``
     - out
     - 1
     - ``clk_dbg``
     - response offered
   * - ``dbg_out_data``
     - out
     - 32
     - ``clk_dbg``
     - response word
   * - ``dbg_out_ready``
     - in
     - 1
     - ``clk_dbg``
     - host takes the response
   * - ``clk_ts``
     - in
     - 1
     -
     - timestamp clock, 100 MHz, asynchronous
   * - ``ts_gray``
     - in
     - 64
     - ``clk_ts``
     - Gray-coded SoC timestamp
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs, connected by the flow
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs, connected by the flow (0 in the RTL)

Every output comes straight from a flop, with two exceptions. ``scan_out`` is
tied to 0 in the RTL. ``trc_valid``, ``dbg_in_ready`` and ``dbg_out_valid`` are
each a flop gated by the synchronized reset of their domain, so they are 0 in
every cycle in which that reset is 1. The reset is itself a flop on the same
clock, so these outputs also change only at edges of their clock. The
ports on ``clk_trc`` and ``clk_dbg`` are sampled by the funnel and the debug
host on their own core/2 and core/4 clocks, whose rising edges are the block's
divided-clock edges (see *Towanda-TRENC Specification*, section Clocking).


Retire port
===========

A retire group is the value of ``rt_valid``, ``rt_type``, ``rt_taken`` and
``rt_target`` in one ``clk_core`` cycle. Its valid lanes are taken in the order
0 to 3, and any subset of lanes may be valid.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - type
     - branch
     - ``rt_target``
   * - 0
     - conditional
     - target if taken, fall-through if not
   * - 1
     - direct unconditional
     - target
   * - 2
     - indirect
     - target
   * - 3
     - exception
     - handler address

``rt_target`` is always the address at which execution continues after the
branch. ``rt_taken`` gives the outcome bit recorded for the lane.

A group is accepted when the synchronized core reset is 0 in the cycle in
which it is presented and in the next, and the core domain sees trace enabled.
Any other group is dropped, so the group presented in the cycle before the
synchronized reset rises is dropped with those presented during the reset.
The group presented in the ``clk_core`` cycle that ends at the edge at which an
enable, a disable or a debug reset takes effect is the first that it admits or
drops. The first valid lane accepted after trace enable, after a
core reset or after an error is the anchor, which supplies the start address
and records no outcome.

Retire rule
-----------

A group may contain at most one valid lane of type indirect or exception,
counting the anchor lane. A group that breaks the rule sets ``STATUS.error``,
is discarded together with the open segment, and is followed by a sync with
reason error at the next accepted lane. The error of a group presented in
cycle k is set at the end of cycle k+1. The testbench asserts the rule in
every run except the one that breaks it on purpose.

Stall response
--------------

A group with any valid lane may be presented in cycle c only if
``rt_stall_req`` was 0 in cycle c-2. After ``rt_stall_req`` rises in cycle c,
the core can therefore still present groups in cycles c and c+1, and the block
accepts both without loss. After it falls in cycle d, groups may be presented
again from cycle d+2. A group presented against this rule is outside the
interface, and the block does not detect it. ``rt_stall_req`` is 1 in a cycle
when the segment queue holds at least 5 entries plus one for each of the four
cycles before it in which ``rt_stall_req`` was 1, and 0 otherwise. It can
therefore be 0 while the queue holds up to 8 entries, and it can change while
the occupancy stays the same. It falls at the end of the first cycle in which
the synchronized core reset is 1 and stays 0 until the reset ends.


Trace bus
=========

A beat is transferred at a ``clk_trc`` edge at which ``trc_valid`` and
``trc_ready`` are both 1. Once ``trc_valid`` is 1, it stays 1 and ``trc_data``
stays unchanged until the beat is taken, also across a reset of the core
domain. Only a trace reset withdraws an offered beat. ``trc_ready`` may change
in any cycle, and ``trc_valid`` never waits for it. The beats form a bit
stream, bit 0 first, whose packets are given in *Towanda-TRENC Specification*,
section Packet formats.


Debug link
==========

A word is taken at a ``clk_dbg`` edge at which ``dbg_in_valid`` and
``dbg_in_ready`` are both 1, and a response is taken at a ``clk_dbg`` edge at
which ``dbg_out_valid`` and ``dbg_out_ready`` are both 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - command word
   * - [31]
     - 1 write, 0 read
   * - [30:8]
     - 0, ignored by the block
   * - [7:0]
     - register address

A write command is followed by one data word. Every command gets exactly one
response word. A read returns the register value, or 0 for an unknown address.
A write returns the register value after the write. A write to a read-only
field or an unknown address has no effect, and its response is the register
value (0 for an unknown address).

The link handles one command at a time. ``dbg_in_ready`` stays 1 between the
command word and the data word of a write, falls at the edge that takes the
last word of a command, and rises again at the edge that takes its response.
The link never waits for the trace bus or the segment queue, whatever
``trc_ready`` does: ``dbg_in_ready`` depends only on the link's own handshakes
and the debug reset. With ``dbg_out_ready`` at 1, a command therefore completes
one ``clk_dbg`` cycle after the edge that takes its last word, and the link
takes the next command word at the edge after that. A host that stops the
trace bus can disable, reprogram, enable and read ``STATUS`` before it
restarts the bus.
``dbg_out_valid`` rises at the edge that takes the last word, so the response
can be taken at the next ``clk_dbg`` edge. ``dbg_out_data`` changes only at an
edge at which ``dbg_out_valid`` rises or at the edge at which the synchronized
debug reset rises, whose response is dropped, and it holds the last response
in between. A read returns the register value at the edge that takes the
command word. A write updates its register at the ``clk_dbg`` edge that takes
the data word, and its response shows ``STATUS`` bits 1 and 2 as at that edge.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 16 46

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x54524E43
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] enable, other bits read 0
   * - 0x02
     - ``SYNC_PERIOD``
     - RW
     - 256
     - [15:0] closed segments between periodic syncs, 0 for none, other bits
       read 0
   * - 0x03
     - ``STATUS``
     - RO, [0] W1C
     - see fields
     - [0] error, sticky, set by a retire rule error, cleared by a core reset
       or by writing 1 to it. [1] the enable in effect in the core domain:
       ``CTRL.enable`` as registered there, 0 from the second cycle of a core
       reset through the first cycle after it and while the core domain sees
       ``rst_dbg_n`` low, and 0 while an enable waits for room in the segment
       queue (see `Requests that meet`_). [2] buffer empty: no issued record
       is on its way to the recent-path buffer and every written record has
       been read out of it, and 1 while the buffer is held by a reset. Records
       in the segment queue, the packetizer and the output FIFO are not
       counted. Other bits read 0.

``CTRL`` and ``SYNC_PERIOD`` are reset by the debug reset. ``STATUS`` bits are
kept by the core domain, so a debug reset does not clear ``STATUS.error``. A
``CTRL`` write takes effect in the core domain at the first ``clk_core`` edge
after the ``clk_dbg`` edge that updates the register, except an enable that
finds more than 14 entries in the segment queue, which waits for room (see
`Requests that meet`_). A ``SYNC_PERIOD`` write
is used by the periodic comparison from the second ``clk_core`` edge after
that edge (see *Towanda-TRENC Specification*, section Sync markers). A write
of 1 to ``STATUS`` bit 0 clears the error at the first ``clk_core`` edge after
the ``clk_dbg`` edge that takes the data word.


Timestamp and test ports
========================

``ts_gray`` must be a Gray-coded count that changes by at most one count per
``clk_ts`` cycle, after a rising edge of ``clk_ts``. The block samples it on
the rising edge.

``test_mode`` is held at 0 in functional operation and at 1 throughout scan.
``scan_en`` selects shift. In scan shift every register is clocked by the
scan clock applied at ``clk_core`` (see *Towanda-TRENC Integration Notes*,
section Scan).


Reset behaviour
===============

The synchronized reset of a domain is 1 from the second or third edge of its
clock after the pin falls, until the second or third edge after the pin
rises. The minimum low time of each pin is given in *Towanda-TRENC
Specification*, section Resets. At power-on the three pins must be low
together, and ``rst_dbg_n`` must fall no later than ``rst_core_n`` rises. Transfers that complete before the
synchronized reset rises are ordinary transfers.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - port
     - own domain in reset
     - other domain in reset
     - first cycle after its reset
   * - retire port
     - Groups are dropped. ``rt_stall_req`` is 0 from the second cycle of
       the reset.
     - On a trace reset, groups are accepted and records are discarded until
       the restart sync. On a debug reset, trace is disabled from the third
       or fourth ``clk_core`` edge after ``rst_dbg_n`` falls, so groups are
       dropped and, if trace was in effect, the open segment is drained.
     - A group presented in the first cycle in which the synchronized reset is
       0 is accepted, and with trace enabled its first valid lane is the
       anchor.
   * - trace bus
     - ``trc_valid`` is 0 in every cycle in which the synchronized trace
       reset is 1.
     - On a core reset, an offered beat stays until taken, and nothing
       follows it until the restart sync. On a debug reset that finds
       trace in effect, the drained packets and END are sent.
     - ``trc_valid`` stays 0 until the first beat of the restart sync is
       ready. ``trc_ready`` may be 1 in any cycle.
   * - debug link
     - ``dbg_in_ready`` and ``dbg_out_valid`` are 0 in every cycle in which
       the synchronized debug reset is 1. A command in progress and a waiting
       response are dropped.
     - A core reset clears ``STATUS.error``. The link keeps working.
     - ``dbg_in_ready`` rises at the edge that ends the first cycle in which
       the synchronized reset is 0. A command word offered in that first
       cycle is held off and taken at the edge that ends the second cycle.
   * - timestamp
     - The capture and synchronizer flops have no reset. The binary value is
       cleared by the core reset and is valid again from the second
       ``clk_core`` cycle after it.
     - No effect.
     - No effect.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two segments close in one group.
     - Both enter the queue in that cycle, the lower lane first, and are
       decided in consecutive cycles, and the second sees the first through
       the pending compare.
   * - An insert and a read of the same set.
     - A read at the same row and edge as a write returns old data, and the
       block never relies on it. Every decision sees every earlier decision,
       through the SRAM or through the three pending inserts.
   * - A sync marker against pending inserts.
     - Pending inserts older than the sync and every SRAM way cannot hit.
       Pending inserts newer than it can, and the pointers count from 0 after
       it.
   * - Same-row SRAM read and write in the recent-path buffer.
     - Never occurs, because a record is read only after the edge that wrote
       it.
   * - A configuration write against trace enable.
     - The write takes effect at the first ``clk_core`` edge after the
       ``clk_dbg`` edge that updates the register, except an enable that
       waits for room in the segment queue (below). The group presented in
       the ``clk_core`` cycle that ends at the edge at which an enable, a
       disable or a debug reset takes effect is the first that it admits or
       drops. A ``SYNC_PERIOD`` write applies one ``clk_core`` cycle later
       than a ``CTRL`` write. A periodic marker that is already in the queue
       stays there. Commands take effect in the order they are sent, except
       that an enable that waits for room takes effect after the commands
       sent behind it, and never if its disable takes effect first.
   * - A ``STATUS.error`` clear and a new retire rule error.
     - An error that is set at the ``clk_core`` edge of the clear or at a
       later edge stays set. The write response shows the value before such
       an error.
   * - A retire group with more than one closing lane.
     - ``STATUS.error`` is set, the group and the open segment are discarded,
       and the next accepted lane is an anchor with a sync of reason error.
       Segments closed before the group are sent normally.
   * - A disable while a periodic sync request waits for a boundary.
     - The request is dropped, because the next enable starts with an anchor
       sync. A pending restart mark is kept and is carried by that sync. A
       marker that the last accepted group places at its own boundary is
       written ahead of the drain. The cycle in which the disable is decided
       is no boundary, even without a close.
   * - A ``CTRL`` enable whose first ``clk_core`` edge ends a cycle in which
       the segment queue holds more than 14 entries. This happens only after
       a disable, by a write or a debug reset, whose END (and DRAIN_LIT, if a
       segment was open) waits in the queue behind a stopped or slow trace
       bus.
     - The write completes at once and its response reads 1, as ``CTRL``
       does from then on. The enable waits: ``STATUS`` bit 1 reads 0 and every
       group is dropped, with no anchor sync and nothing written, until the
       first ``clk_core`` cycle in which the queue holds at most 14 entries.
       The enable takes effect at the edge that ends that cycle, ``STATUS``
       bit 1 reads 1 from then on, and the first accepted lane is an anchor.
       Each command is answered one ``clk_dbg`` cycle after its last word
       throughout. With the trace bus stopped, bit 1 stays 0, so do not wait
       for it before you restart the bus. ``CTRL`` at 1 with bit 1 at 0
       means that the enable waits for the queue. No branch is lost: the
       core is held by ``rt_stall_req`` for the whole wait.
   * - A ``CTRL`` disable written while the enable still waits.
     - The write completes at once and ``CTRL`` reads 0. Nothing is written to
       the stream, because the core domain never saw trace enabled, and
       ``STATUS`` bit 1 stays 0. An enable and disable pair sent while the
       trace bus is stopped behind a full queue therefore leaves nothing in
       the stream. If the queue is down to 14 entries in a ``clk_core`` cycle
       that ends before the edge at which the disable takes effect, the
       enable is in effect for at least one cycle, and the disable writes its
       END as usual. The host
       sees from ``STATUS`` bit 1 whether an enable took effect.
   * - A ``CTRL`` disable written while the enable is in effect, whatever the
       queue holds.
     - The ordered drain (*Towanda-TRENC Specification*, section Trace
       enable and disable): the DRAIN_LIT and END always find their two
       slots, and the queue holds at most 16 entries (*Towanda-TRENC
       Specification*, section Stall threshold).
   * - A ``STATUS`` read against an enable that waits or takes effect.
     - Bit 1 is the enable in effect in the ``clk_core`` cycle that ends at
       the ``clk_dbg`` edge that takes the command word: 0 while the enable
       waits, 1 from the edge at which it takes effect.
   * - A reset while an enable waits.
     - A debug reset disables in the core domain from the edge after
       ``rst_dbg_core`` rises, so a waiting enable takes effect only if the
       queue reaches 14 entries before that edge, and its END then follows as
       for any debug reset. A core reset empties the queue, so with ``CTRL.enable`` still 1
       the enable takes effect at the edge that ends the first cycle after
       the core reset. A trace reset lets the queue issue again, and the enable
       takes effect once the queue holds at most 14 entries.
   * - The core's two groups after ``rt_stall_req`` rises.
     - Both are accepted and the queue does not overflow.
   * - ``div_phase``.
     - The phase counter loads whenever ``div_phase`` is high. It must be high
       exactly one cycle in four at a fixed phase from power-on. A change of
       phase while the trace or debug domain is out of reset shortens a
       divided clock cycle and is outside the interface.
   * - A reset of one domain during a transfer on another domain's port.
     - The transfer completes under its own port's handshake. The effects on
       the data are those in the reset table above.
