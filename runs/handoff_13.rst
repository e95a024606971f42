Hand-off views of release 1.3 (run handoff13)
=============================================

Run handoff13 built the hand-off views of release 1.2's layouts (the
partition of run r7 and the ECO's top) at commit 46b9c07 with ``make handoff
HANDOFF_RUN=handoff13``, then ran ``make handoff-check-cases`` and ``make
handoff-sdf-signoff``. The read-back passed with 153 results in 183 s, and
each of the eight bad cases failed on its own fault. After main was merged
(commit 8be2d3a, with the SDF writer's list of latch-driven scan inputs),
``make handoff`` and ``make handoff-check-cases`` ran again with the same
figures.

.. code-block:: text

   read-back: 153 passed, 0 failed
   manifest: 50 files in build/handoff/manifest.txt
   handoff: 183 s

Three things changed against release 1.2's hand-off. The top's Liberty views
were written with ``test_mode`` and ``scan_en`` held at 0, so they had no
arc for ``scan_en`` and only the synchronizer's for ``rst_core_n``. They
are now written from the top's constraints in shift mode without the case
analysis of the two controls, and hold the arcs of every mode, as the
partition's always did. The hand-off SDC wrote each output budget as a
plain number and lost the credit for the clock path that the port's path
shares with the reference register, which the project's constraints give
through the reference pin. Each port's number now carries that credit. And
the hand-off gained the SDF of each corner at both levels, written from its
own netlists and parasitics and read back against the timer.

.. list-table:: Release 1.2's hand-off against this run
   :header-rows: 1

   * - figure
     - release 1.2 (release12b)
     - handoff13
   * - hand-off SDC, most pessimistic port, setup slow / hold fast
     - 0.236 / 0.097 ns (``ring_out_data[14]``)
     - 0.21 / 0.21 ps (``nco_data[13]`` / ``est_data[0]``)
   * - hand-off SDC, most optimistic port, limit
     - 0.04 ps (``ring_in_data[14]``), 10 ps
     - none, 0
   * - top's views, arcs of ``scan_en`` and ``test_mode`` and the hold arc
       of ``rst_core_n``
     - none
     - setup and hold at ``clk_core`` and ``clk_ring``, and the hold arc
   * - top's view against the routed top, worst difference slow
     - 4.9 ps (func only)
     - 4.9 ps with the controls free, no mode optimistic
   * - SDF
     - none
     - 6 files, 0.05 ps from the timer on 245 arcs
   * - read-back results, bad cases
     - 123, 3
     - 153, 8

The read-back's lines for the constraints, of which every mode at each
level reads the same:

.. code-block:: text

   PASS port slack muang_mpc func slow: 572 ports, 26 untimed under both; hand-off optimism at most 0.00000 ns at rst_core_n (limit 0.000 ns), pessimism at most 0.00021 ns at nco_data[13] (limit 0.001 ns)
   PASS port slack muang_mpc func fast: 566 ports, 32 untimed under both; hand-off optimism at most -0.00006 ns at tdo (limit 0.000 ns), pessimism at most 0.00021 ns at est_data[0] (limit 0.001 ns)
   PASS port slack mpc_part shift fast: 498 ports, 16 untimed under both; hand-off optimism at most -0.00011 ns at bist_idle (limit 0.000 ns), pessimism at most 0.00017 ns at scan_out[1] (limit 0.001 ns)

The pessimism is the rounding of every number to 0.1 ps on the tight side.
By mode it is 0.20 ps for the partition's setup in every mode, 0.12 ps for
its hold in func, capture and bist and 0.17 ps in shift, and 0.21 ps for
the top's setup and hold in every mode.

For the top's views and the SDF:

.. code-block:: text

   PASS compare muang_mpc slow: 1197 port paths, worst est_data[54] max -0.0049 ns against 0.0655 ns allowed
   PASS compare muang_mpc func slow: 1190 port paths, view pessimistic by at most 4.4286 ns at rst_core_n max clk_core, 1 paths of the view not timed in func
   PASS compare muang_mpc shift slow: 1197 port paths, view pessimistic by at most 0.0053 ns at dump1_ready max clk_core, 0 paths of the view not timed in shift
   PASS sdf file muang_mpc slow: muang_mpc_slow.sdf: SDF 3.0 of muang_mpc, 1.080::1.080 V, 125.000::125.000 C, 149380 cells, 578123 IOPATH, 389841 INTERCONNECT and 378644 timing check rows
   PASS sdf instances muang_mpc slow: 149380 instances of the netlist with timing arcs, 149380 in the SDF
   PASS sdf delays muang_mpc slow: 784 values of 184 arcs on the worst paths of est_valid, ring_out_data[14], tdo, dump0_data[0], u_part0/nco_valid, u_part3/est_data[0]; at most 0.000050 ns apart (clkbuf_2_2__f_clock_top5838 A->X rise min), limit 0.0001 ns

In func and bist the top's view asks up to 4.43 ns more of ``rst_core_n``
(slow) than the functional paths need, because it carries the direct reset
paths of test mode. Every other port is within 5.4 ps in every mode.

The partition's views are the flow's, byte for byte (the manifest's
comparison with build/part/views reads yes for the LEF and all three
Liberty files).

``make handoff-sdf-signoff`` sums the delays of the same named paths in the
hand-off SDF and in the SDF that ``make sdf`` writes from sign-off's
parasitics for the timed simulations. Sign-off's extraction gives the
longer paths, by up to 0.114 ns (3.6%) at the slow corner, 0.120 ns (6.6%)
at the typical one and 0.140 ns (10.6%) at the fast one:

.. code-block:: text

   mpc_part   slow    cfg_rdata[18]        3.3790       3.4932       +0.1141        +3.4%
   mpc_part   fast    bist_idle            0.8362       0.9250       +0.0889        +10.6%
   muang_mpc  fast    u_part0/nco_valid    2.4552       2.5950       +0.1398        +5.7%

The hand-off's SPEF and Liberty views come from the same extraction as its
SDF, so they share that distance. It is not a fault of this change, and it
was not resolved here.

Not checked: the partition's views against its routed netlist, the hand-off
SDF in a simulation, and the SDF's arcs beyond the named paths, which the
read-back only counts. ``make handoff-sdf-signoff`` needs sign-off's
parasitics and does not run in CI.
