Sign-off of the top
===================

Release 2.0, runs so_top8, so_top9, release20 and release20b
-------------------------------------------------------------

so_top8 ran the whole sign-off command with ``-j 8 --record`` on the first
build of run r8, against the partition's run so_part11, in 28 minutes.
Every check passed but design, because the bench then held 13 runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/runs: 13 runs (at most 12)
   figures: ... synth_cells=14958 power_mw=92.24 setup_slack_ns=0.33116 hold_slack_ns=0.034127
   SIGNOFF FAIL muang_mpc (not signed off): 29 passed; failed: design; not applicable: frozen, rebuilt, faults, record

Commit 1b9bc7a took the test-mode BIST case out of the sign-off bench into
a step of its own in sign-off and CI, and so_top8's figures went into the
record. so_top9, on r8's final layouts against so_part12, was stopped after
24 minutes, once coverage had passed. Its timing sessions had written the
worst slacks that release20b found at the slow and fast corners, bist at
the fast corner apart, but its slack check never reported, so it judged
nothing. release20 then passed every check but the record, which compared
the final layouts with so_top8's figures (``fail wire_length_um:
2.9656e+06, recorded as 2.9005e+06``). Commit 2d942c1 wrote release20's
figures into the record, and release20b passed every check from a clean
clone of it (Release runs, section Release 2.0). The worst setup and hold
slack of every mode and corner is the same in release20 and release20b.
The figures below are from release20b.

.. code-block:: text

   PASS  slack        93 of 93 items passed, 98 s
           note: timed by the project's Liberty views as given, not flat: mpc_part
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=14958 cell_area_um2=3.5658e+05 power_mw=91.565 period_ns=8.695
            setup_slack_ns=0.17897 hold_slack_ns=0.046172 timed_endpoints=35468
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Worst paths by mode
~~~~~~~~~~~~~~~~~~~

Setup is at the slow corner (1.08 V, 125 C, max RC) and hold at the fast
corner (1.32 V, -40 C, min RC), run release20b. Registers are named without
the cell suffix that synthesis appends, and a partition by its instance and
pin.

.. list-table:: Worst setup path of each mode, slow corner (release20b)
   :header-rows: 1

   * - mode
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - +0.179
     - ``scan_in[21]``
     - ``u_ctrl/u_ring_node/addr_q[9]`` pin SCD
   * - shift
     - +1.659
     - ``u_part1/scan_out[2]``
     - ``scan_out[8]``
   * - capture
     - +0.183
     - ``scan_in[21]``
     - ``u_ctrl/u_ring_node/addr_q[9]`` pin SCD
   * - bist
     - +0.179
     - ``scan_in[21]``
     - ``u_ctrl/u_ring_node/addr_q[9]`` pin SCD

.. list-table:: Worst hold path of each mode, fast corner (release20b)
   :header-rows: 1

   * - mode
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - +0.063
     - ``ring_in_data[15]``
     - ``u_ctrl/u_ring_node/in_data_q[15]``
   * - shift
     - +0.046
     - ``u_ctrl/u_ring_node/data_q[39]`` (``clk_ring``)
     - ``u_ctrl/u_reg_access/wdata_q[39]`` (``clk_core``)
   * - capture
     - +0.063
     - ``ring_in_data[15]``
     - ``u_ctrl/u_ring_node/in_data_q[15]``
   * - bist
     - +0.063
     - ``ring_in_data[15]``
     - ``u_ctrl/u_ring_node/in_data_q[15]``

The top's figure, +0.179 ns, is the scan input of chain 21 into the scan
data pin of the ring node's first register in that chain. The register is
clocked by ``clk_ring`` and the port's budget counts from ``clk_core``, so
the path is a crossing, bound at 8 ns, and the port's long input net
(306 fF) takes most of what the budget leaves:

.. code-block:: text

   Startpoint: scan_in[21] (input port clocked by clk_core)
   Endpoint: u_ctrl/u_ring_node/addr_q[9]$_DFFE_PP_
                       0.0720    0.0070    2.6693 ^ u_model_lookup/u_interp/amp_q3[14]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 3.9000    6.5693 ^ input external delay
        1  306.5524    0.4894    0.4141    6.9834 ^ scan_in[21] (in)
        1   86.4340    0.1763    0.4511    7.4345 ^ max_length5100/X (sg13g2_buf_4)
                       0.1808    0.0233    7.4578 ^ u_ctrl/u_ring_node/addr_q[9]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_2)
                                 8.0000    8.0000   max_delay
                                -0.3633    7.6367   library setup time
                                           0.1790   slack (MET)

The worst hold, +0.046 ns in shift, crosses from the ring node to the
register access, which shift alone times as one clock:

.. code-block:: text

   Startpoint: u_ctrl/u_ring_node/data_q[39]$_DFFE_PP_
   Endpoint: u_ctrl/u_reg_access/wdata_q[39]$_DFFE_PP0P_
                       0.0219    0.0012    0.9819 ^ u_ctrl/u_ring_node/data_q[39]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0174    0.0003    1.2357 v u_ctrl/u_reg_access/wdata_q[39]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                       0.0340    0.0024    1.2320 ^ u_ctrl/u_reg_access/wdata_q[39]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.0925    1.1895   library hold time
                                           0.0462   slack (MET)

The five worst setup paths in func all end on scan data pins, so the five
worst that end on a register's data input follow them.

.. list-table:: Five worst setup paths in func, slow corner
   :header-rows: 1

   * - startpoint
     - endpoint
     - sign-off, release20b (ns)
     - flow, r8 (ns)
   * - ``scan_in[21]``
     - ``u_ctrl/u_ring_node/addr_q[9]`` pin SCD
     - +0.179
     - +3.393
   * - ``scan_in[0]``
     - ``u_dump_slice2/spare_data_q[84]`` pin SCD
     - +0.232
     - +3.485
   * - ``scan_in[22]``
     - ``u_ctrl/u_ring_node/data_q[26]`` pin SCD
     - +0.355
     - +3.525
   * - ``scan_in[4]``
     - ``u_nco_merge/u_merge/out_data_q[29]`` pin SCD
     - +0.380
     - +3.605
   * - ``scan_in[23]``
     - ``u_ctrl/u_ring_node/data_q[36]`` pin SCD
     - +0.397
     - +3.555

.. list-table:: Five worst setup paths in func to a data input, slow corner
   :header-rows: 1

   * - startpoint
     - endpoint
     - sign-off, release20b (ns)
     - flow, r8 (ns)
   * - ``dump2_valid``
     - ``u_dump_slice2/spare_data_q[35]``
     - +0.628
     - +0.709
   * - ``dump2_valid``
     - ``u_dump_slice2/spare_data_q[75]``
     - +0.654
     - +0.741
   * - ``dump2_valid``
     - ``u_dump_slice2/spare_data_q[53]``
     - +0.667
     - +0.744
   * - ``dump2_valid``
     - ``u_dump_slice2/spare_data_q[27]``
     - +0.685
     - +0.760
   * - ``u_model_lookup/dout_q[77]``
     - ``u_model_lookup/u_interp/delay_q4[11]``
     - +0.700
     - +0.970

Scan inputs outside shift
~~~~~~~~~~~~~~~~~~~~~~~~~

The paths from the scan inputs to the scan data pins carry no data in func,
capture or bist. In all three modes the SDC holds ``scan_en`` at 0 by case
analysis, so every scan flop takes its D input and a change at SCD never
reaches Q. The timer still checks setup and hold at SCD, because the cells'
Liberty gives those checks no condition on the scan enable (SCE), so the
constant that case analysis puts on SCE removes neither. The SDC gives the
scan inputs the west edge's budget of 3.9 ns outside shift, which the
configuration's entry for every port also asks for there, and bounds the
``clk_core`` to ``clk_ring`` crossing at 8 ns, so the scan inputs of chains
21 to 23, which start in the ring node, are timed against that bound. The
budget outside shift is there because the configuration asks for a budget at
every port in every mode, not because a scan input is sampled at speed, so
the constraints do not mean these as data paths. The figures +0.179, +0.183
and +0.179 ns are margins of checks that the constraints leave timed, not of
paths that the design uses in those modes. The ``[[inserted]]`` entry takes
the scan ports as put in by the layout with ``scan_en`` and ``test_mode`` at
0, which is how sign-off's equivalence and RTL checks compare the levels.
The only mode in which these paths carry data is shift, where the same path
has +22.109 ns of setup slack and +0.312 ns of hold slack at the fast
corner. Release 2.0 keeps its constraints. The worst path that carries data
in func is ``dump2_valid`` to ``u_dump_slice2/spare_data_q[35]``, at +0.628
ns.

Correlation with the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report gives +0.709 ns at the slow corner, on
``dump2_valid`` to ``u_dump_slice2/spare_data_q[35]``. The flow times its
own mode, in which ``test_mode`` is held at 0, ``scan_en`` is free and the
scan ports have a budget of 1.0 ns, with both corners in one session and one
extraction at nominal RC. It reads the partition's timing views as sign-off
does, and the same SDC sets the same 5% early and late derates on cells and
nets, so the derates account for none of the differences. Flow figures that
its report does not list were read with ``make flow-paths`` on the r8 build
(``FLOW_PATHS_RUN``), which gives the flow's summary again
(setup +0.709 ns and hold +0.231 ns at slow, +2.581 and +0.068 ns at fast).

.. list-table:: The same paths in the flow (r8) and in sign-off (release20b)
   :header-rows: 1

   * - path
     - flow (ns)
     - sign-off (ns)
     - cause of the difference
   * - ``scan_in[21]`` to ``u_ctrl/u_ring_node/addr_q[9]`` pin SCD,
       sign-off's worst
     - +3.393
     - +0.179 func and bist, +0.183 capture, +22.109 shift
     - 2.900 ns is the port budget (1.0 ns in the flow's mode, 3.9 ns in
       func, capture and bist); of the rest, the reference register of the
       budget is reached 0.180 ns later in sign-off's extraction, the
       port's net takes 0.888 ns against 0.764 ns and the setup time is
       0.008 ns longer
   * - ``dump2_valid`` to ``u_dump_slice2/spare_data_q[35]``, the flow's
       worst
     - +0.709
     - +0.628 func and bist
     - extraction: the reference register 0.180 ns later and the data
       0.050 ns longer, against a capturing clock 0.149 ns later
   * - ``u_model_lookup/dout_q[77]`` to ``u_interp/delay_q4[11]``
     - +0.970
     - +0.700 func and bist
     - extraction: the data takes 0.276 ns more on the long nets from the
       model's read data register, and both clocks are about 0.15 ns later
   * - ``u_ctrl/u_reg_access/cfg_valid_q[3]`` to ``u_part3/cfg_valid``
     - +0.936
     - +3.937 func
     - the flow holds the register access's nets to the partitions to a
       maximum delay of 3.6 ns of its own; sign-off times the whole path
       into the partition's slow view
   * - ``u_part1/scan_out[2]`` to ``scan_out[8]``, worst in shift
     - not timed
     - +1.659 shift
     - the flow's mode cuts the paths to the scan outputs, which are held
       at 0 inside the partitions while ``test_mode`` is 0
   * - hold, ``ring_in_data[15]`` to ``u_ctrl/u_ring_node/in_data_q[15]``
     - +0.068
     - +0.063 func, capture and bist
     - extraction: the reference register 0.015 ns later and the capturing
       clock 0.016 ns later, with the data 0.005 ns shorter
   * - hold, ``u_ctrl/u_ring_node/data_q[39]`` to
       ``u_ctrl/u_reg_access/wdata_q[39]``, sign-off's worst hold
     - not timed
     - +0.046 shift
     - outside shift the SDC drops the hold checks between ``clk_ring``
       and ``clk_core``, and the flow's mode is not shift

The top's flow figure and sign-off's differ mostly by the port budgets of
the scan inputs, which make sign-off's worst path one that the flow reads at
+3.393 ns, and by extraction, which takes 0.081 ns off the flow's worst path
and 0.270 ns off the model lookup's. The top's sign-off times no path inside
the partitions: it reads each partition by its timing views, so a
partition's internal paths are judged by its own sign-off (Sign-off of the
partition) and the ports between them by the budgets that ``make
check-budgets`` compares.

Release 1.2, the ECO's top, run so_eco1
---------------------------------------

The whole sign-off command ran on ``muang_mpc_eco``, the ECO of run r7's top
(runs/eco.rst), with the patched RTL and bench of eco/ (commit 51a653a),
against the partition's run so_part10, with ``-j 12 --record``, in 20
minutes. Every check passed, the frozen layers and the change's goals among
them. Its figures are in runs/signoff.csv.

.. code-block:: text

   frozen: ports, placement, base_layers, pins, pin_order, outline, clock_tree,
           TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
          nets_rerouted 9 (at most 9), synth_cells 14931, placed_cells 22806
   slack: setup +0.377 ns, hold +0.053 ns
   mutants all: 96.7%, 29 of 30; control: 100%, 20 of 20
   lvs: compared 92598 instances, 22136 nets and 603 ports; 0 opens, 0 shorts
   SIGNOFF PASS muang_mpc_eco: 31 passed; not applicable: rebuilt, faults, record

Against release 1.1's top (so_top7), every mode's setup and hold slack at
the three corners is within 0.2 ps, power within 0.001 mW and IR drop equal;
the synthesized cells of the patched RTL are 14,931 against 14,939. The
survivor of the draw is mutant 12, as in release 1.1.

Release 1.1 with the repaired bench, run so_top7
------------------------------------------------

The whole sign-off command ran again on release 1.1's top of run r7 with the
repaired testbench (commit 6517e8e), with ``-j 10 --record``, in 19
minutes.
Every check passed, and the recorded figures did not change
(runs/signoff.csv).

.. code-block:: text

   mutants all: 96.7%, 29 of 30; control: 100%, 20 of 20
   lines 99.74%, branches 99.65%
   slack: setup +0.377 ns, hold +0.053 ns
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

Top mutant 9 is caught by the new state-order case of the bist run; 12
survives (signoff/pending). A first start of this run failed its design
check and did not build the bench, because the bench read the partitions'
lane count through the design's hierarchy:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/muang_mpc_tb.sv:1647 dut.u_part0

The lane count is now a parameter of the bench, which the three-lane wrapper
of the seed sweep sets.

Release 1.1, run so_top6
------------------------

The whole sign-off command ran on ``muang_mpc`` as built in run r7 (commit
a6fa9e5), against the partition's run so_part9, with ``-j 12 --record``, in
24 minutes. Every check passed, levels and the goals of release 1.1 among
them: the recovered block is signed off. Its figures are in
runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, grid, crossings, bench, slack,
         sdc, coverage, macros, equiv, placement, parasitics, corners,
         electrical, exceptions, constrained, clocks, gatesim, power, routing,
         rtl, ir, lvs, mutants, drc, levels, goals
   slack: setup +0.377 ns, hold +0.053 ns
   mutants all: 93.3%, 28 of 30; control: 100%, 20 of 20
   figures: synth_cells=14939 placed_cells=22806 cell_area_um2=349303 die_area_um2=8818981
            all_levels_cells=120333 power_mw=92.685 ir_drop_pct=0.457 lines 99.74% branches 99.65%
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals hold: 14,939 synthesized cells (at most 20,300), 22,806 placed (at
most 27,667), 349,303 um2 of placed cells (at most 365,800, the budget's
figure) and 120,333 logic cells over all levels (at most 126,620). The die
is 3,290.6 x 2,680.0 um, 8,818,981 um2, 12.5% below release 1.0. Power over
the workload's sustained traffic is 92.7 mW for the block against 121.3 mW.

Two earlier runs on earlier builds of release 1.1 failed. so_top5 failed
gatesim and crossings:

.. code-block:: text

   fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 896585 ns:
        scan chain 12: the pattern shifted in never came out
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ctrl.u_ring_bridge.u_core_up_sync.stage2_q
        (clk_ring) to g_top_chain[15].u_scan_lockup.u_latch (clk_core)

The testbench shifts chains 0 to 19 with ``clk_core`` alone, and chain 12
then held ring flops; a segment that ended on a ring flop made a crossing
into its closing latch. The ring flops now share segments 21 to 23, ring
first, so every segment ends on core flops (commit a6fa9e5). A first start
of so_top6 found the output folder still in use by so_top5 and did not run.

Survivors of release 1.1: 9 (the multipath-state memory's address bit 0
inverted in one arm of the sequencer's address select, drawn in a
partition; not analysed further) and 12 (as in release 1.0, below). Both
stand in signoff/pending as the project's own row.

Release 1.0, run so_top4
------------------------

The whole sign-off command ran on ``muang_mpc`` as built in run r6 (flow of
commit 135243f, RTL of commit 27d6705, testbench and configuration of
commit ce18929), with ``-j 10 --record``, in 23 minutes, after the
partition's run so_part6 had passed on the same GDS and RTL. Every check
passed, the outline goal among them: the top is signed off. Its figures are
in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, grid, equiv,
         crossings, bench, parasitics, electrical, corners, slack, routing,
         macros, clocks, constrained, sdc, gatesim, power, coverage, ir, rtl,
         lvs, mutants, drc, levels, goals
   size: 22473 cells (at most 36000), buffers and ties aside; 24000 planned
   clocks: port registers within 0.060 ns of their mean (at most 0.5)
   power: each mpc_part counts with the 22.91 mW of its own run
   ir: 0.637 % (VDD), 0.630 % (VSS), at most 0.9
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   mutants control: 95 % (at least 70), 19 of 20 caught
   coverage: lines 99.608 % (2034 of 2042), branches 99.416 % (851 of 856)
   goals: die_area_um2 1.0076e+07 (at most 1.009e+07)
   figures: ... power_mw=121.32 period_ns=8.695 setup_slack_ns=0.43161 hold_slack_ns=0.034148
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup slack, +0.432 ns, is from ``scan_in[22]`` to a scan input of
a ring-node register, timed with the port budget that the configuration
gives every port in every mode (+0.045 ns in so_top3, before the
partition's views took their corner's RC and the top was balanced against
them). The worst hold slack, +0.034 ns, is at the fast corner. The top's
slack does not cover paths inside the partitions, which sign-off times at
their own level, and the project's flat timing covers both (below).

Power is taken over the workload's sustained traffic: 121.3 mW, with each
partition at the 22.9 mW of its own run, against 94.9 mW over the whole run
in so_top3. The static drop at that power is 0.637%. The rtl check notes
that 187 of its 16,609 compare points rest on 20,000 random cycles rather
than a proof (read data of the model lookup).

The run before, so_top3 on run r5, passed every check with a draw of 26 of
30.

Two runs came before it. so_top1 (on run r4's layout) stopped its netlist
reader on three nets that had the names of instances (mended in run r5) and
failed every pending row that no longer failed. so_top2 (on run r5's
layout, beside the partition's run) found the top's crossings unlisted and
the partition's unread dump bits listed at a level where the partition
reads all of its inputs; its LVS waited on the partition's own pass. The
configuration of commit bdc2fe5 lists every crossing with its scheme;
sign-off verifies the synchronizers, the reset synchronizer and the
qualified words, and prints the resets' test-mode entries, trst_n and the
BIST results read through the TAP as taken on their reasons.

Own checks on the same layouts
------------------------------

``make sim-netlist check-static`` at commit 7f7a3af on run r6's layouts,
on 4 threads beside the sign-off run, passed every check:

.. code-block:: text

   PASS sim-scan-part, sim-reset-part, sim-scan-top, sim-reset-top, sim-bist-top
   flat timing, worst of the four modes: setup +0.605 ns slow, hold +0.030 ns fast
   partition clock, slow: insertion 1.778 ns from its pin, skew 0.211 ns (limits 2.7, 0.6)
   block clock, slow: insertion 2.769 ns from clk_core, skew 0.354 ns (limits 5.1, 0.8)
   hold cells: partition 1.36 %, top 0.90 % of cell area (limit 10 %)
   IR drop in scan shift: partition 0.172 %, top 0.823 % (limits 0.6 %, 0.9 %)
   TM2.bR: no pair closer than 5 um on either GDS
   static: 11 passed, 0 failed

Release runs
------------

``make signoff`` from clean checkouts rebuilt the top of run r5 and passed
its whole sign-off again, with the same figures: at commit 22cd1e7 (run
release1) and at commit e2777f8 (run release2), whose new tests took the
draw to 28 of 30 (93.3%) and the control draw to 19 of 20. The release of
run r6 is in runs/release.rst.

Surviving mutants
-----------------

The tests of commit e2777f8 catch 0 (a BIST start during one partition's
post-processing), 27 (an address bit of a loop memory, by a BIST run cut
twice by a core reset and read back through the ring) and 102 (stray tap
beats behind two full banks). The BIST fault run of commit 476c858 catches
29 (the signature's upper or lower select), since a faulty macro in one
partition of a column gives that partition a signature of its own. These
remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no test catches it yet
   * - 12
     - the register access's memory-idle term stuck at 1
     - it moves a run's start by up to nine cycles and changes no value at
       any output (below)
   * - 99
     - the model request flag without reset (control draw)
     - a flag held through the reset answers a request after it (below)

Mutant 99 lets ``request_valid_q`` of model port 2 keep its value through a
core reset. The partitions enter reset four edges after the top, so
partition 2 can still raise ``mdl_req_valid`` on the edge where the top's
flops are cleared, and the flag then stays at 1 through the reset. Out of
reset it acts as a request of partition 2 with the cleared request register
(row 0, column 0): ``lookup_idle`` is low, the model macro is read three
times, and the interpolator answers on ``mdl_rsp_valid[2]`` about seven
cycles after the release, three cycles after the partition leaves reset.
The partition takes the answer as the prior of its entry 0, clears
``response_wait_q`` and sets ``prior_valid_q``. A context that comes after
the answer clears that flag again, so an output changes only if the first
dump's context reaches the back end before the stray answer and its own
answer comes after it. The argument that the input is 0 from the same reset
holds only for a flop that keeps sampling its input during the reset. It
does not hold for one that keeps its value, which is how this mutant was
taken here. What precedes is reasoning from the RTL, not a proof by a
tool. Whether the first context can come that early within the reset rules
(Muang-MPC interface, section Resets) was not checked, so the mutant has
neither a proof nor a test.

Mutant 12
---------

``memory_idle`` is low while the register access waits for a memory access
that it has issued (``wait_q`` with a memory address). A run leaves DRAIN
after four cycles in a row of ``drained_q && memory_idle``, and the mutant
ties the term to 1, so that only the registered idle flags of the
partitions and the model arbiter (``drained_q``) hold the run back. What
follows is reasoning from the RTL, not a proof by a tool.

A register access to a memory issues in a cycle i in which ``bist_busy`` is
low, so no later than the cycle t in which the sequencer leaves IDLE, and
the run enters in a cycle c of at least t + 4. The port select reaches
every macro at c + 3 (sequencer, the register in front of the partition or
of the model arbiter's macros, collar), and the collars require no
functional enable in the cycle before, of and after the switch. Counted
from i, the access and the flags go as follows.

.. list-table::
   :header-rows: 1

   * - memory
     - macro enable
     - read data registered
     - ``drained_q`` low
     - ``memory_idle`` low
   * - shape
     - i + 5
     - end of i + 6
     - i + 6 to i + 9
     - i + 1 to i + 9
   * - multipath and loop-filter state
     - i + 5
     - end of i + 6
     - i + 6 to i + 8 (read), i + 6 to i + 7 (write)
     - i + 1 to i + 9 (read), i + 1 to i + 8 (write)
   * - model
     - i + 3
     - end of i + 4
     - i + 3 and i + 4
     - i + 1 to i + 6

A busy datapath keeps ``drained_q`` low by itself, and a delayed access
stays in its own idle flag, so the term can only count in the cycles where
``memory_idle`` is low and ``drained_q`` is high. These are the head of an
access, before the flag of its partition or model falls, and the tail of a
state or model access, whose flag rises one or two cycles before its done
reaches the register access. Without the term:

* A partition access issued at t - 1 or t lets the run enter at t + 4
  instead of i + 12 or i + 13. Its enable at i + 5 (t + 5 at the latest)
  still comes before the switch's window of t + 6 to t + 8, in the last
  cycle that the collar allows. An access issued earlier drops
  ``drained_q`` inside DRAIN and, apart from the tail below, gives the same
  c as the RTL.
* A model access issued from t - 5 to t lets the run enter one or two cycles
  earlier. Its enable at i + 3 is at least eight cycles ahead of the switch.
* A tail cycle lets the run enter one or two cycles earlier, after the
  access has reached its macro and its data register.

In every case the access ends in the same cycle with the same data, and the
run writes every word in M0 before it reads any, so the pass flags, the
signatures and the words left behind are those of the RTL. The port select
comes at least two cycles after the last functional enable, against ten
with the term. What changes at the ports is the cycle in which the run
starts, by one to nine cycles, and with it the cycle in which the hold ends
and ``dumpN_ready`` rises, and in which ``STATUS`` and MBIST_STATUS show the
run done. No input order needs the term for a correct access or run. A test
could tell the mutant only by a run's length to the cycle, which the
interface does not define (Muang-MPC interface, section Memory BIST), so the
mutant stays a survivor.
