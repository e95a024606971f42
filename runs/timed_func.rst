Timed functional runs of release 1.2
====================================

Release 1.2's routed netlists, the partition's inside the ECO's top, were
simulated with the SDF of the slow corner on maximum values and of the fast
corner on minimum values, with every timing check on, driven only at the
top's ports at the constraints' port times (checks/sim/README.rst, section
Functional runs). The SDFs came from ``make sdf`` on sign-off's parasitics of
run r7 and its ECO. Each target was run once, one after the other, on a
machine that was running other timed simulations at the same time, so the
times are those of a shared machine.

Results
-------

The bench passed at both corners in both tests. Every NCO word, estimate and
register read of the netlist runs equals the RTL run's in value, order and
cycle, every output held still through its window, and no output was
unknown where a value is required. In these first runs every target ended in FAIL, on the
harness's annotation check and, in three of the four runs, on its timing-check
filter. Neither is a fault of the design: the causes are below.

.. list-table::
   :header-rows: 1

   * - run
     - words
     - timing-check violations: all, at synchronizers, outside
     - harness checks
     - time
   * - RTL, ``func`` (``sim-rtl-func``)
     - 160 NCO words, 160 estimates, 38 reads
     - no timing
     - none
     - 1 s
   * - netlist without delays, ``func`` (``sim-zero-func``)
     - the same, equal to the RTL run's
     - no timing
     - none
     - 5 s
   * - slow, ``func`` (``sim-timed-func-slow``)
     - the same, equal
     - 13, 9, 4
     - annotation FAIL, timing checks FAIL
     - 167 s
   * - fast, ``func`` (``sim-timed-func-fast``)
     - the same, equal
     - 6, 4, 2
     - annotation FAIL, timing checks FAIL
     - 142 s
   * - RTL, ``ring`` (``sim-rtl-ring``)
     - 84 reads
     - no timing
     - none
     - 1 s
   * - slow, ``ring`` (``sim-timed-ring-slow``)
     - 84 reads, equal
     - 4, 2, 2
     - annotation FAIL, timing checks FAIL
     - 23 s
   * - fast, ``ring`` (``sim-timed-ring-fast``)
     - 84 reads, equal
     - 1, 1, 0
     - annotation FAIL
     - 19 s

The times include the RTL run and the words check. In every timed run the
simulator matched all 149,381 cells of the SDF and applied all 578,123 cell
delays, all 378,640 timing checks and 389,838 of the 389,841 wire delays,
with no parse error and no entry left unresolved.

In ``func`` the set-up took 472 ring accesses and ended in core cycle
31,940 at the slow corner (31,876 in the RTL), and the dumps began in cycle
40,000. The first words of the four antennas left 679 to 685 cycles later,
the last beat was taken 19,472 cycles after the start, and an NCO word
waited for ``nco_ready`` in 22 cycles and an estimate for ``est_ready`` in
22. No estimate was dropped. ``clk_core`` reached the reference register of the
port budgets 2.489 ns after its port's edge at the slow corner and 1.084 ns
at the fast corner, and ``clk_ring`` 2.440 ns and 1.010 ns. The violations at
synchronizers were all at the ring bridge's request and acknowledge first
stages.

Scan data inputs checked with scan disabled
-------------------------------------------

Every violation outside the synchronizers is a setup check at the scan data
input ``SCD`` of a scan register whose ``SCD`` comes from a lockup latch at a
crossing from ``clk_ring`` to ``clk_core`` in the top's chains 21 to 23:

.. code-block:: text

   FAIL sim-timed-func-slow timing checks: setup at u_model_lookup/u_model3/u_collar/expect_even_q$_DFF_PP0_ (sg13g2_sdfrbpq_1) at 43485928.0 ps, short by 102.0 ps of 342.0 ps
   FAIL sim-timed-func-fast timing checks: setup at u_est_merge/u_merge/last_q[0]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) at 47284367.0 ps, short by 26.0 ps of 153.0 ps
   FAIL sim-timed-ring-slow timing checks: setup at u_model_lookup/g_model[3]/addr_q[1]$_DFF_PP0_ (sg13g2_sdfrbpq_1) at 37486223.0 ps, short by 29.0 ps of 462.0 ps

The limits are those of the SDF's ``SCD`` rows of each register (0.3416 ns
for a falling ``SCD`` at ``expect_even_q`` slow, 0.1308 ns rising at the fast
corner, 0.1527 ns at ``last_q[0]``, 0.4615 and 0.4808 ns at ``addr_q[1]``),
and none equals a ``D`` row. The three registers take ``SCD`` from
``scan_lockup_21_0``, ``scan_lockup_23_2`` and ``scan_lockup_22_1``, latches
open while ``clk_ring`` is low whose inputs are ring-node data registers. In
functional operation those registers change with ring traffic, so each
latch's output changes just after ``clk_ring`` falls, at any phase of
``clk_core``. The waveform at the first violation shows it, with
``scan_en`` low throughout:

.. code-block:: text

   43485.638 ns  latch GATE_N 1 -> 0 (clk_ring low at the latch)
   43485.928 ns  SCD 1 -> 0, SCE 0, D 0, Q 0
   43486.168 ns  CLK 0 -> 1, Q stays 0

With ``SCE`` low the register takes ``D`` and ``SCD`` has no effect, so no
value is at risk, and the sign-off timing, which sets ``scan_en`` to 0 in
functional mode, does not time these paths. The kit's model of
``sg13g2_sdfrbpq_1`` checks setup and hold at ``SCD`` and ``SCE`` whatever
``SCE`` is, and the SDF written from the timing library carries those rows
without a condition. The model is at fault, not the design or the bench.
The filter was left as it is, so the three runs stay failed until the
filter or the model tells a deselected scan input from a selected one.

Output stubs in the annotation check
------------------------------------

The simulator applied 389,838 of the top's 389,841 wire delays in every
run, and the annotation check failed:

.. code-block:: text

   FAIL sim-timed-func-slow annotation: the simulator applied 389838 of 389841 wire delays, and only 160 stubs to output pins, up to 203.2 ps, may go unapplied

The check tolerates unapplied wire delays only while every stub to an output
pin is under 5 ps, and at the top the longest is 203.2 ps (``scan_out[5]``,
slow). Copies of the slow SDF without groups of stubs, run on a short bench,
found the three unapplied delays among the four ``dumpN_ready`` stubs (two)
and the 49 ``nco_*`` stubs (one): without the ``dumpN_ready`` stubs one delay
stayed unapplied, without the ``nco_*`` stubs two, and without all 160 none.
Those stubs are at most 0.9 ps and 1.3 ps long, so the outputs' timing is
off by no more than that. The check compares the count with the longest of
all stubs rather than with those that can be unapplied, which the top's
long scan and ring stubs break. The harness's check is at fault.

After the harness's repairs
---------------------------

Both harness faults were mended on main: the annotation check now counts
the unapplied wires against the stubs of 5 ps or less only (commit 9819a76),
and the timing-check filter excepts, in a run declared with
``--scan-disabled``, setup and hold at a scan input that a lockup latch
drives when the limit is that of the register's ``SCD`` check (commit
b68584e). The functional targets pass that flag. In the timed set of commit
f08a3a7 on run r7's layouts (``make sim-timed-signoff``, three runs side by
side), all four targets passed:

.. code-block:: text

   PASS sim-timed-func-slow timing checks: no violation outside the synchronizers' first stages and deselected scan inputs; 9 at 2 of the 8 first stages, and 4 at scan inputs deselected with scan_en low, of the 3 that lockup latches drive
   PASS sim-timed-func-slow words: 160 NCO words, 160 estimates, 38 register reads, each equal to the RTL run's in order
   PASS sim-timed-func-slow: in 165 s
   PASS sim-timed-func-fast timing checks: no violation outside the synchronizers' first stages and deselected scan inputs; 4 at 2 of the 8 first stages, and 2 at scan inputs deselected with scan_en low, of the 3 that lockup latches drive
   PASS sim-timed-func-fast: in 149 s
   PASS sim-timed-ring-slow timing checks: no violation outside the synchronizers' first stages and deselected scan inputs; 2 at 1 of the 8 first stages, and 2 at scan inputs deselected with scan_en low, of the 3 that lockup latches drive
   PASS sim-timed-ring-slow: in 24 s
   PASS sim-timed-ring-fast: in 20 s

Bad cases
---------

``make sim-timed-func-cases`` failed as expected on all four cases
(``timed_word_changed``, ``timed_output_late``, ``timed_output_open``,
``timed_ring_stuck``), each with the fault named; the three simulated ones
took about a minute each.

Not run or not checked
----------------------

The typical corner was not run. The TAP and BIST stay idle, the scan ports
and ``tdo`` are not checked, and one seed was run. An earlier trial bench
that clocked from 6 ns on saw setup violations at the first edge while the
netlist settled from its start values; the bench starts its clocks at
100 ns.
