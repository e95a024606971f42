Seed sweep notes
================

The first sweep, of commit 7f0d564 with release 1.1's RTL, model and
benches, made 416 runs, three side by side, in 308 s, and 382 of them passed.
The 34 failures came from three bench faults, and no run pointed to a design
fault. The sweep also showed that the top bench's ``+seed`` reseeded only the
process that read it, so the tests drew the same numbers at every seed; the
sweep sets the simulator's seed as well.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - failed seeds
     - cause
     - fixed in the bench
   * - ``ring``
     - 2 and 3
     - 6
     - a race is settled on an NCO word that both orders share
     - the race is settled only by an output whose two orders differ
   * - ``resets``
     - 3
     - 1 to 16
     - the reset delay of the state-update cut holds for two lanes only
     - the delay follows the bench's ``LANES``, which the three-lane wrapper
       sets
   * - ``bist``
     - 3
     - 1 to 16
     - beats are counted when a status poll ends, not when it is captured
     - the hold is checked at ``dumpN_ready`` from the capture that reads
       busy

With these fixes and the bench's ``+seed`` seeding the process that runs the
tests, the sweeps in Seed sweep (release 1.1's RTL) and Seed sweep of
release 1.2 (the ECO's patched RTL and bench) pass all 416 runs each. The
failures below are those of the first sweep.

Race settled on the NCO word
----------------------------

At seed 6 the race dump (antenna 1, channel 2) is weak, at both lane counts.
A weak dump leaves state word 0 unchanged and its NCO word does not depend
on it, so a write to that word (address 2204) gives the same NCO word in
either order. Only the estimate differs, in the smoothed error field. The
check of the NCO word still settles the race, and ``match_choice`` returns
the first order that matches, which is always choice 0 (the write first).
The estimate that follows matches choice 1, but the race is settled by then.
For the write sent 1500 cycles after the dump, the first NCO word (race tag
1, two lanes) and its estimate read::

   nco  expected 4202c59017f6 in both orders, got 4202c59017f6
   est  expected 480bc1d80a0891bc (write first) or 480994540a0891bc (dump first)
        got 480994540a0891bc

so the design took the dump first, as it must::

   ERROR 573083 ns: race: a write sent long after the dump reached it (choice 0)
   race: writes to 2204 land after the dump from 1500 cycles on

The boundary printed for 2204 is wrong for the same reason. The race on the
loop word (2304) settles as expected, at 614 cycles. A race should be settled
only by an output whose two orders differ.

State-update cut at three lanes
-------------------------------

The step waits ``STATE_BLEND_DELAY`` (648) cycles after the last beat of a
strong dump on antenna 0, channel 0, so that the core reset meets the update
in its blend. At three lanes the projection takes 352 cycles instead of 512,
so the update runs about 164 cycles earlier and has written the channel back
before the reset comes. At seed 1, from ``u_part0.u_back.u_mp_state``:

.. list-table::
   :header-rows: 1

   * - event
     - two lanes
     - three lanes
   * - last beat taken (core cycle)
     - 66706
     - 64288
   * - ``start``, then ``READ_STATE``
     - 67341
     - 64759
   * - ``BLEND``
     - from 67344
     - 64762 to 64792
   * - ``WRITE_STATE``, ``WRITE_HISTORY``
     - not reached
     - 64794, 64796
   * - core reset at the partition
     - 67357, in the blend
     - 64939, after the writes

The check then finds the four words changed::

   ERROR 569963 ns: partition 0 channel 0 state word 0 written after a core reset cut its update

With the delay at 484 (648 less 164) in a scratch copy of the bench, the reset
lands at cycle 64775, in the blend, and the run passes at three lanes for
seeds 1 to 3, so the design cuts the update as it does at two lanes. The
delay should follow ``LANES``.

Beats counted after the BIST ended
----------------------------------

In the step where a run starts during traffic, ``bist_poll`` records the beat
counts at the first poll that shows busy, and compares them after each later
poll that shows busy. The comparison comes when the 32-bit scan of
MBIST_STATUS ends, about 1.8 us after its capture, and the captured busy
comes through a two-flop synchronizer on tck. At three lanes, seed 1:

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
   * - 1061038
     - ``u_ctrl.u_bist_seq`` leaves for ``IDLE``, ``busy_q`` and ``hold_q`` low
       (core cycle 122028)
   * - 1061047
     - every ``dump*_ready`` high, a header beat taken on each antenna
   * - 1061107
     - capture of MBIST_STATUS, ``u_ctrl.u_tap.busy_tck`` still high
   * - 1062857
     - the poll ends, busy read, beat counts compared

::

   ERROR 1062857 ns: antenna 0: dump beat taken during BIST

No beat entered while ``busy_q`` was high. At two lanes the polls fall
elsewhere against the run's end and none straddles it. The comparison should
count only beats taken before the capture less the synchronizer's delay, or
watch ``busy_q`` in the core clock.

Reach of the bench's seed
-------------------------

The top bench reseeds with ``$urandom(seed)`` in its run-control process
only. The test tasks and the ready draws run in other processes, whose
random numbers come from the simulator's own seed. With ``+seed`` alone
every seed gave the same run of the top bench: the first ``$urandom`` of the
test process was 2850748575 at ``+seed=1`` and at ``+seed=2``, and 145595322
with the simulator's seed set to 2. The sweep therefore sets both. The
partition benches draw their stimulus in the process that reseeds, so their
``+seed`` does vary it.

Checks of the sweep
-------------------

The target was seen to fail on bad input. With a copy of design.json that
adds ``+test=no_such_test`` it listed the two new runs as failed ("ERROR 0
ns: unknown test no_such_test"), wrote the table and exited non-zero. With
``SWEEP_BUDGET=1`` 24 of 26 runs failed as time-outs and the partition runs,
which end sooner, passed. The table writer also reports a missing log, a
log without a verdict and a missing or unreadable status as failures. The
three-lane wrapper stops a run with ``BENCH FAIL`` if the override of
``LANES`` did not take.
