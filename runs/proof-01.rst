Proof 01: dictionary mutants 14 and 16
======================================

The sign-off mutants check leaves mutants 14 and 16 alive in the dictionary. Runs bench-01
and bench-02 argued both equivalent without a proof. This run proves mutant 14 equivalent at
the ports of ``trenc_dictionary`` for any inputs. Mutant 16 is not equivalent at those ports
for any inputs, and it is proved equivalent under one input rule: after a core reset no
segment is taken before a sync. A second proof shows that the path builder and the segment
queue keep that rule, as long as the queue loses no write. No bench test can therefore kill
either mutant, and none was written.

The mutants
-----------

The places come from the list of the sign-off mutants run on Release 1.1's tree. Its
dictionary RTL is the same as the working tree's.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change in the list
     - effect
   * - 14
     - line 210: ``valid_bits[136]`` stuck at 1 at input A of
       ``valid_bits[index] | pending_select[1]``
     - Bit 136 is way 0 of set 17. Every insert into set 17 also sets the valid bit of way 0.
   * - 16
     - line 206: ``rst_core`` stuck at 0 in ``rst_core || pending_flush[1]``, in the logic of
       the pointer
     - The mutated select is the one that compares ``pending_set[1]`` with 92 (``7'h5c``)
       in the mutated netlist, and it clears both the pointer and the eight valid bits of set
       92. Set 92 keeps its valid bits and pointer through ``rst_core`` and clears only at a
       flush.

The list describes mutant 16 as a pointer change only. The valid bits of set 92 were found to
share the select by reading the run's mutated netlist, and the proof models both.

Method
------

Each mutant is written as a one-line ``sed`` edit of ``rtl/trenc_dictionary.sv`` that also
renames the module to ``trenc_dictionary_mutant``. The script stops if the edited copy does
not differ from the RTL in exactly those two lines. A miter (``dictionary_miter.sv``) drives
the RTL and the edited copy with the same inputs and asserts in every cycle:

* ``rec_valid`` equal from cycle 1, and all 128 bits of ``rec`` equal from cycle 3, whether
  ``rec_valid`` is 1 or not,
* equal way write enables and, when one is set, an equal write row. The write data is
  ``rec[63:0]``, which the first check covers.

The eight way macros are replaced by a module with free read data
(``sram_free_read.sv``). The two copies of each way get the same value in every cycle. Both
copies start with the same macro contents, and the miter proves that they write the same rows
with the same data, so their real read data is always equal and is one of the values that
the free model allows. The macro model itself is never read.

An induction trace can start with the two copies in different states, so the port checks
alone are weak for induction. With only those checks, mutant 14's induction had counted down to
step 2 of the 12 when the 20-minute limit stopped it, so it gave no result. The miter therefore also asserts, from cycle 7 on,
that every register of the two copies is equal, except the registers that the mutation
touches. Mutant 14 adds three invariants on the RTL copy. Way 0 of set 17 is valid whenever the set
holds an entry, the pointer of set 17 is 0 while the set is empty, and a pending insert into
set 17 writes the way that the pointer names. Mutant 16 adds a tracker of the anchor sync. From
``rst_core`` until the flush of the first sync taken after it, the RTL copy holds no valid bit,
a zero pointer and no segment in stages 5 to 7. After that flush both copies hold equal valid
bits and pointers.

The input rule of mutant 16 is proved separately in ``anchor_order.sv``. It joins
``trenc_path_builder`` and ``trenc_segment_queue`` as ``trenc`` does and asserts that no
segment is issued between ``rst_core`` and the first sync issued after it. Its invariants keep
every queued segment behind a queued sync, and a cleared ``anchor_q`` implies a sync in the
queue or on the write port. The queue's own ``write_lost`` assertion is turned into an
assumption for this proof.

Every configuration was also run once on a faulty input and must fail:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - task
     - faulty input
   * - ``mutant_14_way_1``
     - Way 1 instead of way 0 of set 17 set at every insert. Port checks only.
   * - ``mutant_16_free``
     - Mutant 16 without the input rule. Port checks only.
   * - ``mutant_16_no_flush``
     - Set 92 cleared neither at ``rst_core`` nor at a flush, with the input rule. Port checks
       only.
   * - ``anchor_no_reset``
     - Path builder with ``anchor_q`` reset to 0.

You run all seven tasks with the following command. The argument is the build folder. Without
it the script uses ``build/mutant_proofs``::

    tests/cases/mutant_proofs/run_proofs.sh /var/cache/trenc/build/proof

The script prints each task's result and stops with an error if any result differs from the
expected one, including a time-out (20 minutes a task), a tool error or a missing status file.

Assumptions
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assumption
     - where it holds
   * - ``rst_core`` is 1 in cycles 0 to 2, then free
     - The specification guarantees at least three cycles of ``rst_core`` at power-on
       (section Minimum length). Later resets of any length, including one cycle, are allowed.
   * - registers without reset start at any value, independently in the two copies
     - This is more general than one chip's single power-on state.
   * - every other dictionary input is free in every cycle, ``set`` independent of ``entry``
     - More general than the queue's outputs.
   * - both copies start with the same macro contents
     - The two copies stand for the same chip.
   * - mutant 16 only: no segment taken between ``rst_core`` and the next sync taken
     - Proved by task ``anchor`` for the path builder and queue of the working tree.
   * - task ``anchor`` only: the segment queue never loses a write (``write_lost`` is 0
       after the first reset)
     - Not proved here. The specification bounds the queue at 16 entries (section Stall
       threshold), and the queue's assertion checks it in every bench run.

Results
-------

Engines: ``smtbmc yices`` with k-induction at depth 12 for the dictionary proofs, and
``abc pdr`` for ``anchor``. The times are from a machine that was shared with other runs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - task
     - result
     - time
     - solver lines
   * - ``mutant_14``
     - PASS
     - 478 s
     - ``Temporal induction successful.`` (induction 2:39), ``basecase ... Checking
       assertions in step 11..`` then ``successful proof by k-induction.``
   * - ``mutant_16``
     - PASS
     - 219 s
     - ``Temporal induction successful.`` (induction 2:11), base case to step 11,
       ``successful proof by k-induction.``
   * - ``anchor``
     - PASS
     - 30 s
     - ``engine_0 (abc pdr) returned PASS``, an unbounded proof
   * - ``mutant_14_way_1``
     - FAIL
     - 61 s
     - ``failed assertion ... dictionary_miter.sv:97.7-97.43 step 9`` (``rec`` differs)
   * - ``mutant_16_free``
     - FAIL
     - 10 s
     - ``failed assertion ... dictionary_miter.sv:97.7-97.43 step 6`` (``rec`` differs)
   * - ``mutant_16_no_flush``
     - FAIL
     - 72 s
     - ``failed assertion ... dictionary_miter.sv:97.7-97.43 step 9`` (``rec`` differs)
   * - ``anchor_no_reset``
     - FAIL
     - 43 s
     - ``failed assertion ... anchor_order.sv:129.7-129.42 step 6`` (a segment issued first)

The counterexample of ``mutant_16_free`` shows why the input rule is needed. After the three
reset cycles a segment of set 92 is taken in cycle 3, and way 7 returns an equal entry. The
mutant's set 92 still has its power-on valid bits, so it writes a HIT record with index
``0x3dc`` (way 7, set 92) in cycle 6, where the RTL writes a MISS with the literal. In
``trenc`` the anchor sync's flush clears set 92 before any lookup, which the ``anchor`` task
proves.

Before and after:

.. list-table::
   :header-rows: 1

   * - mutant
     - before (bench-02)
     - after
   * - 14
     - survivor, argued equivalent
     - proved equivalent at the dictionary ports, any inputs
   * - 16
     - survivor, argued equivalent
     - proved equivalent at the dictionary ports under the anchor rule, and the rule proved
       for the path builder and queue, assuming no lost queue write

What was not proved
-------------------

* ``rec`` is not compared in cycles 0 to 2, while ``rst_core`` is held and the stage 7
  register still holds its power-on value.
* The macros are abstract. The proof says nothing about the macro model or the macro itself.
* The queue's ``write_lost`` rule is assumed. If the queue lost an anchor sync, mutant 16 could
  be seen (design review row S10 describes an overflow of the queue, which loses an END).
* The ``anchor`` task ran on the working tree's path builder, which changes the enable
  register against Release 1.1. Release 1.1's path builder was not run.
* The edited copies model each mutant from its place in the list and the mutated netlist. The
  sign-off tool's own mutated netlist was not proved.
* Mutants 12 and 29 are not part of this run.
