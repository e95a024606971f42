Run r6: spare cells, partition views at their corner's RC
=========================================================

Run r6 rebuilt both levels from the RTL of commit 27d6705 with the flow of
commit 135243f, in about 2.5 minutes on 8 threads (``make back-top``). It
adds spare cells to both levels and writes the partition's slow and fast
timing views from extractions at max and min RC.

Spare cells
-----------

``flow/spares.tcl`` runs in the place stage right after global placement.
It counts the level's cells, makes one cluster of ten spare cells and two
ties for every 2,000 or so (0.5%), and spreads the clusters by k-means over
the row places that keep 10 um from macros and partitions. The partition
got 18 clusters and the top 14:

.. code-block:: text

   spare cells: 180 in 18 clusters of 10, for 35942 cells
   spare cells: 140 in 14 clusters of 10, for 27375 cells

The first build connected no spare flop to the clock, since the script
joined only pins of signal type and ``CLK`` is of clock type; sign-off's
structure check found the 18 open clock pins in a trial on that build:

.. code-block:: text

   fail undriven: 18 undriven nets and pins not listed under [[allow]] what = "undriven":
        spare_00_flop.CLK, spare_01_flop.CLK, ...

The same build had placed its clusters by farthest-point spreading, which
puts the first ones on the core's corners. The script now joins clock pins
to ``clk_core`` and spreads by k-means, which places the clusters evenly
over the free rows (doc/plan.rst, section Spare cells). The project's flat
timing check then failed its parasitics count on the spare cells' open
outputs (860 drivers without parasitics); such outputs have no wire to
extract, and the count now leaves out outputs on no net.

Partition views
---------------

The partition's timing views had been written from an extraction with the
kit's nominal rules at every corner, while sign-off times the slow corner
with max RC and the fast one with min RC. The views are now extracted with
the rules that the project's static checks use at those corners (11% up
and down). Their delays moved by about 4% (slow up, fast down), and the top
was balanced against them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
   * - partition cells, area
     - 39,074, not recorded
     - 39,595, 715,884 um2 (216 spare cells and ties, 2,809 um2)
   * - partition utilization (final)
     - 55.0%
     - 55.1%
   * - partition setup, slow / hold, fast (flow)
     - +1.057 / +0.089 ns
     - +1.247 / +0.090 ns
   * - partition IR drop in shift, VSS
     - 0.085%
     - 0.172%
   * - top global-route overflow
     - 9 tracks
     - 7 tracks
   * - top setup, slow / hold, fast (flow)
     - +1.499 / +0.057 ns
     - +1.158 / +0.042 ns
   * - flat setup, slow / hold, fast (own check)
     - +0.271 / +0.040 ns
     - +0.605 / +0.030 ns
   * - partition insertion from its pin, skew (slow)
     - 2.011, 0.238 ns
     - 1.778, 0.211 ns
   * - insertion through the hierarchy, skew across the block (slow)
     - 3.014, 0.343 ns
     - 2.769, 0.354 ns
   * - hold cells, partition / top
     - 1.68% / 2.08%
     - 1.36% / 0.90%
   * - top IR drop in shift, VSS
     - 0.846%
     - 0.823%
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

The flow's figures come from its stage reports (``build/*/reports``), the
flat timing, clock, hold-cell and IR figures from ``make sim-netlist
check-static`` at commit 7f7a3af, which passed all 5 simulations and 11
static checks. The
partition's worst drop in shift moved to a rail beside the east edge of the
multipath-state memory (0.172% against the limit of 0.6%); it was not
looked into further.
