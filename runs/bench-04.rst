Bench 04: the debugger sequence and the enable that waits for queue room
========================================================================

Release 1.1 kept the debug link from taking the data word of a ``CTRL`` write while the segment
queue held more than 14 entries (runs bench-03). A debugger stops the trace bus, disables trace,
reprograms, enables and reads ``STATUS``, and restarts the bus only after its writes complete.
With the queue full behind the stopped bus, that sequence never completes. The current rule
moves the wait into the core domain. The link answers every command one ``clk_dbg`` cycle after
its last word, whatever ``trc_ready`` does, and an enable takes effect only at a ``clk_core`` edge
that ends a cycle in which the queue holds at most 14 entries. Until then ``STATUS`` bit 1 reads 0
and the core domain sees trace disabled, and a disable that finds the enable not yet in effect writes nothing
(*Towanda-TRENC Specification*, sections Stall threshold and Trace enable and disable,
*Towanda-TRENC Ports and Registers*, sections Debug link and Requests that meet).

The run
-------

Bench run ``host_reconfig`` was written from the specification for this rule. The ``stall`` run
now ends with it, in place of the case of ``toggle_full``, so it runs in sign-off as well.

Each pass starts from power-on at a fixed phase of the divided clocks, with ``SYNC_PERIOD`` 0 and
trace enabled. The bus is stopped, and the core retires one anchor lane and 250 groups of one
close (four branches ending at an indirect branch back to the same start, so every record but the
first is a 15-bit INDEX). The queue keeps entries only once the recent-path buffer grants no
issue. You cannot see the queue from the ports, so the bench counts entries instead:

- A calibration pass retires one more group every ten cycles until ``rt_stall_req`` rises. With no
  stall in the four cycles before, the stall rule raises it at exactly 5 entries. On both RTLs it
  rose after 333 entries, so 328 entries are taken below the queue.
- A pass for an occupancy of n retires 328 + n entries in the same pattern while n is at most 4.
  Above that, the spaced groups stop at 4 entries or fewer, and a burst of at most five groups in
  consecutive cycles adds the rest, which the stall rule lets through from 4 entries. For 10 to 14
  entries, ``SYNC_PERIOD`` 1 is written first. Its write places one marker at an idle boundary,
  and each burst group then writes its segment and a marker.
- Before the disable, ``rt_stall_req`` must be high in 0 of 20 cycles for up to 4 entries, in 4, 8,
  12 or 16 for 5 to 8 entries, and in all 20 from 9 entries on.

The passes cover 14 entries down to 0 with one branch left open, so the disable adds a DRAIN_LIT
and an END, and 14 and 13 entries with END alone. Each pass then sends the debugger's sequence,
every command after the response of the one before: ``CTRL`` 0, ``SYNC_PERIOD`` 5000,
``SYNC_PERIOD`` 7, ``CTRL`` 1 and a ``STATUS`` read. Fourteen disable and enable pairs and a second
``STATUS`` read follow back to back at the link's full rate. Only then is the bus released.

The run passes only if all of these hold:

- Every command word is taken at the first edge at which it is offered, every data word at the
  next edge, and every response one ``clk_dbg`` cycle after the last word. A word or response that
  misses its edge is a time-out with its own ``BENCH FAIL`` line, and the run stops.
- ``STATUS`` bit 1 after the enable is 1 exactly when the queue holds at most 14 entries with the
  disable's entries counted. A disable writes an END only if it finds the enable in effect, so the
  pairs write ENDs until the queue holds 15 entries, and the second ``STATUS`` read gives 0.
- The decoded stream equals the reference: the fill's segments and markers, the DRAIN_LIT of the
  open branch, one END for the sequence's disable and one for each pair that found the enable in
  effect, all in a row, then the enable sync after the release and the END of the last disable.
  The bench's decoder check of every branch and every END runs on each pass as well.
- The queue's assertion, which fails on a write into a full queue, stays quiet.

On Release 1.1's RTL (commit 4fe576c)
-------------------------------------

``make bench TEST=host_reconfig SIM_OUT=build/sim-a-r11`` with ``SIM_RTL`` pointing at the RTL of
commit 4fe576c (seed 1). The first pass is the usual debugger case, 14 entries with
``rt_stall_req`` holding the core. The disable is taken, and the data word of the enable is held::

    [1799.0 ns] host_reconfig: queue at 14 entries when the disable comes, drain of 2
    BENCH FAIL: cycle 2908: time-out: data word of the write of register 01 (data 00000001) not taken within one clk_dbg cycle of its command word
    [3248.0 ns] host_reconfig: link answered 4 clk_dbg edges later with the trace bus running
    [3248.0 ns] host_reconfig: stopping the run after the time-out
    bench: host_reconfig FAIL    0.05 s  (build/sim-a-r11/host_reconfig.log)

The ``stall`` run fails at the same word (cycle 18596).

On the changed RTL
------------------

The same command on the working tree's RTL passes (seed 1, and seeds 2 to 7)::

    host_reconfig: calibration: rt_stall_req first rose after 333 entries, so 328 entries are taken below the queue
    host_reconfig: occupancy 14, drain 2: STATUS bit 1 0 after the enable, 0 of 14 pairs wrote an END, 2588 cycles
    host_reconfig: decoded:   335 segments, 6 periodic syncs, 1 DRAIN_LIT of 1 branches, 1 ENDs
    host_reconfig: occupancy 12, drain 2: STATUS bit 1 1 after the enable, 1 of 14 pairs wrote an END, 2556 cycles
    host_reconfig: decoded:   334 segments, 5 periodic syncs, 1 DRAIN_LIT of 1 branches, 2 ENDs
    host_reconfig: occupancy 0, drain 2: STATUS bit 1 1 after the enable, 13 of 14 pairs wrote an END, ...
    host_reconfig: occupancy 13, drain 1: STATUS bit 1 1 after the enable, 1 of 14 pairs wrote an END, ...
    bench: host_reconfig PASS    0.36 s

Every pass decodes exactly the reference. The number of pair ENDs is 15 less the occupancy after
the first disable, so the stream confirms the bench's count of entries from 0 to 12 entries with a
DRAIN_LIT and at 13 with END alone. A scratch copy of the bench that allowed 15 entries for an enable failed as it
should, on the first pass that depends on it::

    BENCH FAIL: cycle 5560:  read of register 03 (data 00000000) answers 00000000, expected 00000002 under mask 00000007
    BENCH FAIL: decoder check: disable at cycle 5500 sent no END
    BENCH FAIL: cycle 6818: stream before the release differs from the reference

The reference
-------------

The reference used to expect an END for every disable written after an enable. That is no longer
true when the enable waited. On the changed RTL the ``stall`` run failed in its ``toggle_full``
case with 17 lines such as ``decoder check: disable at cycle 16212 sent no END``. The bench now
decides from what the specification lets it observe:

- An enable can wait only after a disable whose entries are still in the queue, and a core reset
  or power-on empties the queue. After a disable, the bench reads ``STATUS`` after each enable
  until bit 1 reads 1. The lanes presented until then are marked uncertain, so the decoder check
  may find them accepted or dropped, and the output of the block does not decide it.
- A disable, by a write or a debug reset, is expected to send an END only when the enable is
  known to be in effect. A disable sent while the bench cannot tell fails, because the check
  could not be made. No existing run does this.
- In ``host_reconfig`` the bench knows the state of the enable from its count of entries and the
  bus that it stopped. After the release, the waiting enable takes effect at a cycle the bench
  cannot see, so the lanes are uncertain until ``STATUS`` bit 1 reads 1.
- Every ``debug_access`` now requires the data word of a ``CTRL`` write at the edge after its
  command word and the response at the first edge after the last word, as for any other
  register.

Bench run ``toggle_full`` and its reference are unchanged. Its END count follows Release 1.1's
rule, and on the changed RTL the first disable and four pairs fill the queue from 11 to 15
entries, after which no enable takes effect::

    [3208.0 ns] toggle_full: reference: 138 segments, DRAIN_LIT of 2 branches, 22 ENDs
    [3208.0 ns] toggle_full: decoded: 144 records after the anchor sync, 5 ENDs
    BENCH FAIL: cycle 2888: decoded record 144 is nothing, the reference gives END
    BENCH FAIL: cycle 2888: 22 disables found trace enabled and 5 ENDs arrived, 17 lost

It stays in the bench as a listed miss in ``signoff/pending``.

Results
-------

``make bench`` with seed 1 and ``SIM_THREADS=2``, wall-clock seconds per run.

.. list-table::
   :header-rows: 1

   * - run
     - Release 1.1's RTL (commit 4fe576c)
     - the changed RTL
   * - ``workload``
     - pass, 6.28
     - pass, 5.44
   * - ``stall``
     - fail, 0.23 (time-out of the held enable)
     - pass, 0.49
   * - ``sync``
     - pass, 0.35
     - pass, 0.26
   * - ``config``
     - pass, 0.10
     - pass, 0.06
   * - ``reset_core``
     - pass, 0.16
     - pass, 0.11
   * - ``reset_trc``
     - pass, 0.18
     - pass, 0.11
   * - ``reset_dbg``
     - pass, 0.05
     - pass, 0.04
   * - ``reset_min``
     - pass, 0.12
     - pass, 0.10
   * - ``error``
     - pass, 0.04
     - pass, 0.06
   * - ``counts``
     - pass, 0.02
     - pass, 0.03
   * - ``poweron``
     - pass, 0.17
     - pass, 0.15
   * - ``random``
     - pass, 0.63
     - pass, 0.43
   * - ``host_reconfig``
     - fail, 0.05 (time-out of the held enable)
     - pass, 0.36
   * - ``toggle_full``
     - pass, 0.05
     - fail, 0.04 (5 of 22 ENDs)

The figures are unchanged (4.000, 3.984, 1.000, 4.000). On the changed RTL the twelve runs and
``host_reconfig`` also pass with seeds 2, 3 and 4.

Not checked
-----------

- The bench counts entries and cannot see them. ``rt_stall_req`` tells apart 5, 6, 7 and 8 entries,
  but not the values up to 4 or from 9 on, and the pair ENDs confirm the count up to 12 entries.
  At 13 and 14 entries with a DRAIN_LIT, and at 14 with END alone, the enable waits in every case,
  so those passes rest on the count alone.
- The count depends on the same pattern of groups at the same phase of the divided clocks in
  every pass. A change in how many records the packetizer and the output FIFO hold moves the
  calibration, which is measured again in each run.
- The cycle at which a waiting enable takes effect after the release is not checked, only that
  ``STATUS`` bit 1 reads 1 soon after and that the stream then starts with an enable sync.
- This run does not exercise an enable that waits behind a slow bus, rather than a stopped one, or
  a reset while an enable waits.
- ``host_reconfig`` runs in sign-off as the end of ``stall``, since sign-off takes at most twelve
  bench runs. ``toggle_full`` is no longer run in sign-off.
- Sign-off, the gate-level simulations and the mutant count were not run for this record.
