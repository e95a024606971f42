Sign-off of the partition, run so_part4
=======================================

The whole sign-off command ran on ``mpc_part`` as built in run r4 (flow of
commit c54cbad, RTL of commit 27d6705, whose partition is that of commit
97ccb31), with ``-j 8 --record``, in 23 minutes. Every check passed but
mutants, which stands open in signoff/pending, so the partition is not
signed off. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, equiv, antenna,
         crossings, routing, parasitics, electrical, corners, slack, bench,
         coverage, lvs, macros, exceptions, clocks, constrained, sdc, power,
         gatesim, ir, rtl, drc
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: ... power_mw=16.002 period_ns=8.695 setup_slack_ns=0.81472 hold_slack_ns=0.044453
   SIGNOFF OPEN mpc_part (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Slack holds in all four modes at the slow and fast corners with max and min
RC (84 items): setup +0.815 ns, hold +0.044 ns. Static IR drop is 0.111%
(1.34 mV), read with ideal supplies at the 29 TopMetal1 pin shapes of each
rail; the top's share is not in that figure. DRC and LVS are clean.

The run before, so_part3 on the layout of run r3 (commit 517bfdf), had the
same result with setup +0.858 ns, hold +0.086 ns and 16.3 mW. Run r4 moved
the partition's pins into three groups with free stretches between them for
the top's models, which the figures above include.

Surviving mutants
-----------------

The draw over the partition's modules leaves these survivors. Each needs a
better test; none is removed by changing the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no test catches it yet
   * - 11
     - the multipath-state sequencer's state without reset
     - no test puts a core reset inside that read-modify-write
   * - 16
     - the NCO buffer's spare entry without reset
     - the reset test with full output buffers (added for this mutant)
       does not reach the partition's spare entry: the top's merge buffers
       absorb the words first
   * - 17
     - the front end's idle flag stuck at 1
     - the back end is busy whenever the front end is, except for a few
       cycles, so the BIST start is held anyway
   * - 20
     - a scan latch input stuck at 1
     - the testbench does not shift the chains; the project's own scan
       shift simulation is still to be written
   * - 24
     - bit 24 of a magnitude in the normalizing shift
     - no dump gives a negative component whose magnitude decides the shift
       at that bit
   * - 28
     - the collar's check flag stuck at 1
     - only a faulty memory word makes a mismatch, and the testbench cannot
       plant one
   * - 93, 97
     - the fit selector's wait flag without reset, the estimate buffer's
       pop condition (control draw)
     - the control draw passes its bar (70%) with these two left
