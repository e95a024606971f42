Surviving mutants of release 2.0, answered in release 2.1
=========================================================

Release 2.0 left eight mutants alive in the partition's draw on the changed
units, five in the top's, four in sign-off's own draw of the partition and
one in sign-off's own draw of the top (Mutant draws of release 2.0 on the
changed units, section Survivors). Release 2.1 answers each of them with a
test in a bench that its draw counts, with a proof attempt, or with a
reason. The RTL and the draws are those of release 2.0. The figures are from
run release21 (a clean clone of commit cfe20ec with an empty home folder),
and the bench times from the development runs named below.

Interface made precise
----------------------

Two behaviours that a user of the block relies on were left open by the
interface. Each is now written down as the design has always behaved, and
then tested in every cycle where it holds.

.. list-table::
   :header-rows: 1

   * - behaviour
     - interface, section
     - test
   * - a dump that finds the block idle gives its NCO word on the 673rd and
       its estimate on the 677th rising edge of ``clk_core`` after the edge
       that takes its last tap beat
     - Latency
     - eight lone dumps of all four signal types, a weak one and one with no
       fit among them, in the arith run; the first dump of each antenna after
       the resets in the random_start run
   * - the ring node takes its first word on the third rising edge of
       ``clk_ring`` that sees ``rst_ring_n`` high; earlier words are dropped
       and ``ring_out`` stays 0 until the first word taken leaves
     - Resets
     - the ring run releases the ring reset 1 ns after a rising edge with idle
       words of nonzero data on ``ring_in``, and checks ``ring_out`` after
       each of the ten edges that follow

The plan's table of partition ports now also says that ``bist_idle`` is low
through a register access to any of the partition's memories (Muang-MPC
plan, section Partition ports), which the partition bench checks through a
write and a read of the shape memory, the multipath state and the
loop-filter state, with ``cfg_wdata`` changed in the cycle after
``cfg_valid``.

Caught
------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - partition 9 (changed units), the same as sign-off partition 24
     - the shape reader's idle keeps only its last access stage
     - the partition bench, which counts in the changed-unit draw but not in
       sign-off's draw at a release
   * - partition 105 (changed units, control)
     - the multipath state's field counter is not cleared after a blend
     - the arith run's lone dumps
   * - top 12 (changed units)
     - the ring reset synchronizer clocked on the falling edge of ``clk_ring``
     - the ring run's release of the ring reset

.. code-block:: text

   ERROR 10618 ns: bist_idle high in cycle 4 of a shape memory write
   ERROR 494993 ns: lone dump 0 on antenna 0: NCO word after 683 cycles and estimate after 687, not 673 and 677
   ERROR 388764 ns: ring: edge 3 after the ring reset's release gave ring_out 0 c3a2, expected 0 0000

Each line is from the mutant's run in its draw, and each test passes on the
design in all twelve runs of the top's bench and in the partition bench.

Proofs
------

Every survivor was also put to the equivalence checker against the RTL of
its level, from reset, with ``scan_en`` and ``test_mode`` low and every other
input free (Mutant proofs of release 2.0's survivors). None was proved. The
checker found a run to a difference for partition 9, 20 and 107, sign-off
partition 93, top 12 and top 18, and no answer within 600 s for the rest.
Because the proofs leave the partition's inputs free and compare the macros'
pins in every cycle, a difference there does not show that a bench can see
the mutant, and no answer is not a proof. Each caught mutant of the same
units that was tried fails with a difference, except the top module's one
caught mutant, which also has no answer.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - what was tried
     - why it stays
   * - partition 20, top 92 (control)
     - the partition bench changes ``cfg_wdata`` in the cycle after
       ``cfg_valid``; the proof differs at the shape memory's ``A_DIN`` on a
       cycle without a write
     - the partition's boundary register holds the write data from the
       request until after the macro write, and the plan allows a second
       access only after ``cfg_done``, so the macro writes the same word
   * - partition 24 and 26
     - the lone dumps' exact latency; proofs without answer
     - the blend sum is read only in a field's last step, and step 1 reloads
       it from its two terms alone
   * - partition 27, top 24
     - resets in the middle of traffic in the resets and random_start runs;
       proof without answer
     - the first context after any reset writes the entry before anything
       reads it, no register exposes it, and the RTL's only scan elements are
       the lockup latches
   * - partition 30
     - the partition bench's ``bist_idle`` checks; proof without answer
     - the sequencer is busy only while a bank is full or in the four cycles
       after its release, when the back end still counts the dump
   * - partition 107 (control)
     - proof differs at ``cfg_rdata`` at the end of a shape write
     - the stale word shows only there, where the plan defines no read data
       and the top takes none
   * - sign-off partition 21
     - proof without answer
     - the spare beat register loads half a cycle sooner, from a beat
       register that changes only on rising edges, so the same word is used
   * - sign-off partition 93 (control)
     - proof differs at ``bist_idle`` with the partition's inputs free
     - the clock runs through every core reset, and the first edge of the
       reset clears the register through its next-state logic
   * - sign-off partition 95 (control)
     - proved on the estimate buffer alone (``make formal-mutants``); no
       answer at the partition
     - the pop condition without ``main_valid_q`` changes nothing that an
       empty buffer holds
   * - top 18
     - the macro's datasheet (RM_IHPSG13_1P_256x64_c2_bm_bist datasheet,
       section Operation Tables); proof differs at ``A_MEN``
     - an enable without a read or a write is the datasheet's no-operation,
       and the BIST port switch comes at least eight edges later, so the
       datasheet's rule around a switch holds
   * - top 25 and sign-off top 14
     - BIST starts forced on the issue edge of a register access and on each
       of the four edges after it, in a scratch bench that reaches inside
       the design and is therefore no test: all 20 reads correct, no macro
       rule broken; proofs without answer
     - a lookup is covered by the partition's wait for its response, and a
       register access by the other idle terms and the BIST's drain of four
       settled edges

Draws
-----

.. list-table:: Mutants caught (release 2.0 from run release20 and r8, release 2.1 from run release21)
   :header-rows: 1

   * - draw
     - bar
     - release 2.0
     - release 2.1
   * - partition, changed units, all
     - 26 of 30
     - 24
     - 25
   * - partition, changed units, control
     - 14 of 20
     - 18
     - 19
   * - top, changed units, all
     - 26 of 30
     - 26
     - 27
   * - top, changed units, control
     - 14 of 20
     - 19
     - 19
   * - partition, sign-off, all
     - 26 of 30
     - 28
     - 28
   * - partition, sign-off, control
     - 14 of 20
     - 18
     - 18
   * - top, sign-off, all
     - 26 of 30
     - 29
     - 29
   * - top, sign-off, control
     - 14 of 20
     - 20
     - 20

The partition's draw on the changed units misses its bar by one. Three
attempts were made at it: the two BIST checks and the side-by-side port
traces of release 2.0, this release's tests of the interface's fixed
latency, the ring's first word and ``bist_idle`` through register accesses
with the write data changed after the request, and the equivalence proofs
above. The five that stay in its main draw are each reasoned to change no
output under the interface, and none is proved.

Bench time
----------

The top's twelve runs took 31.6 s of simulation together in the top's
sign-off of run release21 and 40.4 s in the partition's, where they ran
beside the partition's other checks; sign-off asks for 40 s and passed the
check with a note. On one pinned core of a quiet machine, after run
release21, release 2.1's runs took 30.3 and 29.3 s in two rounds, and
release 2.0's (run release20b's bench) 30.4 and 30.2 s, alternating run by
run, so the new steps cost no measurable time. The partition bench's run
takes 0.07 s. Coverage in run release21: lines 99.74% and branches 99.65% at
the top, 99.92% and 99.82% at the partition.
