Run r9: release 2.2 from RTL
============================

Run r9 built both levels of release 2.2 from its RTL on 8 threads, with no
ECO stage. Release 2.2 takes the dump's ``GAIN`` word, its ``FOLD`` bit and
the ``BLEND`` weights once, at the take, in 49 registers more a partition
(commit a51aa39). Three things in the flow had to change on the way, each
in a commit of its own, and each was seen on a layout before it was made.

Outline
-------

The first build, a clean clone of commit a51aa39 (run rel22a), let the
floorplan derive the partition's outline from its cells as before. The
extra registers gave one row more, 1,590.0 x 1,047.06 um, which moved the
top's partitions, band and models by a row each. The top's global route
ended with 26 gcell edges over by 27 tracks before the repair on the routes
and 23 by 23 after it, single tracks at the east ends of the centre models'
strips, against the limit of 12, and the stage stopped:

.. code-block:: text

   ERROR: global route ends with an overflow of 27 tracks, see build/top/reports/congestion.rpt

Release 2.1 rebuilt from a clean clone of commit 8e961ec in the same way
(run rel21x) ends with 10 tracks, as release 2.1 does. Commit 370180d holds
the partition at release 1.1's outline, which the top was planned round
(Muang-MPC plan, section Floorplan). The cells then fill 52.2% of the core
before placement and 54.0% after (``make check-floorplan``), and the
partition routes with no overflow.

Scan inputs at the top
----------------------

On the held outline (commit 370180d, in this folder) the partition passed
sign-off, and the top's sign-off failed its slack check on one endpoint in
func, capture and bist at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11642 ns (at least 0), scan_in[0] to u_dump_slice2/spare_data_q[50]$_DFFE_PP0P_/SCD; 1 of 6681 endpoints miss
        1  278.9665    0.4473    0.3758    6.9402 ^ scan_in[0] (in)
        1  131.8226    0.8356    0.8170    7.7572 ^ load_slew5119/X (sg13g2_buf_1)
        1  220.3735    1.3923    1.2873    9.0446 ^ load_slew5122/X (sg13g2_buf_1)
        1   74.2804    0.4817    1.4262   10.4707 ^ scan_in_delay_0/X (sg13g2_dlygate4sd3_1)

Sign-off times the scan inputs into the scan data pins with the west edge's
3.9 ns in func, capture and bist, but the flow's own mode gave them 1.0 ns,
so the flow saw more than 3 ns to spare and never upsized the two buf_1
drivers that repair_design had left on the long net to the first register
of chain 0. Release 2.1's top had +0.179 ns on such a path by chance. The
flow's mode now takes 3.9 ns for the scan inputs as well (commit 8827f29);
the flow's timed ``rst_core_n`` keeps its 1.0 ns.

With the new constraints the top's clock tree stage stopped: six delay
cells ahead of the top's root left +0.050 ns between the mean arrivals of
the top's and the partitions' registers, the seventh overshot to -0.058
ns, and the rule allows half a cell's step. The trunk now takes the last
cell out again when it leaves the means further apart (commit e958fea),
which leaves six cells and +0.050 ns.

Budgets and shift holds at the top
----------------------------------

The first release run of release 2.2 (release22, commit 18c4a14) rebuilt
these layouts byte for byte and signed off both levels, but two of the
project's own checks failed on the top:

.. code-block:: text

   FAIL setup func slow est_valid: the top takes 5.358 ns at u_part2/est_valid against a budget of 5.0 ns, 1 of 4 pins over
   FAIL hold func fast est_ready: the top's hold figure is 0.136 ns at u_part1/est_ready, under the hold budget of 0.15 ns, 2 of 4 pins over
   FAIL hold func fast cfg_valid: the top's hold figure is 0.192 ns at u_part1/cfg_valid, under the hold budget of 0.2 ns, 2 of 4 pins over
   FAIL hold shift fast: worst slack -0.027 ns at u_ctrl/u_ring_node/data_q[60]$_DFFE_PP_/SCD

The top's flow times its side of the partition ports through the
partitions' views, whose arcs leave these paths room (sign-off's slack
check passed them), and its own mode holds only the register access to the
partition's budgets. The path from ``u_part2/est_valid`` crosses the block
to the estimate merge through a buf_2 on 259 fF and a nand2_1 on 93 fF. The
flow's mode also leaves untimed the hold of the crossings between
``clk_core`` and ``clk_ring``, which shift times as one clock, so the scan
inputs of chains 21 to 23, which reach the ring node's registers without a
delay cell, had no hold repair.

Two changes of the flow's mode were tried on this build first. Budgets at
the partition ports that failed (``est_valid`` and ``est_data`` 0.6 ns
under their budget, minimum delays at ``est_ready`` and the register
access) left ``dump_ready`` 0.100 ns over its budget and a hold of the ring
bridge's synchronizer 0.021 ns short in shift. Budgets at every partition
port and the crossings' hold timed as in shift left sign-off's setup 0.026
ns short in the model interpolation, ``cfg_done`` 0.066 ns under its hold
budget and ``est_ready`` still 0.013 ns short. Neither was kept. Commit
06da565 instead adds an ECO stage on the routed top (flow/eco.tcl, with its
edits in settings_top.tcl): six drivers of the ``est_valid`` path are
resized and a dlygate4sd1 goes in front of the four partition pins and the
three ring-node scan data pins, after which the touched nets are routed
again incrementally with no violation. On this build the ECO gives:

.. code-block:: text

   check-budgets: every port within its budget, least margin 0.014 ns (bist_addr[3] setup at u_part2)
   PASS hold shift fast: worst slack +0.062 ns at u_ctrl/u_ring_node/data_q[60]$_DFFE_PP_/SCD
   PASS  slack        93 of 93 items passed (setup +0.454 ns, hold +0.068 ns)

Result
------

.. list-table:: Release 2.1 (release21) against release 2.2 before the ECO stage (r9)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - partition, synthesized cells
     - 27,387
     - 27,395
   * - partition, placed cells and area
     - 32,915, 560,027 um2
     - 33,128, 567,466 um2
   * - top, placed cells and area
     - 23,592, 356,584 um2
     - 22,859, 350,747 um2
   * - top's global route, tracks over
     - 10
     - 5
   * - partition, sign-off setup and hold
     - +0.003 ns (shift), +0.072 ns
     - +0.201 ns (capture), +0.025 ns
   * - top, sign-off setup and hold
     - +0.179 ns, +0.046 ns
     - +0.454 ns, +0.068 ns
   * - partition power at the workload
     - 18.85 mW
     - 19.13 mW

The partition's worst setup path is now a scan input into a scan data pin
in capture (``scan_in[1]`` to ``u_back/nco_data_q[37]``), and the lockup
latch's path to ``scan_out[2]`` in shift has +0.226 ns, where release 2.1's
path to ``scan_out[0]`` had +0.003 ns. Its worst hold, +0.025 ns at the
fast corner, runs from ``scan_in[4]`` into a scan data pin. The worst setup
path of func is ``u_back/u_mp_state/dout_q[1]`` to ``din_q[30]``, at +0.300
ns.

Both levels' sign-off runs here wrote their figures to runs/signoff.csv
(``--record``), with SIGNOFF PASS mpc_part on commit 370180d and SIGNOFF
PASS muang_mpc on commit e958fea, the top's built again in this folder. An
earlier attempt to write the record during a run with the release bars (run
rel22b, commit 370180d) was refused by sign-off, which asks for the record
in a run of its own, and only its draw of mutants on the changed units ran
to the end (partition 28 of 30).
