Run r7: area recovery of release 1.1
====================================

Run r7 rebuilt both levels from the RTL of release 1.1 (the area budget of
the plan, section Size) on 8 threads, each level in about a minute. The RTL
changes came in one unit at a time, each passing the locked benches at two
and three lanes and the equivalence of its netlist (``make equiv-part``,
``make equiv-top``) before the next. The layouts of the final build are those
of commit 02f699c.

.. list-table:: Synthesis, release 1.0 (r6) against release 1.1 (r7)
   :header-rows: 1

   * - level
     - cells
     - standard-cell area (um2)
     - registers
   * - partition
     - 32,704 / 27,303
     - 556,327 / 441,361 (-20.7%)
     - 6,157 / 4,617
   * - top's own logic
     - 23,882 / 14,939
     - 411,785 / 247,228 (-40.0%)
     - 4,963 / 2,779

Dump slices
-----------

The budget's number of stages came from run r6. Its top, timed with the
partitions' views at the slow corner, gave these data paths after a clock
arrival of about 2.5 ns at the slices' registers:

.. code-block:: text

   slice 0  head -> middle 1.06 ns   middle -> u_part0/dump_data 0.64 ns
   slice 2  head -> middle 2.74 ns   middle -> u_part2/dump_data 0.61 ns
   slice 3  head -> middle 2.43 ns   middle -> u_part3/dump_data 1.90 ns
   worst ready loop: u_part0/dump_ready to the middle slice, 7.842 ns arrival, slack 2.577 ns

One hop of at most 4.7 ns fits the cycle, so the slice keeps only its
pin-side register and spare. In the final build of r7 the worst ready path
has 2.20 ns of slack (``u_part3``) and the dump data 6.82 ns.

Scan chains
-----------

The first build of the recovered RTL scanned 2,651 flops at the top against
4,604 in a partition, so the top's four chains (663 flops) could not come
within 5% of the partitions' 920. Each partition now has six chains of 767
or 768 flops, and every block chain is a segment of 110 or 111 of the top's
flops in front of one partition chain: 877 to 879 flops (floorplan check,
scan shift simulation on the routed netlists).

Global routing
--------------

On the narrower die the top's global route overflowed by 14 tracks at the
mouths of the models' strips, where the partitions' outer pin groups now
began right at the strips' ends (estimate pins from 86% of the 1,590 um
edge, the model's strip ending at 87%). The outer groups now end 20 um short
of the strips (12% and 88%), and the channel beside each strip went from 20
to 40 um; the last overflow of 7 to 11 single tracks lies at the mouth of
the channel between ``u_part0`` and ``u_part1``, and detailed routing clears
it (0 violations). The overflow limit of the top went from 10 to 12 tracks.

The synthesis without hard rewrites (below) overflowed the partition's
global route by 6 tracks at the west mouth of the loop-filter memory's strip
(127% of what detailed routing can fill); 60 um strips cured it.

Equivalence
-----------

With the six scan chains, the partition's equivalence check left the lanes'
and post-processing's multiply-accumulates undecided after 1,500 s, on the
placed and on the synthesized netlist alike, and so did synthesis with
seeds 1 to 3; the same RTL with five chains had proved in four minutes.
Synthesis now leaves out the rewrites that are hardest to prove
(tools/synth.tcl), which proves in about a minute for 0.2% more area.

Timing
------

.. code-block:: text

   so_part8   fail setup/func/slow_1p08V_125C: -0.047122 ns, u_back/u_loop_filter/state_q[0]$_DFF_PN0_/Q
              to u_back/u_loop_filter/din_q[45]$_DFF_PN0_/D
   flat, fast hold -0.029 ns   scan_in[8] to u_dump_slice3/head_data_q[33]/SCD
   flat, fast hold -0.021 ns   rst_core_n to u_dump_slice0/ready_q/D (shift)
   flat, slow setup -0.229 ns  scan_in[14] to u_ctrl/u_ring_node/data_q[36]/SCD (8 ns crossing bound)

The loop filter's state fans out to the memory's data register on buf_1
chains that the flow read as +0.5 ns; 0.5 ns of setup margin in the
partition's repair left +0.227 ns at sign-off. At the top every scan input
now feeds a flop, and the flow's two corners put the mean clock arrival that
the port budgets count from 0.13 ns later than the fast corner alone: a
delay cell stands behind each scan input, rst_core_n is timed for hold in
the flow as in shift, the top's hold margin is 0.2 ns, and a segment takes
its core flops first so that no scan input reaches a ring flop through the
delay cell. Flat timing then passes in every mode and corner.

Not done
--------

The partition's port budgets were not split again for the inputs that now
arrive later than 5.0 ns (``cfg_wdata``, 5.4 ns in the final build) or 18
ns in shift (the scan inputs behind the top's lockup latches, 21.8 ns, and
``scan_en``, 23.2 ns), nor for ``rst_core_n`` in shift (21.1 ns against
5.0): a constraint file
with them moved the partition's placement into a global-route overflow of 3
to 9 tracks and was withdrawn. Flat timing covers those paths.
