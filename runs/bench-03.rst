bench-03: the lost END of design review S10
===========================================

Design review row S10 was found by reasoning and had never been run. With the trace bus stopped,
issue blocked and the segment queue full, a second enable and disable from the host write an END
for which the queue has no slot. Bench run ``toggle_full`` was written from the specification for
it, and the ``stall`` run ends with the same case, since sign-off allows twelve bench runs and all
twelve are in use.

The run
-------

``SYNC_PERIOD`` is set to 1, trace is enabled and ``trc_ready`` is held at 0. Retire groups with
one close and two open branches then fill the queue until ``rt_stall_req`` has been 1 for 100
cycles. The host sends enable, disable, enable and disable, and then 20 enable and disable pairs
back to back at the link's full rate, with every response taken at once. Each word on the link
waits on the handshake with a watchdog, and a word held for 32 ``clk_dbg`` edges releases the bus.
Once the bus runs, the decoder rebuilds the stream. The run passes only if the decoded records
after the anchor sync equal the reference (every accepted segment, a DRAIN_LIT of the open
branches, and one END for each disable that found trace enabled, in order), and the bench's other
checks pass. The segment queue carries an assertion that fails on a write with no free slot.

On the RTL of Release 1.0.1
---------------------------

``make bench TEST=toggle_full`` at commit 983956d's RTL, with the bench and the queue's assertion
of this change (seed 1)::

    [644.0 ns] toggle_full: 20 enable and disable pairs back to back
    [780.0 ns] %Error: trenc_segment_queue.sv:154: Assertion failed in trenc_tb.dut.u_segment_queue: 'assert' failed.
    %Error: rtl/trenc_segment_queue.sv:154: Verilog $stop
    bench: toggle_full FAIL    0.01 s  (build/sim-r101/toggle_full.log)

With ``+verilator+noassert`` the run goes on to the end, and the bench's own checks report 18
failures, among them::

    BENCH FAIL: decoder check: disable at cycle 500 sent no END
    BENCH FAIL: cycle 2890: decoded record 145 is nothing, the reference gives END
    BENCH FAIL: cycle 2890: 22 disables found trace enabled and 6 ENDs arrived, 16 lost

In the ``stall`` run the assertion fails at 18210.0 ns, after the run's own checks have passed.

The first two pairs alone do not overflow. The queue stopped draining at 9 entries, which the stall
rule allows (9 to 14, by the cycle in which issue stops), and 9 entries, two of the first disable
and one END leave room. Bursts of 0 to 4 pairs passed, 4 pairs filled the queue to exactly 16
entries, and 5 pairs reached the assertion. The reasoning of S10 holds, but it needs a queue that
is full when the second pair arrives.

Until the fix, the ``stall`` run, the gate-level simulations and the mutant count were listed in
``tb/pending`` (commit 7d66beb).

Fix
---

The debug link takes the data word of a ``CTRL`` write only if the segment queue held at most 14
entries four core cycles before, and holds ``dbg_in_ready`` at 0 until then. The queue exceeds 14
entries only after a disable whose entries wait behind a stopped bus, so trace is always disabled
while a write is held, and the next disable finds the two slots that its DRAIN_LIT and END need.
The rule and the bound of 16 entries for any sequence of writes and resets are in the
specification (section Stall threshold), and the port behaviour in *Towanda-TRENC Ports and
Registers* (section Debug link). The RTL change is a new input of the debug link from
``occupied_q[14]`` and a term in the next value of ``in_ready_q``.

On the changed RTL, ``toggle_full`` passes (seed 1)::

    [1346.0 ns] toggle_full: burst: 40 writes, 37 held edges in all (148 core cycles), at most 37 on one write
    [2915.0 ns] toggle_full: reference: 138 segments, DRAIN_LIT of 2 branches, 22 ENDs
    [2915.0 ns] toggle_full: decoded: 161 records after the anchor sync, 22 ENDs
    BENCH PASS

The first held write waited until the bench released the bus after 32 ``clk_dbg`` edges, and the
rest of the burst then ran unheld. ``make bench`` passes all twelve runs with the figures
unchanged (4.000, 3.984, 1.000, 4.000). ``signoff run signoff/trenc.toml --only
design,bench,coverage,mutants`` passed: bench 16 of 16 items, coverage of 806 of 806 lines and
245 of 245 branches, and 26 of 30 mutants and 20 of 20 in control logic caught, with the same
survivors as before (12, 14, 16 and 29). No mutant of the draw lies in the new hold term, so the
mutants say nothing about it. The gate-level
simulations run on the ECO's netlists (runs release-03).

The queue's assertion fired at power-on in 13 of 60 seeds in its first version, before any reset,
because the registers start at random values. It now checks only after ``rst_core`` has been
seen, and seeds 5, 13 and 16, which failed, now pass run ``counts``.

Not run
-------

- The bench cannot see the queue, so it does not check the occupancy at which a write is held.
- Only one fill level was reached (9 entries, for seeds 1 to 8), so two pairs at a queue of 14
  entries are run only inside the burst.
- Resets during a held write are not exercised.
