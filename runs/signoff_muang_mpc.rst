Sign-off of the top, run so_top3
================================

The whole sign-off command ran on ``muang_mpc`` as built in run r5 (flow of
commit 5fedddf, RTL of commit 27d6705, testbench of commit 7e7bd33), with
the configuration of commit bdc2fe5, ``-j 12 --record``, in 26 minutes,
after the partition's run so_part5 had passed on the same GDS and RTL. Every
check passed: the top is signed off. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, grid, equiv,
         bench, parasitics, electrical, crossings, corners, slack, coverage,
         exceptions, constrained, sdc, macros, gatesim, routing, power, ir,
         rtl, lvs, mutants, drc, levels, goals
   size: 22473 cells (at most 36000), buffers and ties aside; 24000 planned
   clocks: port registers within 0.067 ns of their mean (at most 0.5)
   ir: 0.544 % (VDD), 0.578 % (VSS), at most 0.9
   mutants all: 86.667 % (at least 85), 26 of 30 caught
   coverage: lines 99.51 % (2032 of 2042), branches 99.299 % (850 of 856)
   figures: ... power_mw=94.911 period_ns=8.695 setup_slack_ns=0.044713 hold_slack_ns=0.051202
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup slack, +0.045 ns, is from ``scan_in[22]`` to a scan input of
a ring-node register, timed with the port budget that the configuration
gives every port in every mode; the worst register-to-register path has far
more (+0.271 ns in the project's own flat timing, see below). The worst hold
slack, +0.051 ns, is from ``ring_in_data[6]`` to the ring node's input
register at the fast corner. The top's slack does not cover paths inside
the partitions, which sign-off times at their own level.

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

``make sim-netlist check-static`` at commit bdc2fe5 on run r5's layouts,
on 4 threads beside the sign-off run, passed every check:

.. code-block:: text

   PASS sim-scan-part, sim-reset-part, sim-scan-top, sim-reset-top, sim-bist-top
   flat timing, worst of the four modes: setup +0.271 ns slow, hold +0.040 ns fast
   partition clock, slow: insertion 2.011 ns from its pin, skew 0.238 ns (limits 2.7, 0.6)
   block clock, slow: insertion 3.014 ns from clk_core, skew 0.343 ns (limits 5.1, 0.8)
   hold cells: partition 1.68 %, top 2.08 % of cell area (limit 10 %)
   IR drop in scan shift: partition 0.085 %, top 0.846 % (limits 0.6 %, 0.9 %)
   TM2.bR: no pair closer than 5 um on either GDS
   static: 11 passed, 0 failed

Release runs
------------

``make signoff`` from clean checkouts rebuilt the top and passed its whole
sign-off again, with the same figures: at commit 22cd1e7 (run release1) and
at commit e2777f8 (run release2), whose new tests took the draw to 28 of 30
(93.3%) and the control draw to 19 of 20.

Surviving mutants
-----------------

The tests of commit e2777f8 catch 0 (a BIST start during one partition's
post-processing), 27 (an address bit of a loop memory, by a BIST run cut
twice by a core reset and read back through the ring) and 102 (stray tap
beats behind two full banks). These remain, each still in need of a test:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no test catches it yet
   * - 12
     - the register access's memory-idle term stuck at 1
     - it moves a run's start by up to nine cycles and changes no value at
       any output (below)
   * - 29
     - the signature's upper or lower select in the column read-back
     - with fault-free memories every partition's signature for the same
       macro is equal, so the TAP cannot tell partition 1 from partition 3;
       it needs a memory with a fault
   * - 99
     - the model request flag without reset (control draw)
     - its input is 0 from the same reset, so it could differ only between
       a reset's assertion and the next clock edge, when what it feeds is
       in reset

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
