Mutant proofs of release 2.0's survivors
========================================

Fourteen mutants survive release 2.0's bench in the draws on the changed units
and in sign-off's own draws, and the reasons given for them (Mutant draws of
release 2.0 on the changed units, section Survivors) are reasoned, not proved.
Each was put to the equivalence checker against the RTL of its level: the
partition ``mpc_part`` alone, or the top ``muang_mpc`` with its four
partitions as black boxes. The same proof was run on one caught mutant of
each unit, which must fail. No survivor was proved. Six of them are shown to
change an output or a memory pin of their level, and the checker gave no
answer on the other eight within the budget.

Method
------

The mutant's RTL is a copy of the level's RTL with the one change applied,
written into ``build/mutant_proofs/NAME/rtl`` by
``checks/formal/mutants/mutant_rtl.py`` from the table ``mutants.tsv`` beside
it (file, line, original and mutated text). A mutant that the draw placed on
one instance of a shared module (the clock gate wrapper) is applied to a
renamed copy of that module, which only that instance names. The copy is
synthesized with the flow's script and its stages, and the netlist is the
candidate. The reference is the level's own RTL, read once for all proofs of
the level.

The checker runs in its ``replace`` mode with registers free. A pass means
that every power-up of the mutant's netlist, after the reset, acts as one
power-up of the level's RTL at every output bit and every pin of every black
box, on every cycle and for every input sequence allowed below. The check
looks for a relation between the registers of the two designs that holds in
every state reached. A mutant that changes a register only in states where
its value is never used needs such a relation, and where the search finds none
within the budget the result is no answer (exit 2). A difference is a run
from the reset to a cycle where an output or a box pin differs (exit 1). Only
exit 0 with every output compared is a pass.

What the proofs assume:

* ``scan_en`` and ``test_mode`` are held at 0, so only the function is
  compared, as in the release's own equivalence check.
* The resets are held low for the first 32 cycles, the interface's minimum
  for ``rst_core_n`` (Muang-MPC interface, section Resets): ``rst_core_n`` at
  the partition, ``rst_core_n``, ``rst_ring_n`` and ``trst_n`` at the top.
  After that they are free like every other input. Without a named reset the
  first proof found no relation at all, because the mutant may power up in a
  state that the reference lacks.
* Every other input is free on every cycle. The partition's inputs are not
  held to what the top drives (register accesses, model slots, the BIST
  controls), and the outputs of the top's black boxes are free. A difference
  may therefore need an input sequence that the top never gives.
* The memories are compared at their pins on every cycle, also on cycles
  where the macro ignores a pin (data in without a write, an enable without
  a read or write).
* The top lists its three clocks with the control rule off, so glitches and
  clock crossings are not checked there.

Some changes of the draw needed a reading of their own:

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
   * - partition 27, sign-off partition 93
     - the register leaves the reset: entry 0's ``prompt_i_q`` gets no
       value in the reset branch, and ``waiting_q`` moves to a block without
       the reset, so it follows its next-state logic during the reset and
       powers up unknown
   * - sign-off partition 21
     - ``CLK`` of the gate cell inverted in a copy of the wrapper, used only
       by ``u_front.u_fifo.u_spare_gate``
   * - top 18
     - the case match of ``HISTORY`` stuck at 1 for ``men_next`` alone, read
       as the macro enable raised in every state (the default of
       ``men_next`` set to 1, since no state sets it to 0)
   * - top 12
     - ``clk_ring`` inverted at the pin of ``u_reset``

Results
-------

All proofs ran on two threads each, two at a time, with a budget of 600 s.
Times are wall-clock seconds of the check, and of the whole proof with
synthesis. The frame count is the length of the run that shows the
difference, from power-up.

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - change
     - result (exit)
     - s
     - where it differs, or why no answer
   * - partition 24
     - blend sum gate enable without its state terms
     - no answer (2)
     - 513, 519
     - no relation found in the budget
   * - partition 26
     - blend sum gate enable without ``!field_end``
     - no answer (2)
     - 590, 596
     - no relation found in the budget
   * - partition 9
     - shape reader's idle keeps only ``cfg3_q``
     - difference (1)
     - 370, 375
     - ``bist_idle``, 78 frames
   * - partition 30
     - front end's idle without the sequencer's
     - no answer (2)
     - 590, 597
     - no relation found in the budget
   * - partition 107
     - shape read-data tag loads on every cycle
     - difference (1)
     - 59, 65
     - ``cfg_rdata[10]``, 84 frames
   * - partition 20
     - shape write-data gate enable inverted
     - difference (1)
     - 67, 72
     - shape memory ``A_DIN[63]``, 74 frames
   * - partition 27
     - context entry 0's ``prompt_i_q`` without reset
     - no answer (2)
     - 541, 547
     - no relation found in the budget
   * - sign-off partition 21
     - spare beat gate clocked on the inverted clock
     - no answer (2)
     - 483, 488
     - no relation found in the budget
   * - sign-off partition 93
     - fit select's ``waiting_q`` without reset
     - difference (1)
     - 65, 72
     - ``bist_idle``, 196 frames
   * - sign-off partition 95
     - estimate buffer pops without ``main_valid_q``
     - no answer (2)
     - 509, 514; 1,033, 1,039 at 1,500 s
     - no relation found in the budget
   * - top 18 (partition)
     - state memory enable raised in every state
     - difference (1)
     - 54, 59
     - state memory ``A_MEN``, 70 frames
   * - top 25
     - model lookup's idle stuck at 1
     - no answer (2)
     - 461, 464
     - no relation found in the budget
   * - top 12
     - ring reset synchronizer on the falling edge of ``clk_ring``
     - difference (1)
     - 20, 22
     - ``ring_out_data[0]``, 70 frames
   * - sign-off top 14
     - register access's ``memory_idle`` stuck at 1
     - no answer (2)
     - 455, 457
     - no relation found in the budget

.. list-table:: Caught mutants of the same units
   :header-rows: 1

   * - mutant (unit)
     - change
     - result (exit)
     - s
     - where it differs
   * - partition 101 (multipath state)
     - ``error_new_q`` never loads
     - difference (1)
     - 147, 152
     - state memory ``A_DIN[38]``, 1,590 frames
   * - sign-off partition 99 (shape reader)
     - read-data gate enable stuck at 0
     - difference (1)
     - 58, 62
     - ``cfg_rdata[12]``, 84 frames
   * - partition 6 (front end)
     - ``front_idle`` stuck at 1
     - difference (1)
     - 332, 336
     - ``bist_idle``, 76 frames
   * - partition 95 (back end)
     - context entry gate enable on the other entry
     - difference (1)
     - 93, 98
     - state memory ``A_ADDR[5]``, 1,526 frames
   * - sign-off top 27 (clock gate wrapper)
     - prompt tap gate's clock stuck at 0
     - difference (1)
     - 118, 126
     - state memory ``A_DIN[60]``, 3,604 frames
   * - sign-off top 5 (fit select)
     - a result at every stage-3 last phase
     - difference (1)
     - 168, 173
     - state memory ``A_ADDR[6]``, 384 frames
   * - sign-off top 18 (skid buffer)
     - bit 51 of a word taken into the main entry inverted
     - difference (1)
     - 74, 78
     - ``est_data[51]``, 1,602 frames
   * - top 100 (model lookup)
     - slot frame never advances
     - difference (1)
     - 24, 27
     - box pin ``u_part0.mdl_slot``, 72 frames
   * - sign-off top 32 (top)
     - ``bist_drained`` stuck at 0
     - no answer (2)
     - 458, 460; 1,010, 1,012 at 1,500 s
     - no relation found in the budget
   * - sign-off top 106 (register access)
     - ``wait_q`` stuck at 1
     - difference (1)
     - 29, 31
     - ``ring_out_data[2]``, 596 frames

``make mutant-proofs`` was then run once on the same commit's RTL and took
887 s. Every one of its 15 proofs ended as in the table, with times within
50 s of those above. Only sign-off partition 93's run grew from 196 to 240
frames, since the checker returns the first run that it finds.

Lines of the report reader for a survivor and a case::

  part9: FAIL, NOT-EQUIVALENT (exit 1), 268 outputs and 848 box pins compared, check 370 s, all 375 s; exit 1; verdict NOT-EQUIVALENT
    golden bist_idle, candidate bist_idle, 78 frames
  part24: FAIL, INCONCLUSIVE (exit 2), 268 outputs and 848 box pins compared, check 513 s, all 519 s; exit 2; verdict INCONCLUSIVE
  part6: failed as expected, NOT-EQUIVALENT (exit 1), 268 outputs and 848 box pins compared, check 332 s, all 336 s
    golden bist_idle, candidate bist_idle, 76 frames

The checker's own closing lines of every proof are kept with the tools.

Findings
--------

Partition mutants 9 and sign-off 93 change ``bist_idle``, and 107 changes a
register read (``cfg_rdata``). The reasons of the draws hold that the top
never lets these show (a BIST start waits for the top's own idle, and a
shape read is covered by the top's wait for register accesses to memories),
which this proof cannot judge, because it leaves the partition's inputs free.
Mutants 20 and top 18 change a memory pin on a cycle where, by their reasons,
the macro does not use it. The checker compares pins on every cycle, so it
cannot show such a mutant harmless. Top mutant 12 changes ``ring_out_data``.
Its synchronizer on the falling edge releases the ring node up to one cycle
of ``clk_ring`` sooner, and the interface allows the ring to be used only two
cycles after the reset's minimum length, a rule that the proof does not
assume.

On the eight with no answer the checker paired the registers and named the
points where they differ (the blend sum gate of mutants 24 and 26, the
context register of mutant 27), then found no relation that covers them. On
mutant 27 it suggests letting registers that no reset sets take any value
after the reset, a weaker claim that was not used. Sign-off partition 95 is
the pop condition that ``make formal-mutants`` proves on the estimate buffer
alone in about a second. In the whole partition the checker gave no answer in
600 s, nor in a second run with a budget of 1,500 s, where the search stopped
at 1,030 s.

Every caught mutant failed with a difference except sign-off top 32, the
only caught mutant of the top module in release 2.0's draws. It stops every
BIST start, which shows only after a start through the TAP, and the checker
gave no answer at 600 s nor at 1,500 s. Its proof is kept as open, and in the
same module top mutant 12 fails with a difference of its own, so the top's
proof is still seen to fail.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - time
   * - ``mutant-proof-NAME``
     - one proof of the table
     - 20 s to 10 min
   * - ``mutant-proofs``
     - every proof with a recorded verdict (the survivors shown to differ
       and the caught mutants); fails unless each ends as recorded, and
       lists the survivors left without a proof
     - 887 s (15 proofs)
   * - ``mutant-proofs-cases``
     - the caught mutants alone, each of which must fail with a difference
     - about 10 min (its nine proofs took 1,133 s in all in the run of ``mutant-proofs``, two at a time)
   * - ``mutant-proofs-open``
     - the eight survivors and the one caught mutant without an answer;
       fails while any survivor does not pass or the case does not fail with
       a difference
     - about 45 min

``MUTANT_PROOF_BUDGET`` (600 s) and ``MUTANT_PROOF_THREADS`` (2) set the
budget and threads of one proof, and ``MUTANT_PROOF_JOBS`` (2) the proofs
run at once. None of these targets is part of CI or of ``make signoff``.

Not checked
-----------

No proof covers the partition's inputs as the top drives them, so a
difference at the partition does not show that the bench can see the mutant.
The runs that show each difference were not replayed in simulation, and the
checker's witness lists the inputs of the last cycle only. The scan modes,
and at the top glitches and clock crossings, are outside every proof.
