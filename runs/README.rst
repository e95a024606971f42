Runs
====

Each row is one run of the flow, named by the folder it ran in. Slack is at
the slow corner (1.08 V, 125 C) with the SDC's uncertainty and 5% derates;
before the clock tree it uses ideal clocks and placement estimates of the
wires. Hold is not listed before the clock tree, where it means nothing.
A record of each run that decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - r1
     - ea4e2c1
     - ``mpc_part``
     - placement
     - -0.036
     - -0.131
     - not measured
     - not run
     - not run
     - 670,541 (43.2% of the free core, 53% with macros)
   * - r1
     - ea4e2c1
     - ``muang_mpc``
     - placement
     - +0.179
     - 0.000
     - not measured
     - not run
     - not run
     - 531,191 (45.9% of the free core)
   * - r2
     - 7700f2d
     - ``mpc_part``
     - placement
     - -0.203
     - -0.487
     - not measured
     - not run
     - not run
     - 672,447 (43.3% of the free core)
   * - r2
     - 7700f2d
     - ``muang_mpc``
     - placement
     - +0.396
     - 0.000
     - not measured
     - not run
     - not run
     - 531,612 (45.9% of the free core)
   * - r3
     - 517bfdf
     - ``mpc_part``
     - GDS
     - +0.930 (fast +2.550)
     - 0.000
     - +0.099 (fast), +0.298 (slow)
     - 0
     - 0 router markers
     - 705,709 with the tree and repair (38,826 cells)
   * - hb2f
     - 517bfdf (top flow)
     - ``muang_mpc``
     - global route, stopped
     - +1.061 after the tree
     - 0.000
     - +0.101 (fast)
     - 33,256 tracks
     - not run
     - 548,074 with the tree and repair
   * - r4
     - 67fb819
     - ``mpc_part``
     - GDS, views
     - +1.100 (fast +2.492)
     - 0.000
     - +0.069 (fast), +0.163 (slow)
     - 0
     - 0 router markers
     - 702,051 with the tree and repair (38,636 cells)
   * - r4
     - 67fb819
     - ``muang_mpc``
     - GDS
     - +1.443 (fast +3.126)
     - 0.000
     - +0.059 (fast), +0.167 (slow)
     - 5 tracks
     - 0 router markers
     - 545,162 with the tree and repair (31,693 cells)
   * - r5
     - 5fedddf
     - ``mpc_part``
     - GDS, views
     - +1.057 (fast +2.490)
     - 0.000
     - +0.089 (fast), +0.227 (slow)
     - 0
     - 0 router markers
     - 706,629 with the tree and repair (39,074 cells)
   * - r5
     - 5fedddf
     - ``muang_mpc``
     - GDS
     - +1.499 (fast +3.086)
     - 0.000
     - +0.057 (fast), +0.130 (slow)
     - 9 tracks
     - 0 router markers
     - 551,988 with the tree and repair (32,289 cells)
   * - r6
     - 135243f
     - ``mpc_part``
     - GDS, views
     - +1.247 (fast +2.570)
     - 0.000
     - +0.090 (fast), +0.177 (slow)
     - 0
     - 0 router markers
     - 715,884 with the tree, repair and spare cells (39,595 cells)
   * - r6
     - 135243f
     - ``muang_mpc``
     - GDS
     - +1.158 (fast +2.998)
     - 0.000
     - +0.042 (fast), +0.120 (slow)
     - 7 tracks
     - 0 router markers
     - 556,705 with the tree, repair and spare cells (32,550 cells)
   * - release3
     - 490d692
     - ``mpc_part``
     - GDS, views, sign-off with the release bars
     - +1.247 (fast +2.570)
     - 0.000
     - +0.090 (fast), +0.177 (slow)
     - 0
     - 0 router markers
     - as r6; the final DEF equal byte for byte (runs/release.rst)
   * - release3
     - 490d692
     - ``muang_mpc``
     - GDS, sign-off with the release bars, hand-off
     - +1.158 (fast +2.998)
     - 0.000
     - +0.042 (fast), +0.120 (slow)
     - 7 tracks
     - 0 router markers
     - as r6; the final DEF equal byte for byte (runs/release.rst)
   * - r7
     - 02f699c
     - ``mpc_part``
     - GDS, views; release 1.1
     - +0.737 (fast +2.477)
     - 0.000
     - +0.094 (fast), +0.159 (slow)
     - 0
     - 0 router markers
     - 562,471 with the tree, repair and spare cells (32,708 cells)
   * - r7
     - a6fa9e5
     - ``muang_mpc``
     - GDS; release 1.1
     - +0.965 (fast +3.029)
     - 0.000
     - +0.083 (fast), +0.276 (slow)
     - 7 tracks
     - 0 router markers
     - 349,303 with the tree, repair and spare cells (22,806 cells)
   * - r7, ECO
     - c61d70a
     - ``muang_mpc`` (release 1.2)
     - ECO on r7's routed top, GDS (runs/eco.rst)
     - +0.965 (fast +3.029)
     - 0.000
     - +0.083 (fast), +0.276 (slow)
     - not run (incremental route of 9 nets)
     - 0 router markers
     - 349,303, the same 22,806 cells in the same places
   * - release12
     - 29b5d91
     - ``mpc_part``, ``muang_mpc``, ``muang_mpc_eco``
     - GDS, views, ECO, sign-off with the release bars, hand-off of release 1.2
     - as r7 and its ECO
     - 0.000
     - as r7 and its ECO
     - 7 tracks (top)
     - 0 router markers
     - as r7; the three final DEFs equal byte for byte (runs/release.rst)
   * - release12b
     - 6f08137
     - ``mpc_part``, ``muang_mpc``, ``muang_mpc_eco``
     - GDS, views, ECO with the top's route stage, sign-off with the release bars, hand-off of release 1.2
     - as r7 and its ECO
     - 0.000
     - as r7 and its ECO
     - 7 tracks (top)
     - 0 router markers
     - as r7; the three final DEFs equal byte for byte (runs/release.rst)
   * - release13
     - 8f2ab24
     - ``mpc_part``, ``muang_mpc``, ``muang_mpc_eco``
     - GDS, views, ECO, sign-off with the release bars, timed simulations of
       both corners, hand-off of release 1.3
     - as r7 and its ECO
     - 0.000
     - as r7 and its ECO
     - 7 tracks (top)
     - 0 router markers
     - as r7; the three final DEFs equal byte for byte (runs/release.rst)
   * - budgets
     - 34e30f5
     - ``mpc_part``
     - detailed route and finish with the port budgets from the top's flat
       timing, sign-off's timing checks (runs/budgets.rst)
     - +0.403 (fast +1.149)
     - 0.000
     - +0.049 (fast), +0.035 (slow)
     - 0
     - 0 router markers
     - 562,867 with the tree, repair and spare cells (32,972 cells)
   * - r8
     - ec91e4b
     - ``mpc_part``
     - GDS, views; release 2.0 from RTL (runs/r8.rst)
     - +0.091 (fast +0.725)
     - 0.000
     - +0.075 (fast), +0.168 (slow)
     - 0
     - 0 router markers
     - 560,027 with the tree, repair and spare cells (32,915 cells)
   * - r8
     - ec91e4b
     - ``muang_mpc``
     - GDS; release 2.0 from RTL, no ECO (runs/r8.rst)
     - +0.709 (fast +2.581)
     - 0.000
     - +0.068 (fast), +0.231 (slow)
     - 10 tracks
     - 0 router markers
     - 356,584 with the tree, repair and spare cells (23,592 cells)
   * - release20
     - dfea0d0
     - ``mpc_part``, ``muang_mpc``
     - GDS, views, sign-off with the release bars, budget check, changed-unit
       mutants, timed simulations of both corners, hand-off of release 2.0
       (runs/release.rst)
     - as r8
     - 0.000
     - as r8
     - 10 tracks (top)
     - 0 router markers
     - as r8; both final DEFs equal byte for byte
   * - release20b
     - 2d942c1
     - ``mpc_part``, ``muang_mpc``
     - GDS, views, sign-off of both levels with the release bars and the
       top's record (runs/release.rst)
     - as r8
     - 0.000
     - as r8
     - 10 tracks (top)
     - 0 router markers
     - as r8; both final DEFs equal byte for byte
   * - pre21
     - 6647e22
     - ``mpc_part``, ``muang_mpc``
     - sign-off's lock, design, bench, coverage and mutant checks of both
       levels with release 2.1's bench, no layout (runs/mutants_21.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release21
     - cfe20ec
     - ``mpc_part``, ``muang_mpc``
     - GDS, views, sign-off with the release bars, budget check, changed-unit
       mutants, timed simulations of both corners, hand-off of release 2.1
       (runs/release.rst)
     - as r8
     - 0.000
     - as r8
     - 10 tracks (top)
     - 0 router markers
     - as r8; both final DEFs and netlists equal byte for byte
   * - rel22a
     - a51aa39
     - ``mpc_part``, ``muang_mpc``
     - partition GDS and views on an outline derived from its cells
       (1,590.0 x 1,047.06 um); top stopped at global routing (runs/r9.rst)
     - not timed at sign-off
     - 0.000
     - not timed at sign-off
     - 23 tracks (top, limit 12)
     - not run
     - partition 33,128 cells; top not finished
   * - r9
     - 370180d
     - ``mpc_part``
     - GDS, views, sign-off writing the record; release 2.2 on release
       1.1's outline (runs/r9.rst)
     - +0.193 (fast +0.740); sign-off +0.201
     - 0.000
     - +0.043 (fast), +0.143 (slow); sign-off +0.025
     - 0
     - 0 router markers
     - 567,466 with the tree, repair and spare cells (33,128 cells)
   * - r9
     - e958fea
     - ``muang_mpc``
     - GDS, sign-off writing the record, with the scan inputs' budget in
       the flow's mode and the trunk's last delay cell rule (runs/r9.rst)
     - +0.696 (fast +2.654); sign-off +0.454
     - 0.000
     - +0.072 (fast), +0.250 (slow); sign-off +0.068
     - 5 tracks
     - 0 router markers
     - 350,747 with the tree, repair and spare cells (22,859 cells)
   * - release22
     - 18c4a14
     - ``mpc_part``, ``muang_mpc``
     - GDS, views, sign-off with the release bars, budget check, changed-unit
       mutants, own checks, timed simulations until a bad case stopped them
       (runs/release.rst)
     - as r9 (370180d and e958fea)
     - 0.000
     - as r9
     - 5 tracks (top)
     - 0 router markers
     - as r9; both final DEFs equal byte for byte
   * - r9
     - 06da565
     - ``muang_mpc``
     - the top's ECO stage on the routed database (runs/r9.rst)
     - sign-off +0.454
     - 0.000
     - sign-off +0.068; flat +0.062 (fast)
     - 5 tracks
     - 0 router markers
     - 350,874 with the ECO's resized and delay cells (22,866 cells)
   * - release22b
     - 686b645
     - ``mpc_part``, ``muang_mpc``
     - GDS, views, sign-off with the release bars, budget check, changed-unit
       mutants, register races, own checks, timed simulations of both
       corners, hand-off of release 2.2 (runs/release.rst)
     - as r9 with the ECO
     - 0.000
     - as r9 with the ECO
     - 5 tracks (top)
     - 0 router markers
     - as r9 with the ECO; both final DEFs equal byte for byte
   * - rel21x
     - 8e961ec
     - ``mpc_part``, ``muang_mpc``
     - release 2.1 rebuilt from a clean clone to the top's GDS, beside run
       rel22a, to compare the top's global route (runs/r9.rst)
     - as r8
     - 0.000
     - as r8
     - 10 tracks (top)
     - 0 router markers
     - as r8
