release-02: the release run of Release 1.0.1
============================================

Release 1.0.1 is commit 983956d: the design and flow of commit 73effb6, signed off in runs
full-19 and full-20, with their records. This run (full-21) is the release run that names it:
``make signoff NUM_CORES=7`` on a fresh clone of 983956d, placed beside the lock folder so that
``lock`` is judged, from synthesis on, and then ``signoff run signoff/trenc.toml --release`` on the
same build. The run took 2 h 53 min, longer than full-20's 2 h 22 min because other runs shared
the machine.

::

    signoff: commit 983956d
    signoff run: SIGNOFF PASS trenc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own check scan-flush: PASS
    own check reset-x: PASS
    own check clock-report: PASS
    own check final-report: PASS

and then::

    signoff run signoff/trenc.toml --release
    SIGNOFF PASS trenc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``lock`` and ``record`` passed, the latter against full-19's ``runs/signoff.csv``. The final DEF
and netlist have the checksums in ``eco/release-1.0.1.md5``, written from full-19's build, so the
three builds of this design (full-19, full-20, full-21) are equal, and Release 1.1 starts its ECO
from a database equal to this one (runs release-03).

The figures are full-19's: setup +33.2 ps at SS, hold +5.2 ps at FF, 44,746 cells after
synthesis, die 17,853 um2, 4.4665e+05 um of wire (446,647 in full-19's record) and 105.2 mW.

To build Release 1.0.1 again, check out commit 983956d and run ``make signoff NUM_CORES=7``. The
flow repeats its results exactly only at the thread count that it ran with.
