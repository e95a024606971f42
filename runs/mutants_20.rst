Mutant draws of release 2.0 on the changed units
================================================

``make mutants-changed-part`` and ``make mutants-changed-top`` draw mutants
on the units whose logic changed since release 1.3 (commit 8f2ab24) and on
the modules above them, and count them against the top's own bench at a
release. Run r8 made both draws on the RTL of commit 22ab5ac. The same draws,
with configurations identical to r8's, were made again with the bench of
commit f953b4b; the RTL did not change. They took 828 s (partition) and
662 s (top) on 4 threads.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - r8, bench of 22ab5ac
     - bench of f953b4b
   * - partition, all
     - 26 of 30
     - 24
     - 24
   * - partition, control
     - 14 of 20
     - 18
     - 18
   * - top, all
     - 26 of 30
     - 25
     - 26
   * - top, control
     - 14 of 20
     - 18
     - 19

New tests
---------

Top mutant 20 clears the BIST sequencer's busy flag on the first cycle of
its last state, three cycles before done is set, so for three cycles
MBIST_STATUS and STATUS read neither busy nor done. The bist run now watches
the end of one run closely: a run needs at least ten operations on each of
the 512 words of the largest macros (Muang-MPC interface, section Memory
BIST), so 4,900 cycles after the start ``clk_core`` slows to 400 ns, and
MBIST_STATUS is captured every 400 ns with two bits shifted until done.
Every capture must read busy or done, and so must every poll of an ordinary
run once it was seen busy.

.. code-block:: text

   ERROR 437957 ns: tap: MBIST_STATUS read busy 0 done 0 at the end of a run

Top mutant 109 inverts the BIST write enable at the pins of partition 1's
shape memory. Reads then write through the collar's pattern and writes do
nothing, so a whole run passes with the right signatures and leaves the
background. A run cut by a core reset does not: the cut runs of the bist
run, which already read a window of every loop memory, now read the same
window of every shape memory, and the step from the run's ones to the old
zeros must fall at the same word in all eight.

.. code-block:: text

   ERROR 950123 ns: shape memory of partition 1 cut at word 140, loop memories at 145

In the sign-off bench check on commit f953b4b the twelve runs took 28.6 s
together, against a limit of 40 s, and the bist run 8.3 s of it. Coverage
was not run again.

Survivors
---------

Each survivor below was run beside the design without mutants in all twelve
bench runs, with a copy of the bench that prints every change at the block's
ports (the core-domain outputs, every ring word and every change of
``tdo``). Except for partition mutant 105 the traces match cycle for cycle.
The reasons below are reasoned, and none was proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports catches it
   * - partition 9
     - the shape reader's idle keeps only its last access stage
     - idle only holds a BIST start back. A shape register access is
       covered from its issue to its end by the top's wait for register
       accesses to memories, and shape reads happen only while a bank is
       full, or drain while the back end holds the dump's context
   * - partition 20, top 92 (control)
     - the shape write-data gate's enable inverted, or its request term
     - the boundary data register holds the access's word from before the
       request until the macro write, and only one access is outstanding,
       so the macro writes the same word
   * - partition 24, 26
     - the blend sum's gate also opens outside the blend and at step 0, or
       at a field's last step
     - step 1 loads the sum from its two terms alone, and the last step
       uses the sum on the same edge that the extra clock comes
   * - partition 27, top 24
     - prompt I or Q of context entry 0 without reset
     - the first context after a reset writes the entry before anything
       reads it
   * - partition 30
     - the front end's idle without the sequencer's
     - the sequencer runs only while a bank is full, and drains while the
       back end counts the dump's context
   * - partition 105 (control)
     - the multipath state's field counter is not cleared after a blend
     - every dump after the first blends an unused fourth field, ten cycles
       longer; the words are the same, and the interface sets no latency
   * - partition 107 (control)
     - the shape read-data register loads on every cycle
     - the macro's output changes only on a read, which the register takes
       anyway; a BIST run's last word is replaced by the next read before use
   * - top 12
     - the ring reset synchronizer clocked on the falling edge of
       ``clk_ring``
     - the ring node leaves reset up to one cycle sooner, inside the rule
       that the ring may be used two cycles after the reset's minimum length
       (Muang-MPC interface, section Resets)
   * - top 18
     - the multipath state macro's enable raised in states without an
       access
     - the enable comes without a write or read enable, with which the
       macro does nothing; only the macros' port-switch rule, which the
       wrappers' assertions check, sees it
   * - top 25
     - the model lookup's idle stuck at 1
     - a lookup's reads end before its response, for which the partition
       waits, and a model register access is covered by the wait for
       register accesses to memories

The top's draw now passes at 26 of 30 and 19 of 20. The partition's draw
stays below its bar at 24 of 30: none of its six survivors changes an output
that the specification defines.
