Run r8: release 2.0 from RTL
============================

Run r8 built both levels of release 2.0 from its RTL (Muang-MPC release 2.0
change record) on 8 threads, with no ECO stage, each level in one to two
minutes. The outlines, the spare cells and every layout setting are those
of release 1.1 but for the top's model strips (below). The final layouts are
those of commit ec91e4b; the sign-off runs so_part12 and so_top9 read them.

.. list-table:: Release 1.3 (release13) against release 2.0 (r8)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - partition, synthesized cells
     - 27,306
     - 27,390
   * - top's own logic, synthesized cells
     - 14,947 (patched RTL)
     - 14,966
   * - partition, placed cells and area
     - 32,708, 562,471 um2
     - 32,915, 560,027 um2
   * - top, placed cells and area
     - 22,806, 349,303 um2
     - 23,592, 356,584 um2
   * - hold cells, partition / top
     - 1.04% / 3.07% of the cell area
     - 1.28% / 4.75%
   * - power in scan shift, block
     - 128.5 mW
     - 114.6 mW
   * - static IR drop in shift, partition / top
     - 0.097% / 0.738%
     - 0.094% / 0.675%

The macros no longer operate in shift, which takes 13.9 mW off the block's
shift power and 0.063 points off the top's drop. Utilization of the
partition after placement is 55.2% against the goal of 54% plus or minus 3,
so the outlines of release 1.1 stand.

Budgets
-------

The partition was built first with the budgets derived from release 1.3's
tops (run budgets). Against the first top of r8 the budget check failed by
up to 0.23 ns at the model responses, at ``scan_in`` in capture and shift,
at ``scan_en`` in shift, and by 0.01 ns of hold at ``mdl_req_valid``. With
those budgets derived again, the next top took more still:

.. code-block:: text

   FAIL setup func slow cfg_addr: the top takes 5.318 ns at u_part2/cfg_addr[10] against a budget of 4.2 ns
   FAIL setup func slow cfg_wdata: the top takes 7.278 ns at u_part3/cfg_wdata[9] against a budget of 6.5 ns
   FAIL setup func slow nco_valid: the top takes 5.380 ns at u_part3/nco_valid against a budget of 4.9 ns
   FAIL setup shift slow scan_en: the top takes 25.989 ns at u_part0/scan_en against a budget of 24.7 ns

The partition now registers its inputs close to its pins, so the whole
path had slack and the top's repair left the register access's long nets
slow. The top's flow now holds that side to the budget less 0.6 ns by a
maximum delay in its own mode, and the output and shift budgets that the top
still exceeded were derived again with at least 0.4 ns of margin (Muang-MPC
plan, section Budgets). A first try that held every partition input this
way strung repair buffers along the reset tree (setup -0.454 ns) and
overflowed global route; only the register access is held.

Global routing
--------------

With the new partition views the top's global route overflowed by 38 to 56
tracks, against its limit of 12, in the horizontal tracks past the east end
of the centre models' strips (around x 1,370 um, y 1,100 to 1,170 um). The
congested nets are the model strips' read-data registers and the gated
clocks that release 2.0 gives them. At global route, three changes were
tried side by side:

.. list-table::
   :header-rows: 1

   * - change at the top
     - overflow (tracks)
     - setup, slow (ns)
   * - model channel 48 um (from 40)
     - 103
     - +0.551
   * - placement density 0.58 (from 0.62)
     - 17
     - +0.432
   * - model strips 56 um tall (from 50)
     - 10
     - +0.754

The taller strips gave the strips' registers and clock buffers room, and
the hot spot shrank from 13 gcell edges to 4. They stand in
``flow/settings_top.tcl``; the detailed router then left no marker.

Final figures
-------------

.. code-block:: text

   partition  final, slow: setup 0.091 ns, hold 0.168 ns; fast: setup 0.725 ns, hold 0.075 ns
   top        final, slow: setup 0.709 ns, hold 0.231 ns; fast: setup 2.581 ns, hold 0.068 ns
   router check markers 0 at both levels
   check-budgets: every port within its budget in every mode and corner (least setup margin 0.017 ns at bist_bg, capture, slow)
   static: 11 passed, 0 failed (flat timing +0.538 ns setup, +0.055 ns hold; insertion 2.700 ns, block skew 0.495 ns)

The least budget margins are small because the top was built against the
budgets and the check compares the same layouts; the margin stated in the
plan is that of the derivation. Sign-off of the partition (so_part12) found
+0.003 ns of setup slack, in shift from the last chain's lockup latch to
``scan_out[0]``, whose budget of 18.9 ns leaves the partition 1.1 ns after
the latch opens at the half cycle; in capture the worst is +0.139 ns at
``scan_in[0]``, and in func +0.741 ns. Hold is +0.072 ns. These margins are
thin, and the partition's flow does not aim at the budgets' own figures.
