Sign-off of the partition
=========================

Release 2.0, runs so_part11, so_part12, release20 and release20b
-----------------------------------------------------------------

so_part11 ran the whole sign-off command with ``-j 8 --record`` on the first
build of run r8, before the budgets were closed, and passed every check in
30 minutes (setup +0.586 ns, hold +0.058 ns). Its figures went into the
record, which still held release 1.1's. so_part12 ran on r8's final layouts
(commit ec91e4b) with ``-j 6 --record`` in 39 minutes and passed every
check. The release runs release20 and release20b, each from a clean clone
with ``--release``, built the same final DEF and netlist and passed again
with the same figures (Release runs, section Release 2.0). The worst setup
and hold slack of every mode and corner is the same in so_part12, release20
and release20b. The figures below are from release20b.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 318 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=27387 cell_area_um2=5.6003e+05 power_mw=18.848 period_ns=8.695
            setup_slack_ns=0.002759 hold_slack_ns=0.072009 timed_endpoints=58799
   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A run without ``--record`` on an earlier build of r8 (not numbered) failed
only its record check, whose figures were still release 1.1's
(``fail timed_endpoints: 58797, recorded as 62904``).

Worst paths by mode
~~~~~~~~~~~~~~~~~~~

Setup is at the slow corner (1.08 V, 125 C, max RC) and hold at the fast
corner (1.32 V, -40 C, min RC), run release20b. Registers are named without
the cell suffix that synthesis appends (``$_DFF_PN0_`` and the like), and
the pin is given where a path ends on a scan data input.

.. list-table:: Worst setup path of each mode, slow corner (release20b)
   :header-rows: 1

   * - mode
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - +0.741
     - ``u_back/u_post/u_cordic/step_q[2]``
     - ``u_back/u_post/u_cordic/x_q[17]``
   * - shift
     - +0.003
     - ``g_scan[0].u_lockup/u_latch``
     - ``scan_out[0]``
   * - capture
     - +0.139
     - ``scan_in[0]``
     - ``u_front/u_fifo/beat_q[16]`` pin SCD
   * - bist
     - +0.741
     - ``u_back/u_post/u_cordic/step_q[2]``
     - ``u_back/u_post/u_cordic/x_q[17]``

.. list-table:: Worst hold path of each mode, fast corner (release20b)
   :header-rows: 1

   * - mode
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - +0.072
     - ``u_front/u_shape_reader/din_q[48]``
     - ``u_front/u_shape_reader/u_shape_mem/u_macro`` pin A_DIN[48]
   * - shift
     - +0.091
     - ``u_back/post_ready_q``
     - ``u_back/g_context[1].channel_q[2]`` pin SCD
   * - capture
     - +0.091
     - ``u_back/post_ready_q``
     - ``u_back/g_context[1].channel_q[2]`` pin SCD
   * - bist
     - +0.072
     - ``u_front/u_shape_reader/din_q[48]``
     - ``u_front/u_shape_reader/u_shape_mem/u_macro`` pin A_DIN[48]

The partition's figure, +0.003 ns, is the shift path from the last lockup
latch of chain 0 to its scan output. The latch opens on the falling edge at
20 ns, and with the budget of 18.9 ns the scan output is due 1.1 ns after
that edge, less the 0.26 ns of uncertainty, both counted from the clock's
mean arrival. The latch, the scan output's gate and the port buffer use all
of it but 2.8 ps:

.. code-block:: text

   Startpoint: g_scan[0].u_lockup/u_latch
   Endpoint: scan_out[0] (output port clocked by clk_core)
                       0.0481    0.0041   21.5896 v g_scan[0].u_lockup/u_latch/GATE_N (sg13g2_dllrq_1)
        1   27.6556    0.1864    0.4911   22.0807 ^ g_scan[0].u_lockup/u_latch/Q (sg13g2_dllrq_1)
        1    3.4275    0.0497    0.2046   22.2852 ^ _22936_/X (sg13g2_and2_1)
        1   28.9978    0.1063    0.1750   22.4602 ^ port_buffer6743/X (sg13g2_buf_2)
                               -18.9000   22.4668   output external delay
                                           0.0028   slack (MET)

In func and bist the worst path is a CORDIC step, from the step counter to
the vector register:

.. code-block:: text

   Startpoint: u_back/u_post/u_cordic/step_q[2]$_DFFE_PN0P_
   Endpoint: u_back/u_post/u_cordic/x_q[17]$_DFF_PN0_
                       0.0859    0.0016    1.7336 ^ u_back/u_post/u_cordic/step_q[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                           8.8416   data arrival time
                       0.0699    0.0012   10.1277 ^ u_back/u_post/u_cordic/x_q[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0484    9.9162   clock reconvergence pessimism
                                -0.3339    9.5822   library setup time
                                           0.7406   slack (MET)

.. list-table:: Five worst functional setup paths, slow corner
   :header-rows: 1

   * - startpoint
     - endpoint
     - sign-off, release20b (ns)
     - flow, r8 (ns)
   * - ``u_back/u_post/u_cordic/step_q[2]``
     - ``u_back/u_post/u_cordic/x_q[17]``
     - +0.741
     - +0.750
   * - ``u_back/u_fit_select/s1_phase_q[0]``
     - ``u_back/u_fit_select/s2_y_re_q[30]``
     - +0.742
     - +0.817
   * - ``u_back/u_post/weak_q``
     - ``u_back/u_loop_filter/product_q[29]``
     - +0.745
     - +0.951
   * - ``u_back/u_post/weak_q``
     - ``u_back/u_loop_filter/product_q[30]``
     - +0.759
     - +0.967
   * - ``cfg_wdata[14]``
     - ``u_regs/data_q[14]``
     - +0.760
     - +0.745

Correlation with the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report gives +0.091 ns at the slow corner. It times the
flow's own mode, in which ``test_mode`` is held at 0, ``scan_en`` is free
and a scan input has the capture budget of 7.3 ns, with both corners in one
session and one extraction at nominal RC. Sign-off times each mode and
corner alone, on its own extraction at max RC (slow) and min RC (fast).
Both read the same SDC, so both apply the same 5% early and late derates
on cells and nets, and the derates account for none of the differences.
Flow figures that its report does not list were read with ``make
flow-paths`` on the r8 build (``FLOW_PATHS_RUN``), which gives the flow's
summary again to the picosecond (setup +0.091 ns, hold +0.168 ns at slow).

.. list-table:: The same paths in the flow (r8) and in sign-off (release20b)
   :header-rows: 1

   * - path
     - flow (ns)
     - sign-off (ns)
     - cause of the difference
   * - ``scan_in[3]`` to ``bist_sig_q[27]`` pin SCD, the flow's worst
     - +0.091
     - +0.147 capture, +4.445 func and bist
     - in capture the budget is the same 7.3 ns, and sign-off's extraction
       puts the capturing register's clock 0.110 ns later, the reference
       register of the port budget 0.044 ns later and the data 0.009 ns
       longer; func and bist give scan inputs 3.0 ns
   * - ``g_scan[0].u_lockup/u_latch`` to ``scan_out[0]``, sign-off's worst
     - not timed
     - +0.003 shift
     - with ``test_mode`` at 0 the gate before each scan output holds it at
       0, so the flow's mode has no path to the scan outputs; only the
       shift mode times them, with the shift budget at 40 ns
   * - ``scan_in[0]`` to ``u_front/u_fifo/beat_q[16]`` pin SCD
     - +0.132
     - +0.139 capture
     - extraction, as in the first row
   * - ``u_back/u_post/u_cordic/step_q[2]`` to ``x_q[17]``
     - +0.750
     - +0.741 func and bist
     - extraction: the launching clock arrives 0.128 ns later, the
       capturing clock 0.121 ns later and the data takes 0.005 ns more
   * - hold, ``u_front/u_shape_reader/din_q[48]`` to the shape memory's
       A_DIN[48]
     - +0.091
     - +0.072 func and bist
     - extraction: at the fast corner the memory's clock pin is reached
       0.050 ns later and the launching register 0.037 ns later
   * - hold, ``u_back/post_ready_q`` to ``g_context[1].channel_q[2]`` pin
       SCD, the flow's worst hold
     - +0.075
     - +0.091 shift and capture
     - extraction: the launching clock arrives 0.028 ns later and the
       capturing clock 0.010 ns later

The flow's slow figure and sign-off's therefore differ for two reasons
besides extraction. The flow's worst path takes the capture mode's scan
input budget, which sign-off applies only in capture, and sign-off's worst
path is one that the flow does not time. Extraction moves the paths above by
-0.019 to +0.056 ns, and the loop filter's products by up to 0.21 ns (+0.951
ns in the flow, +0.745 ns in sign-off). In capture, as at the top (Sign-off
of the top, section Scan inputs outside shift), ``scan_en`` is held at 0 by
case analysis, so the paths from the scan inputs to the scan data pins, the
capture mode's worst setup among them, carry no data in that mode, and
neither does the shift path that gives its worst hold. They stay timed
because the cells' setup and hold checks at SCD do not depend on the scan
enable. No constraint changes in release 2.0.

Release 1.1 with the repaired bench, run so_part10
--------------------------------------------------

The whole sign-off command ran again on release 1.1's partition of run r7
with the partition benches' new core-reset cases (commit b9f6f08), after its
GDS had been streamed again with new date fields, with ``-j 8 --record``, in
20 minutes. Every check passed, and the recorded figures did not change.

.. code-block:: text

   mutants all: 93.3%, 28 of 30; control: 90%, 18 of 20
   lines 99.92%, branches 99.82%
   slack: setup +0.227 ns, hold +0.065 ns
   SIGNOFF PASS mpc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Partition mutant 105 is caught by the new resets at a dump's last beat; 20,
24, 93 and 95 survive with the reasons in signoff/pending.

Release 1.1, run so_part9
-------------------------

The whole sign-off command ran on ``mpc_part`` as built in run r7 (commit
02f699c), with ``-j 9 --record``, in 16 minutes. Every check passed, the
goals of release 1.1 among them: the recovered partition is signed off. Its
figures are in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, grid, equiv, coverage, lvs,
         placement, parasitics, corners, electrical, slack, crossings, routing,
         bench, exceptions, constrained, clocks, sdc, macros, rtl, power, ir,
         gatesim, mutants, drc, goals
   slack: setup +0.227 ns (func, capture and bist, slow), hold +0.065 ns (fast)
   mutants all: 93.3% by the design's own bench, which binds at a release; control 85.0%
   figures: synth_cells=27303 placed_cells=32708 cell_area_um2=5.6247e+05 die_area_um2=1.6588e+06
            power_mw=19.188 ir_drop_pct=0.0329 lines 99.92% branches 99.82%
   SIGNOFF PASS mpc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold: 27,303 synthesized cells (at most 27,798), 32,708 placed
(at most 33,655) and 562,471 um2 of placed cells (at most 608,500). The
outline is 1,590.0 x 1,043.3 um, 1,658,815 um2, 14% below release 1.0 and
under the locked goal of 1,935,000. Power over the workload's sustained
traffic is 19.2 mW against 22.9 mW in release 1.0.

The runs before it on the same RTL decided two changes. so_part7, on the
synthesis of commit 2d52fbf, passed every check, but the project's own
equivalence proof of that netlist stayed undecided (runs/r7.rst), so
synthesis changed and the partition was built again. so_part8, on that
build, failed only slack:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.047122 ns (at least 0), u_back/u_loop_filter/state_q[0]$_DFF_PN0_/Q
        to u_back/u_loop_filter/din_q[45]$_DFF_PN0_/D; 1 of 9716 endpoints miss, by 0.04712 ns in all

The flow's own timing read that path at +0.5 ns; with 0.5 ns of setup margin
in repair (commit 02f699c) so_part9 reads +0.227 ns.

Surviving mutants of release 1.1 (so_part9, the same draw in so_part8):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 20
     - the clock of the dump input's spare-beat gate inverted
     - the spare register then takes the same boundary beat half a cycle
       early; a simulation without delays cannot tell
   * - 24
     - the shape reader's idle without its access terms
     - idle matters only to a BIST start, and no run starts BIST during a
       register access to the shape memory
   * - 93
     - the fit selector's waiting lanes without reset
     - needs a core reset inside the five cycles that a lane's shape waits
   * - 95
     - the estimate buffer's pop without its valid term
     - changes nothing, because the spare entry is full only with the main
       entry (reasoned, not proved)
   * - 105
     - the sequencer's pre-round flag without reset
     - needs a core reset inside the sixteen cycles of a pre-round

They stand in signoff/pending as the project's own row; the testbench is
locked for this release, so no test was added.

Release 1.0, run so_part6
-------------------------

The whole sign-off command ran on ``mpc_part`` as built in run r6 (flow of
commit 135243f, RTL of commit 27d6705, testbench and configuration of
commit ce18929), with ``-j 10 --record``, in 25 minutes. Every check
passed, the outline goal among them: the partition is signed off. Its
figures are in runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, equiv, placement, grid,
         crossings, routing, electrical, parasitics, corners, slack, bench,
         lvs, coverage, exceptions, constrained, clocks, sdc, rtl, power,
         gatesim, ir, macros, drc, mutants, goals
   mutants all: 100 % (at least 85), 30 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught
   coverage: lines 99.703 % (1344 of 1348), branches 99.445 % (538 of 541), at least 90
   ir drop/VDD 0.033917 % (at most 0.6), 0.407 mV
   figures: ... power_mw=22.911 period_ns=8.695 setup_slack_ns=0.85664 hold_slack_ns=0.085277
   SIGNOFF PASS mpc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack holds in all four modes at the slow and fast corners with max and min
RC (84 items): setup +0.857 ns, hold +0.085 ns. The outline's area is
1,932,676 um2 against the goal of 1,935,000. Power is now taken over the
workload's sustained traffic (22.9 mW, against 16.3 mW over the whole run
in so_part5), and the static IR drop at that power is 0.034%, read with
ideal supplies at the TopMetal1 pin shapes of each rail; the top's share is
not in that figure. DRC and LVS are clean with the spare cells. Coverage
needs no exclusion.

The run before, so_part5 on run r5, passed every check with setup +0.989 ns
and hold +0.071 ns, and its draw caught 28 of 30.

Earlier runs on earlier layouts: so_part3 (run r3) and so_part4 (run r4)
passed every check but mutants, at 24 of 30, with setup +0.858 and +0.815
ns. The tests of commit 7e7bd33 took the draw to 28 of 30, and the BIST
fault run of commit 476c858 to 30 of 30.

Release runs
------------

``make signoff`` from clean checkouts rebuilt the partition of run r5 and
passed its whole sign-off again, with the same figures: at commit 22cd1e7
(run release1) and at commit e2777f8 (run release2). The release of run r6
is in runs/release.rst.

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
an extra bench in the draw but not at a release, where 16 survives again;
no order of events at the top's ports reaches it within the interface's
reset rules. The BIST fault run of commit 476c858 (``test=bist_fault``)
catches 28 (the collar's check flag stuck at 1): a run with a stuck cell
is followed by a fault-free run without a reset, whose pass flag must be 1
again. These remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no test catches it yet
   * - 93, 97
     - the fit selector's wait flag without reset, the estimate buffer's
       pop condition (control draw)
     - the control draw passes its bar (70%) with these two left; 97 is
       equivalent and 93 shows only in an idle flag (below)

Mutant 97 changes no output of the estimate buffer. The spare entry is only
filled while the main entry is valid, so a pop with ``main_valid_q`` low
can only clear a flag that is already clear. checks/formal/skid_pop.sby
proves this with a miter of ``mpc_skid`` at 62 bits and its mutated copy,
with free inputs from reset on and no input assumption (``make
formal-mutants``, PASS in about 1 s). The mutant is equivalent; sign-off's own
equivalence step did not prove it, so its draw counts it as a survivor.

Mutant 93 lets ``waiting_q`` keep its value through a core reset. A reset
that comes while a lane 1 result waits in the round buffer leaves the flag
set, and after the reset stage 1 loads the cleared buffer as a shape 0
entry of zeros. That entry passes the three stages in 15 cycles, writes
zeros into ``c0_re_q``, ``c0_im_q`` and ``e0_q``, clears ``best_valid_q``
and sets no result, so the fit outputs keep their reset values. Only
``select_idle`` differs, low for about 16 cycles from the release. A miter
of the whole ``mpc_fit_select`` with the mutant register started from any
value shows this in the first cycle out of reset, with no input other than
the reset. Through ``back_idle`` and ``bist_idle`` the flag can only delay a
BIST start made in those cycles, by a run length that the interface does
not define (Muang-MPC interface, section Memory BIST). The miter also finds
a different fit when rounds come closer together than the 16 cycles of a
round, which ``a_round_drained`` rules out, and that case was not taken
further. Whether the first round of a dump can reach the fit selector
within 16 cycles of the release was not checked either. If the mutant is
taken as a flop that keeps sampling its input during the reset, stage 1
clears the flag on the first edge in reset, and nothing changes after a
reset of the interface's length. The mutant is not equivalent, and no test
at the ports is known to catch it.
