Run r1: first placement of both levels
======================================

Run r1 took both levels from the RTL at commit ea4e2c1 through synthesis,
floorplan, power grid, scan replacement and stitching, and placement, with
8 threads. The partition took 12 s and the top 11 s.

Before r1 the partition placed with a worst slack of -1.94 ns. The worst
paths all ended on scan-enable pins (``SCE``) of scan flops, fed from the
``scan_en`` port through a long chain of repair buffers:

.. code-block:: text

   u_back/u_mp_state/dout_q[21]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)    7.80    9.75   -1.94 (VIOLATED)

``scan_en`` changes only in shift, at 40 ns, where the shift mode times it,
so the flow mode now has no setup check from that port (its hold paths stay
timed, so the shift paths still get hold repair). The top then stopped on
unconstrained endpoints: the partitions' ``scan_out`` pins had no arcs in a
view written with ``test_mode`` held at 0, and the first flop of the core
reset synchronizer had no launching clock. The partition's views are now
written in an abstract mode with both test controls free, the top's reset
inputs get an input delay of 0 beside their maximum-delay bound, and the
top's scan outputs carry a false path in the modes where ``test_mode`` is 0.
The partition's test-mode reset bypass was removed from its pin, so that the
view holds one clean check on ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ns)
     - WNS after (ns)
     - worst path after
   * - ``mpc_part``
     - -1.942
     - -0.036
     - multipath-state SRAM read data to the collar's capture register
   * - ``muang_mpc``
     - stopped
     - +0.179
     - model SRAM read data to the collar's capture register

The remaining worst path of the partition starts at the clock pin of the
multipath-state memory (clock-to-output 5.2 ns at the slow corner) and ends
at the capture register in its strip:

.. code-block:: text

   u_back/u_mp_state_mem/u_collar/dout_q[28]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.09    8.12   -0.04 (VIOLATED)

Not run: clock tree, global and detailed routing, hold, DRC. The chains of
the partitions (1,534 to 1,535 flops) and of the top (1,229 to 1,230) differ
by 20%, which led to five chains a partition (about 1,230 flops each) after
this run.
