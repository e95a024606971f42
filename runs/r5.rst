Run r5: rows clear of the macros, names clear of each other
===========================================================

Run r5 rebuilt both levels with the flow of commit 5fedddf (RTL of commit
27d6705), in about 2 minutes on 8 threads (``make back-top``). It mends two
faults that the checks of run r4 found.

IR drop in scan shift
---------------------

The project's static IR check with scan-shift activity failed on the
partition of run r4:

.. code-block:: text

   FAIL ir VSS: worst drop 27.62 mV (2.302% of 1.20 V) at u_back/u_loop_filter/addr_q[1],
        VSS, Metal1, 878.94, 952.86 ... limit 0.6%, 30.60 mW in shift

The VSS rail at y = 952.56 um, 6 um above the multipath-state memory, had
TopMetal1-to-Metal1 via stacks only outside the macro column, so 840 um of
it were fed from their two ends. Every other rail had stacks at the 60 um
strap pitch; the one other rail that close to a macro lies beside it, not
across it. The power grid leaves out a stack on a rail that close to a
macro. Rows now keep 8 um from a macro's top and bottom edges
(``macro_row_gap``), so the first rail across a macro column is at least
that far away and gets its stacks.

Names
-----

Sign-off run so_top1 on run r4's top stopped its netlist reader and its
parasitics check on three nets that had the names of instances
(``clock_arm_east``, ``clock_arm_west``, ``scan_lockup_22_0_tie``), made
by the flow's own trunk and scan scripts. They are now ``*_out`` and
``*_high``.

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - partition IR drop in shift, VSS
     - 2.302%
     - 0.085%
   * - top IR drop in shift, VSS
     - 0.829%
     - 0.846%
   * - partition setup, slow / hold, fast
     - +1.100 / +0.069 ns
     - +1.057 / +0.089 ns
   * - partition clock insertion, skew (slow)
     - 1.693, 0.235 ns
     - 1.917, 0.208 ns
   * - top global-route overflow
     - 5 tracks
     - 9 tracks
   * - top setup, slow / hold, fast
     - +1.443 / +0.059 ns
     - +1.499 / +0.057 ns
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

The flow's figures come from its stage reports (``build/*/reports``); the IR
figures from ``make check-ir``. The top's overflow stays within the 10 tracks
that its global-route stage accepts, and detailed routing closed again with
no marker.
