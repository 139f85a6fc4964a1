Bench 05: resets in the enable rule, periodic markers against a disable, mutants 12 and 29
==========================================================================================

The enable rule lets a ``CTRL`` enable take effect only at an edge that ends a cycle in which the
segment queue holds at most 14 entries, and the debug link answers every command at once
(*Towanda-TRENC Specification*, section Stall threshold). Design review rows H4 and H6 asked for
resets inside that rule's window and for periodic markers that fall due around a disable. Two
mutants of the sign-off draw also survived every run (run bench-02). Five runs were added to the
testbench's case file (``tb/trenc_tb_cases.svh``) for these. Each run has its own initial block,
which the test selection starts through ``run_case``. Sign-off takes at most twelve bench runs, so
in its list each of them follows an older run in the same simulation, from a fresh bench, through
``+then=``: ``reset_window`` after ``reset_min``, ``sync_disable`` after ``sync``, and
``queue_slots`` and ``stale_sets`` after ``random``. ``reset_waiting`` fails when it follows
another run in one simulation (41 failures after ``reset_min`` and ``reset_window``, such as
``restart anchored at a branch of cycle 22949, expected the first group from cycle 4409``), so it
is not in sign-off's list and runs alone in ``make bench``, where it passes. That is a weakness of
the run, listed as a miss in ``signoff/pending``.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 16 62 11 11

   * - run
     - what it does
     - cycles
     - time
   * - ``reset_window``
     - Each reset alone, then all three together, at its minimum length, with the pin falling in
       each cycle from 6 before to 3 after the enable's data word and from 8 before to 5 after
       the disable's data word, with the trace bus running (96 cases)
     - 19,118
     - 0.33 s
   * - ``reset_waiting``
     - The same four kinds, from 2 cycles before to 24 after the data word of an enable that
       waits behind the stopped bus. The bus is released 2 cycles after the data word (108
       cases and a first case without a reset that measures the wait)
     - 104,328
     - 1.77 s
   * - ``sync_disable``
     - A periodic marker due at a close, at a boundary without a valid lane after a cycle with
       two closes, and at the close after such a cycle, with the disable's data word from 4
       cycles before to 3 after the due cycle, twice (48 cases)
     - 5,872
     - 0.14 s
   * - ``queue_slots``
     - Fills the queue behind the stopped bus to a known occupancy and writes the repeated
       segment into every slot up to the eleventh (kills mutant 29)
     - 6,854
     - 0.11 s
   * - ``stale_sets``
     - Every set: eight ways filled, a flush, one insert, then the entries of ways 7 and 6,
       one segment every four cycles into an empty queue (kills mutant 12)
     - 6,046
     - 0.11 s

The figures are from seed 1. All five runs pass on the RTL of commit 84589c5 for seeds 1 to 6 and
with ``+verilator+rand+reset`` 0, 1 and 2. Together they add about 2.5 s to the bench.

Resets in the enable rule
-------------------------

Every case starts from the state that the cases before it left, after random traffic, a random
funnel ready and a random ``SYNC_PERIOD``. Every target in the traffic is new, so that a sync's
address names exactly one branch of the log even when a reset cuts the segments after it. The pins
fall 0.4 of a period after an edge and stay low for 4, 8 and 16 core periods. In the first
``clk_dbg`` cycle after the last pin rises, the host offers a read (``ID``, ``CTRL`` after a debug
reset, ``STATUS`` after a core reset in the wait), and the core offers a group in every cycle.

Every command is timed against *Towanda-TRENC Ports and Registers*, section Debug link: the command
word is taken at the first edge, the data word at the next and the response one edge after the
last word, also while an enable waits. After a debug reset the command word must be taken at the
fourth or fifth edge after the pin rises (section Reset behaviour). After the decode, each case is
checked against the specification's outcome:

- After a core reset the last enable or restart sync is a restart, anchored at the first group of
  the first cycle after the reset (the second or third edge after the pin rises) or of the cycle
  after the enable's data word, whichever is later. ``STATUS`` bit 1 reads 1 after a core reset in
  the wait, since the reset empties the queue.
- A debug reset that ends an enable in effect sends one END, and one that comes before the enable
  reaches the core domain sends none.
- The bench's decoder and branch checker judge the rest, and the segment queue's assertion stops
  the run on a write with no free slot.

::

    reset_window: debug reset around the enable: 10 cases as expected, 0 not
    reset_waiting: waiting enable: STATUS bit 1 first read 1 at the command edge 20 cycles after the bus was released
    reset_waiting: all three resets around the waiting enable: 27 cases as expected, 0 not
    reset_waiting: 106 link accesses offered in the first clk_dbg cycle after the reset

Periodic markers against a disable
----------------------------------

The rule is that of *Towanda-TRENC Ports and Registers*, section Requests that meet (a disable
while a periodic sync request waits). The groups are timed so that the due cycle lies a chosen
number of cycles from the first cycle without trace, which is the cycle that ends at the first
``clk_core`` edge after the edge that takes the disable's data word. A marker due in a cycle with
trace enabled must be decoded, with its address, ahead of the drain. A marker due in the first
cycle without trace, or later, must be absent. The run checks the achieved offset from the branch
log::

    sync_disable: close markers: 8 written, 8 dropped
    sync_disable: idle-boundary markers: 8 written, 8 dropped
    sync_disable: after-two-closes markers: 8 written, 8 dropped

Mutants 12 and 29
-----------------

The netlist of the sign-off tool's mutants run on Release 1.1's tree places both mutants exactly.
Mutant 12 ORs way 6 into the valid bits of set 28 alone at every insert into that set. The
stale-ways phase of run ``random`` covers set 28, but it runs behind a saturated trace bus, so its
segments leave the queue back to back. Each one then reads the valid bits before the insert ahead
of it has written them, and the stale way never counts. Run ``stale_sets`` sends the same sequence
at a pace that the bus keeps up with.

Mutant 29 holds set bit 1 at 0 only where the first write of a cycle enters the eleventh slot
(slot 10). The queue reaches that slot only when more than one entry a cycle arrives behind a
stopped bus. The bench cannot see the queue, so run ``queue_slots`` counts entries with the
capacity that the calibration of run ``host_reconfig`` finds. It stops at 3 entries, and
``SYNC_PERIOD`` 2 adds a marker at a boundary without a valid lane. Five groups of the repeated
segment (set bit 1 at 1) then write 1, 2, 1, 2 and 1 entries, which the stall rule lets through,
so the last one enters slot 10. After the queue drains, the same segment must hit. Passes at 2
and 4 entries cover an off-by-one in the capacity.

Each mutant was applied by hand to a private copy of the RTL and built with ``SIM_RTL`` pointing
at it.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - mutant
     - run
     - the RTL of commit 84589c5
     - mutant
   * - 12
     - ``stale_sets``
     - BENCH PASS
     - 1,182 failures, the first ``decode error (INDEX 796 names an empty way) at beat 353``
   * - 12
     - ``random``
     - BENCH PASS
     - BENCH PASS
   * - 29
     - ``queue_slots``
     - BENCH PASS
     - ``LITERAL length 4 outcomes 00000000000d ... at beat 96 repeats an entry that the dictionary holds``

With a probe in a copy of the testbench, the mutant 29 pass from 3 entries wrote at occupancies 4,
5, 7, 8 and 10, and the last write went into slot 10.

Findings
--------

- The bench's decoder looks three beats ahead for a sync when a packet boundary starts with a 1.
  Two or more syncs cut in a row by resets, which the specification allows, leave a longer run of
  ones, and the decoder reports ``decode error (packet starts with 1)`` (``reset_waiting``, all
  three resets, in an earlier version of the run). The waiting cases now let each fill's enable
  sync leave whole before the bus stops.
- With ``SYNC_PERIOD`` 1 an anchor group that closes a segment has no write left for the periodic
  marker, which the RTL of this run placed at the next boundary. The branch checker reported
  ``after 2 segments, SYNC_PERIOD 1: segment 1 closed alone``. The runs above draw ``SYNC_PERIOD``
  from 0, 2 to 6 and 256 (16 to 64 behind a stopped bus). The specification's later revision of
  section Sync markers states this case.
- The test selection's initial block compiles into one C++ coroutine of about 226,000 lines, and
  the bench took 8.5 minutes to build on a loaded machine.

What the runs do not check
--------------------------

- The cycle at which a waiting enable takes effect. ``STATUS`` reads resolve it to about eight
  cycles, so the END count of a waiting enable that a debug reset ends is not checked.
- The END of a disable that a core or trace reset meets, which may or may not leave the block.
  The specification gives no latency from the queue to the bus.
- The anchor of the restart sync after a trace reset.
- The third-edge case of each synchronizer. The simulation always synchronizes at the second edge,
  and the checks accept both.
- Resets longer than the minimum, and pins that change at another point of the cycle than 0.4.

The results above come from the RTL, testbench and decoder of commit 84589c5, before the change
of sync marker boundaries (section Sync markers). A build with that change half made failed eight
runs, ``reset_window`` and ``queue_slots`` among them, and six of the original runs with them.
The five runs are to be run again on the finished change.
