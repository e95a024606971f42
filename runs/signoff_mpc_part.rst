Sign-off of the partition, run so_part3
=======================================

The whole sign-off command ran on ``mpc_part`` as built by ``make back-part``
from commit 517bfdf (RTL and testbench of commit 97ccb31), with ``-j 12
--record``, in 17 minutes. Every check passed but mutants, so the partition is not signed off.
Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, grid, antenna, bench,
         parasitics, corners, electrical, slack, crossings, clocks, exceptions,
         constrained, macros, sdc, coverage, routing, gatesim, power, ir, lvs,
         rtl, drc
   FAIL  mutants      1 of 2 items passed, 481 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: setup_slack_ns=0.85807 hold_slack_ns=0.08595 power_mw=16.255 cell_area_um2=7.0571e+05
   SIGNOFF FAIL mpc_part (not signed off): 27 passed; failed: mutants

Slack holds in all four modes at the slow and fast corners with max and min
RC (84 items). The rtl check proved 19,181 of 19,557 compare points and left
376 registers of the fit selector's pipelined determinant to 20,000 random
cycles, as its note says. Static IR drop was read with ideal supplies at the
29 TopMetal1 pin shapes of each rail; the top's share is not in that figure.

Before this run two runs stopped early. The first found that the top's
bench needs the model macro declared at the partition level too, and that the
lockup latches and the unread bits 94:80 of a dump beat must be listed under
``[[allow]]``; the second found the model macro missing from the partition's
design description. Both were configuration faults and were mended.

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
