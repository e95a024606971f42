Sign-off of the top
===================

Release 1.2, the ECO's top, run so_eco1
---------------------------------------

The whole sign-off command ran on ``muang_mpc_eco``, the ECO of run r7's top
(runs/eco.rst), with the patched RTL and bench of eco/ (commit 51a653a),
against the partition's run so_part10, with ``-j 12 --record``, in 20
minutes. Every check passed, the frozen layers and the change's goals among
them. Its figures are in runs/signoff.csv.

.. code-block:: text

   frozen: ports, placement, base_layers, pins, pin_order, outline, clock_tree,
           TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
          nets_rerouted 9 (at most 9), synth_cells 14931, placed_cells 22806
   slack: setup +0.377 ns, hold +0.053 ns
   mutants all: 96.7%, 29 of 30; control: 100%, 20 of 20
   lvs: compared 92598 instances, 22136 nets and 603 ports; 0 opens, 0 shorts
   SIGNOFF PASS muang_mpc_eco: 31 passed; not applicable: rebuilt, faults, record

Against release 1.1's top (so_top7), every mode's setup and hold slack at
the three corners is within 0.2 ps, power within 0.001 mW and IR drop equal;
the synthesized cells of the patched RTL are 14,931 against 14,939. The
survivor of the draw is mutant 12, as in release 1.1.

Release 1.1 with the repaired bench, run so_top7
------------------------------------------------

The whole sign-off command ran again on release 1.1's top of run r7 with the
repaired testbench (commit 6517e8e), with ``-j 10 --record``, in 19
minutes.
Every check passed, and the recorded figures did not change
(runs/signoff.csv).

.. code-block:: text

   mutants all: 96.7%, 29 of 30; control: 100%, 20 of 20
   lines 99.74%, branches 99.65%
   slack: setup +0.377 ns, hold +0.053 ns
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

Top mutant 9 is caught by the new state-order case of the bist run; 12
survives (signoff/pending). A first start of this run failed its design
check and did not build the bench, because the bench read the partitions'
lane count through the design's hierarchy:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/muang_mpc_tb.sv:1647 dut.u_part0

The lane count is now a parameter of the bench, which the three-lane wrapper
of the seed sweep sets.

Release 1.1, run so_top6
------------------------

The whole sign-off command ran on ``muang_mpc`` as built in run r7 (commit
a6fa9e5), against the partition's run so_part9, with ``-j 12 --record``, in
24 minutes. Every check passed, levels and the goals of release 1.1 among
them: the recovered block is signed off. Its figures are in
runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, grid, crossings, bench, slack,
         sdc, coverage, macros, equiv, placement, parasitics, corners,
         electrical, exceptions, constrained, clocks, gatesim, power, routing,
         rtl, ir, lvs, mutants, drc, levels, goals
   slack: setup +0.377 ns, hold +0.053 ns
   mutants all: 93.3%, 28 of 30; control: 100%, 20 of 20
   figures: synth_cells=14939 placed_cells=22806 cell_area_um2=349303 die_area_um2=8818981
            all_levels_cells=120333 power_mw=92.685 ir_drop_pct=0.457 lines 99.74% branches 99.65%
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals hold: 14,939 synthesized cells (at most 20,300), 22,806 placed (at
most 27,667), 349,303 um2 of placed cells (at most 365,800, the budget's
figure) and 120,333 logic cells over all levels (at most 126,620). The die
is 3,290.6 x 2,680.0 um, 8,818,981 um2, 12.5% below release 1.0. Power over
the workload's sustained traffic is 92.7 mW for the block against 121.3 mW.

Two earlier runs on earlier builds of release 1.1 failed. so_top5 failed
gatesim and crossings:

.. code-block:: text

   fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 896585 ns:
        scan chain 12: the pattern shifted in never came out
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ctrl.u_ring_bridge.u_core_up_sync.stage2_q
        (clk_ring) to g_top_chain[15].u_scan_lockup.u_latch (clk_core)

The testbench shifts chains 0 to 19 with ``clk_core`` alone, and chain 12
then held ring flops; a segment that ended on a ring flop made a crossing
into its closing latch. The ring flops now share segments 21 to 23, ring
first, so every segment ends on core flops (commit a6fa9e5). A first start
of so_top6 found the output folder still in use by so_top5 and did not run.

Survivors of release 1.1: 9 (the multipath-state memory's address bit 0
inverted in one arm of the sequencer's address select, drawn in a
partition; not analysed further) and 12 (as in release 1.0, below). Both
stand in signoff/pending as the project's own row.

Release 1.0, run so_top4
------------------------

The whole sign-off command ran on ``muang_mpc`` as built in run r6 (flow of
commit 135243f, RTL of commit 27d6705, testbench and configuration of
commit ce18929), with ``-j 10 --record``, in 23 minutes, after the
partition's run so_part6 had passed on the same GDS and RTL. Every check
passed, the outline goal among them: the top is signed off. Its figures are
in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, grid, equiv,
         crossings, bench, parasitics, electrical, corners, slack, routing,
         macros, clocks, constrained, sdc, gatesim, power, coverage, ir, rtl,
         lvs, mutants, drc, levels, goals
   size: 22473 cells (at most 36000), buffers and ties aside; 24000 planned
   clocks: port registers within 0.060 ns of their mean (at most 0.5)
   power: each mpc_part counts with the 22.91 mW of its own run
   ir: 0.637 % (VDD), 0.630 % (VSS), at most 0.9
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   mutants control: 95 % (at least 70), 19 of 20 caught
   coverage: lines 99.608 % (2034 of 2042), branches 99.416 % (851 of 856)
   goals: die_area_um2 1.0076e+07 (at most 1.009e+07)
   figures: ... power_mw=121.32 period_ns=8.695 setup_slack_ns=0.43161 hold_slack_ns=0.034148
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup slack, +0.432 ns, is from ``scan_in[22]`` to a scan input of
a ring-node register, timed with the port budget that the configuration
gives every port in every mode (+0.045 ns in so_top3, before the
partition's views took their corner's RC and the top was balanced against
them). The worst hold slack, +0.034 ns, is at the fast corner. The top's
slack does not cover paths inside the partitions, which sign-off times at
their own level, and the project's flat timing covers both (below).

Power is taken over the workload's sustained traffic: 121.3 mW, with each
partition at the 22.9 mW of its own run, against 94.9 mW over the whole run
in so_top3. The static drop at that power is 0.637%. The rtl check notes
that 187 of its 16,609 compare points rest on 20,000 random cycles rather
than a proof (read data of the model lookup).

The run before, so_top3 on run r5, passed every check with a draw of 26 of
30.

Two runs came before it. so_top1 (on run r4's layout) stopped its netlist
reader on three nets that had the names of instances (mended in run r5) and
failed every pending row that no longer failed. so_top2 (on run r5's
layout, beside the partition's run) found the top's crossings unlisted and
the partition's unread dump bits listed at a level where the partition
reads all of its inputs; its LVS waited on the partition's own pass. The
configuration of commit bdc2fe5 lists every crossing with its scheme;
sign-off verifies the synchronizers, the reset synchronizer and the
qualified words, and prints the resets' test-mode entries, trst_n and the
BIST results read through the TAP as taken on their reasons.

Own checks on the same layouts
------------------------------

``make sim-netlist check-static`` at commit 7f7a3af on run r6's layouts,
on 4 threads beside the sign-off run, passed every check:

.. code-block:: text

   PASS sim-scan-part, sim-reset-part, sim-scan-top, sim-reset-top, sim-bist-top
   flat timing, worst of the four modes: setup +0.605 ns slow, hold +0.030 ns fast
   partition clock, slow: insertion 1.778 ns from its pin, skew 0.211 ns (limits 2.7, 0.6)
   block clock, slow: insertion 2.769 ns from clk_core, skew 0.354 ns (limits 5.1, 0.8)
   hold cells: partition 1.36 %, top 0.90 % of cell area (limit 10 %)
   IR drop in scan shift: partition 0.172 %, top 0.823 % (limits 0.6 %, 0.9 %)
   TM2.bR: no pair closer than 5 um on either GDS
   static: 11 passed, 0 failed

Release runs
------------

``make signoff`` from clean checkouts rebuilt the top of run r5 and passed
its whole sign-off again, with the same figures: at commit 22cd1e7 (run
release1) and at commit e2777f8 (run release2), whose new tests took the
draw to 28 of 30 (93.3%) and the control draw to 19 of 20. The release of
run r6 is in runs/release.rst.

Surviving mutants
-----------------

The tests of commit e2777f8 catch 0 (a BIST start during one partition's
post-processing), 27 (an address bit of a loop memory, by a BIST run cut
twice by a core reset and read back through the ring) and 102 (stray tap
beats behind two full banks). The BIST fault run of commit 476c858 catches
29 (the signature's upper or lower select), since a faulty macro in one
partition of a column gives that partition a signature of its own. These
remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no test catches it yet
   * - 12
     - the register access's memory-idle term stuck at 1
     - it moves a run's start by up to nine cycles and changes no value at
       any output (below)
   * - 99
     - the model request flag without reset (control draw)
     - a flag held through the reset answers a request after it (below)

Mutant 99 lets ``request_valid_q`` of model port 2 keep its value through a
core reset. The partitions enter reset four edges after the top, so
partition 2 can still raise ``mdl_req_valid`` on the edge where the top's
flops are cleared, and the flag then stays at 1 through the reset. Out of
reset it acts as a request of partition 2 with the cleared request register
(row 0, column 0): ``lookup_idle`` is low, the model macro is read three
times, and the interpolator answers on ``mdl_rsp_valid[2]`` about seven
cycles after the release, three cycles after the partition leaves reset.
The partition takes the answer as the prior of its entry 0, clears
``response_wait_q`` and sets ``prior_valid_q``. A context that comes after
the answer clears that flag again, so an output changes only if the first
dump's context reaches the back end before the stray answer and its own
answer comes after it. The argument that the input is 0 from the same reset
holds only for a flop that keeps sampling its input during the reset. It
does not hold for one that keeps its value, which is how this mutant was
taken here. What precedes is reasoning from the RTL, not a proof by a
tool. Whether the first context can come that early within the reset rules
(Muang-MPC interface, section Resets) was not checked, so the mutant has
neither a proof nor a test.

Mutant 12
---------

``memory_idle`` is low while the register access waits for a memory access
that it has issued (``wait_q`` with a memory address). A run leaves DRAIN
after four cycles in a row of ``drained_q && memory_idle``, and the mutant
ties the term to 1, so that only the registered idle flags of the
partitions and the model arbiter (``drained_q``) hold the run back. What
follows is reasoning from the RTL, not a proof by a tool.

A register access to a memory issues in a cycle i in which ``bist_busy`` is
low, so no later than the cycle t in which the sequencer leaves IDLE, and
the run enters in a cycle c of at least t + 4. The port select reaches
every macro at c + 3 (sequencer, the register in front of the partition or
of the model arbiter's macros, collar), and the collars require no
functional enable in the cycle before, of and after the switch. Counted
from i, the access and the flags go as follows.

.. list-table::
   :header-rows: 1

   * - memory
     - macro enable
     - read data registered
     - ``drained_q`` low
     - ``memory_idle`` low
   * - shape
     - i + 5
     - end of i + 6
     - i + 6 to i + 9
     - i + 1 to i + 9
   * - multipath and loop-filter state
     - i + 5
     - end of i + 6
     - i + 6 to i + 8 (read), i + 6 to i + 7 (write)
     - i + 1 to i + 9 (read), i + 1 to i + 8 (write)
   * - model
     - i + 3
     - end of i + 4
     - i + 3 and i + 4
     - i + 1 to i + 6

A busy datapath keeps ``drained_q`` low by itself, and a delayed access
stays in its own idle flag, so the term can only count in the cycles where
``memory_idle`` is low and ``drained_q`` is high. These are the head of an
access, before the flag of its partition or model falls, and the tail of a
state or model access, whose flag rises one or two cycles before its done
reaches the register access. Without the term:

* A partition access issued at t - 1 or t lets the run enter at t + 4
  instead of i + 12 or i + 13. Its enable at i + 5 (t + 5 at the latest)
  still comes before the switch's window of t + 6 to t + 8, in the last
  cycle that the collar allows. An access issued earlier drops
  ``drained_q`` inside DRAIN and, apart from the tail below, gives the same
  c as the RTL.
* A model access issued from t - 5 to t lets the run enter one or two cycles
  earlier. Its enable at i + 3 is at least eight cycles ahead of the switch.
* A tail cycle lets the run enter one or two cycles earlier, after the
  access has reached its macro and its data register.

In every case the access ends in the same cycle with the same data, and the
run writes every word in M0 before it reads any, so the pass flags, the
signatures and the words left behind are those of the RTL. The port select
comes at least two cycles after the last functional enable, against ten
with the term. What changes at the ports is the cycle in which the run
starts, by one to nine cycles, and with it the cycle in which the hold ends
and ``dumpN_ready`` rises, and in which ``STATUS`` and MBIST_STATUS show the
run done. No input order needs the term for a correct access or run. A test
could tell the mutant only by a run's length to the cycle, which the
interface does not define (Muang-MPC interface, section Memory BIST), so the
mutant stays a survivor.
