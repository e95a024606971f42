Sign-off of the partition, run so_part5
=======================================

The whole sign-off command ran on ``mpc_part`` as built in run r5 (flow of
commit 5fedddf, RTL of commit 27d6705, whose partition is that of commit
97ccb31, testbench of commit 7e7bd33), with ``-j 7 --record``, in 29
minutes beside the top's run. Every check passed: the partition is signed
off. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, grid, antenna, equiv, crossings,
         placement, routing, macros, parasitics, electrical, corners, slack,
         bench, coverage, lvs, power, exceptions, clocks, constrained, sdc,
         ir, rtl, gatesim, drc, mutants
   mutants all: 93.333 % (at least 85), 28 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught
   coverage: lines 99.555 % (1342 of 1348), branches 99.261 % (537 of 541), at least 90
   figures: ... power_mw=16.345 period_ns=8.695 setup_slack_ns=0.98946 hold_slack_ns=0.071279
   SIGNOFF PASS mpc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Slack holds in all four modes at the slow and fast corners with max and min
RC (84 items): setup +0.989 ns, hold +0.071 ns. Static IR drop at the
workload's power is 0.024%, read with ideal supplies at the TopMetal1 pin
shapes of each rail; the top's share is not in that figure. DRC and LVS are
clean. Coverage needs no exclusion; the lines left uncovered are listed in
the check's uncovered.txt.

Earlier runs on earlier layouts: so_part3 (run r3) and so_part4 (run r4)
passed every check but mutants, at 24 of 30, with setup +0.858 and +0.815
ns. The tests of commit 7e7bd33 took the draw to 28 of 30.

Release runs
------------

``make signoff`` from clean checkouts rebuilt the partition and passed its
whole sign-off again, with the same figures: at commit 22cd1e7 (run
release1) and at commit e2777f8 (run release2), whose two-lane partition
bench runs as an extra bench of the draw. Release2's draw caught 29 of 30
(96.7%) and its control draw 18 of 20.

Surviving mutants
-----------------

Each survivor needs a better test; none is removed by changing the design.
The tests of commit 7e7bd33 caught 11 (the multipath-state sequencer's state
without reset, by a core reset in the middle of a state update), 17 (the
front end's idle flag stuck at 1, by a BIST start while only the front end
holds a dump), 20 (a scan latch input stuck at 1, by a scan shift through
chains 0 to 19) and 24 (bit 24 of a magnitude in the normalizing shift, by a
dump whose negative reflected component sets the shift). The two-lane
partition bench of commit e2777f8 catches 16 (the NCO buffer's spare entry
without reset, which the top's bench cannot see, because the top's merge
enters reset first and empties the partition's spare entry); sign-off counts
an extra bench in the draw but not at a release, where 16 survives again.
These remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no test catches it yet
   * - 28
     - the collar's check flag stuck at 1
     - only a faulty memory word makes a mismatch; the BIST writes every
       word before it reads it, and sign-off refuses a bench that reaches
       inside the design to plant a fault. A memory model with a fault that
       a bench variable switches on would reach it
   * - 93, 97
     - the fit selector's wait flag without reset, the estimate buffer's
       pop condition (control draw)
     - the control draw passes its bar (70%) with these two left; 97 reads
       as equivalent, which no proof has shown
