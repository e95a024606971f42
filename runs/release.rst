Release runs
============

Release 2.2, runs release22 and release22b
------------------------------------------

Release 2.2 takes the dump's ``GAIN`` word, its ``FOLD`` bit and the
``BLEND`` weights once, at the take (commit a51aa39), and both levels were
laid out again from RTL (run r9). It was judged twice from clean clones
with an empty home folder and the same commands and threads as release
2.1:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make handoff HANDOFF_RUN=release22b

Run release22, on commit 18c4a14, rebuilt run r9's layouts byte for byte
and signed off both levels, with every recorded figure found again, but
four steps failed (4,474 s):

.. code-block:: text

   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FAIL setup func slow est_valid: the top takes 5.358 ns at u_part2/est_valid against a budget of 5.0 ns, 1 of 4 pins over
   FAIL hold shift fast: worst slack -0.027 ns at u_ctrl/u_ring_node/data_q[60]$_DFFE_PP_/SCD
   budget_cut: the check passed a bad budget
   FAIL sdf paths: 51 of 52 paths agree
   sim_timed_scan_skew: no line 'FAIL scan port 8: length 878' names first at position 511
   signoff: failed: check-budgets check-budgets-case check-static sim-timed-signoff

The budget and flat timing misses at the top led to the ECO stage of
commit 06da565 (runs/r9.rst, section Budgets and shift holds at the top).
The two bad cases named figures of release 1.3's layouts, a write data
arrival above 5.5 ns and a chain of 879 registers, and commit 686b645 sets
them for release 2.2's (5.374 ns, 886 registers). The failed bad case of
the timed scan shift stopped the timed set: the slow scan shift, the
functional, ring, BIST, reset and TAP runs at both corners passed, and the
fast scan shift and the capture runs did not run.

The SDF path check fails on one of 52 paths, the lockup latch of
``u_part0``'s chain 0 to ``scan_out[0]`` in shift at the slow corner, by
4.1 ps at one cell:

.. code-block:: text

   IOPATH u_part0/port_buffer6520/A ^ u_part0/port_buffer6520/X ^  timer 0.432107 SDF 0.4362 +4.093 ps

The SDF is written once for every mode, with ``test_mode`` and ``scan_en``
free, so a pin's slew is the worst over every arc that reaches it. The
buffer's input comes from the scan output's gate, an and2 whose other
input is ``test_mode``, and in release 2.2's partition that input's slow
edge raises the gate's output slew from 0.0432 to 0.0503 ns, which the
timer, holding ``test_mode`` at 1 in shift, does not see. A session with
the same netlists and parasitics gives the buffer 0.4321 ns with shift's
case analysis and 0.4362 ns with the test controls free. The SDF is so
4.1 ps late on a path with more than 1.3 ns to spare. The check was not
changed, and the step stays failed (open items in the README).

Run release22b, on commit 686b645 with the top's ECO stage and the two bad
cases set for release 2.2, rebuilt r9's layouts and the ECO byte for byte
(6,076 s):

.. code-block:: text

   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check-budgets: every port within its budget, least margin 0.014 ns (bist_addr[3] setup at u_part2)
   mutants_part: 28 of 30 caught, control 20 of 20; mutants_top: 28 of 30, control 18 of 20
   sim-races: 0 of 725 (two lanes) and 0 of 561 (three lanes) offsets failed for each register
   PASS hold shift fast: worst slack +0.062 ns at u_ctrl/u_ring_node/data_q[60]$_DFFE_PP_/SCD
   FAIL sdf paths: 51 of 52 paths agree
   signoff: failed: sim-timed-signoff

The SDF path check failed as in release22. Its failure stopped the timed
set after the scan shift, BIST, reset, TAP, functional and ring runs of
both corners, all of which passed. The rest of the set then ran in the same
clone:

.. code-block:: text

   make -k -j3 sim-timed-capture sim-capture sim-timed-scan-cases sim-macro-monitor-case \
     sim-timed-func-cases sim-timed-top-cases sim-timed-cases check-sdf-paths-case
   PASS sim-timed-capture-slow: in 508 s      PASS sim-timed-capture-fast: in 503 s
   PASS capture: 4 patterns into 24 chains, 85052 bits equal to the zero-delay run, 0 unknown in both
   FAIL scan port 8: length 885, report 886, ... (first at position 513)
   sim_timed_scan_skew: failed as expected

Every target of it passed, each bad case failing on its fault, and ``make
handoff HANDOFF_RUN=release22b`` wrote every view of both levels and read
them back (165 passed, 0 failed, 245 s). A CI run (``make ci`` from a clean
clone of commit f6a0911 with an empty home folder) ran beside the timed
simulations, so their times are longer than release22's; it passed its 7
steps in 2,220 s. The sign-off figures equal run r9's where the ECO did not
touch them; the top's cell area grew from 350,747 to 350,874 um2 and its
wire length from 2,913,450 to 2,913,570 um, within the record's 2%.

Release 2.1, run release21
--------------------------

Release 2.1 was judged from a clean clone of commit cfe20ec with an empty
home folder, with the same commands and threads as release 2.0:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make handoff HANDOFF_RUN=release21

Both levels were built again from the RTL to final DEFs and netlists equal
byte for byte to run r8's. Every step passed but the draw on the changed
units, whose partition half missed its bar:

.. code-block:: text

   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check-budgets: every port within its budget in every mode and corner
   mutants_part: FAIL all: 83.333 % (at least 85), 25 of 30 caught; control 95%
   PASS sdf paths: 52 of 52 paths agree
   PASS sim-timed-scan-slow: in 327 s      PASS sim-timed-scan-fast: in 318 s
   PASS sim-timed-capture-slow: in 323 s   PASS sim-timed-capture-fast: in 340 s
   PASS sim-timed-func-slow: in 227 s      PASS sim-timed-func-fast: in 193 s
   PASS sim-timed-ring-slow: in 43 s       PASS sim-timed-ring-fast: in 40 s
   PASS sim-timed-bist-slow: in 58 s       PASS sim-timed-bist-fast: in 54 s
   PASS sim-timed-reset-slow: in 32 s      PASS sim-timed-reset-fast: in 20 s
   PASS sim-timed-tap-slow: in 51 s        PASS sim-timed-tap-fast: in 42 s
   signoff: 4574 s
   signoff: failed: mutants-changed

Every bad case of the budget check, the netlist and static checks, the SDF
path check and the timed runs failed on its own fault. The partition's
failed draw stopped ``make mutants-changed`` before the top's draw, so that
draw was run afterwards in the same clone with ``make mutants-changed-top
SIGNOFF_JOBS=4`` (676 s):

.. code-block:: text

   PASS  mutants      24 of 24 items passed, 676 s
   survivors 18, 24, 25 (all), 92 (control): 27 of 30 and 19 of 20

Commit dca91d7 makes ``make mutants-changed`` run the top's draw whatever
the partition's gives. The sign-off figures equal release 2.0's (release20b)
in every recorded figure, and the record check of both levels passed.
``make handoff`` then wrote every view of both levels from sign-off's
parasitics and the timed runs' SDF and read them back (165 passed, 0
failed, 149 s). ``make ci`` passed from clean clones of commits 9afbd5b
(1745 s) and 9b59243 (1603 s) with an empty home folder, 7 steps each.

Release 2.0, runs release20 and release20b
------------------------------------------

Release 2.0 was judged from a clean clone of commit dfea0d0 with an empty
home folder, on 8 threads for the flow, 12 for sign-off and three timed
simulations of four threads side by side, beside a CI run:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make handoff HANDOFF_RUN=release20

``make signoff`` built both levels from release 2.0's RTL with no ECO
stage, to final DEFs and netlists equal byte for byte to run r8's, ran the
sign-off command with its release bars on both, the budget check, the
mutants drawn on the changed units, the test-mode BIST runs, the own
netlist and static checks, and then the SDF and every timed simulation
with its bad cases:

.. code-block:: text

   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL muang_mpc (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
           fail wire_length_um: 2.9656e+06, recorded as 2.9005e+06 (within 5.8e+04)
   check-budgets: every port within its budget in every mode and corner
   mutants_part: FAIL all: 80 % (at least 85), 24 of 30 caught; control 90%
   mutants_top: PASS, 26 of 30 and 19 of 20
   PASS sdf paths: 52 of 52 paths agree
   PASS sim-timed-scan-slow: in 260 s      PASS sim-timed-scan-fast: in 262 s
   PASS sim-timed-capture-slow: in 269 s   PASS sim-timed-capture-fast: in 252 s
   PASS sim-timed-func-slow: in 154 s      PASS sim-timed-func-fast: in 148 s
   PASS sim-timed-ring-slow: in 33 s       PASS sim-timed-ring-fast: in 29 s
   PASS sim-timed-bist-slow: in 42 s       PASS sim-timed-bist-fast: in 38 s
   PASS sim-timed-reset-slow: in 22 s      PASS sim-timed-reset-fast: in 19 s
   PASS sim-timed-tap-slow: in 40 s        PASS sim-timed-tap-fast: in 35 s
   signoff: 3934 s
   signoff: failed: signoff-top mutants-changed

The 31 bad cases of the timed runs, the SDF path check and the harness
failed on their own faults, and the two BIST runs with a stuck memory cell
failed as they must. The top's record check compared the layouts with the
figures of r8's first top, which runs/signoff.csv still held, since the
top's sign-off with ``--record`` on the final layouts had been stopped.
Commit 2d942c1 writes release20's figures into the record and changes
nothing else that a build reads. From a clean clone of it with an empty home
folder, ``make signoff-part signoff-top SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` rebuilt both levels to the same DEFs and netlists and
gave (run release20b):

.. code-block:: text

   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top)
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   2053 s

A first try that copied release20's partition and its sign-off into a new
build folder and ran only the top's sign-off failed the top's levels, DRC
and goals checks: sign-off takes a partition's run only from the same build,
and that try is not counted.

``make handoff`` after release20 wrote every view of both levels from
sign-off's parasitics and the timed runs' SDF and read them back (165
results, 127 s); no port of the hand-off SDC is optimistic in any mode or
corner, and none more than 0.21 ps pessimistic. ``make ci`` passed from a
clean clone of commit dfea0d0 with an empty home folder, 7 steps in 1519 s.
Sign-off's lock check found no specification's limits beside the clone.

Release 1.3, run release13
--------------------------

Release 1.3 was judged from a clean clone of commit 8f2ab24 with an empty
home folder, on 8 threads for the flow, 12 for sign-off and three timed
simulations of four threads side by side:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make handoff HANDOFF_RUN=release13

``make signoff`` rebuilt the partition, release 1.1's top and the ECO, ran
the sign-off command with its release bars on all three, the ECO's
equivalence proof and every own check with its bad cases, and then wrote
the SDF from the parasitics that sign-off had just extracted and ran the
SDF path check and every timed simulation at the slow and fast corners
with their bad cases:

.. code-block:: text

   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS muang_mpc_eco: 31 passed; not applicable: lock, rebuilt, faults
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top), 18 of 18 (ECO)
   static: 11 passed, 0 failed
   cases: 7 passed, 0 failed
   eco: 13 passed, 0 failed
   PASS sdf paths: 52 of 52 paths agree
   PASS sim-timed-scan-slow: in 350 s
   PASS sim-timed-scan-fast: in 347 s
   PASS sim-timed-capture-slow: in 345 s
   PASS sim-timed-capture-fast: in 303 s
   PASS sim-timed-func-slow: in 177 s
   PASS sim-timed-func-fast: in 161 s
   PASS sim-timed-ring-slow: in 26 s
   PASS sim-timed-ring-fast: in 21 s
   PASS sim-timed-bist-slow: in 39 s
   PASS sim-timed-bist-fast: in 37 s
   PASS sim-timed-reset-slow: in 20 s
   PASS sim-timed-reset-fast: in 14 s
   PASS sim-timed-tap-slow: in 42 s
   PASS sim-timed-tap-fast: in 37 s
   signoff: 4056 s
   signoff: every step passed
   read-back: 153 passed, 0 failed

The two BIST runs with a stuck memory cell failed as they must, and each of
the 13 bad cases of the timed runs and the SDF path check failed on its
own fault. The final DEFs of both levels and of the ECO, the three routed
netlists and the ECO's SPEF equal those of run r7 byte for byte.
Sign-off's lock check found no specification's limits beside the clone
and had nothing to judge; ``signoff lock`` in the working tree found both
locked files unchanged. ``make ci`` passed from a clean clone of the same
commit beside the release run (8 steps, 1400 s), and again from commit
adad728 (8 steps, 1282 s). The later commits change only documents, the
tools' log excerpts and the list of open items.

Release 1.2, run release12b
---------------------------

The ECO's detailed route then moved from ``flow/eco.tcl`` into the top's own
route stage (commit 32bd652), which rebuilt the ECO's final DEF, netlist and
SPEF equal byte for byte. Release 1.2 was judged again, from a clean clone of
commit 6f08137 with an empty home folder, with the same commands
(``HANDOFF_RUN=release12b``):

.. code-block:: text

   SIGNOFF PASS mpc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS muang_mpc_eco: 32 passed; not applicable: rebuilt, faults
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top), 18 of 18 (ECO)
   static: 11 passed, 0 failed
   cases: 7 passed, 0 failed
   eco: 13 passed, 0 failed
   signoff: 2975 s
   signoff: every step passed
   read-back: 123 passed, 0 failed

The three final DEFs and the ECO's netlist and SPEF equal those of run r7
and of run release12, and ``make ci`` passed from a clean clone of the same
commit beside it (8 steps, 1245 s). Release 1.2 is commit 6f08137; the later
commits change only documents.

Release 1.2, run release12
--------------------------

Release 1.2 was judged from a clean clone of commit 29b5d91, with an empty
home folder, on 8 threads for the flow and 12 for sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make handoff HANDOFF_RUN=release12

``make signoff`` rebuilt both levels of release 1.1 from RTL to GDS, then the
ECO from release 1.1's routed top, ran the whole sign-off command with its
release bars on the partition, on release 1.1's top and on the ECO's top,
proved the ECO's routed netlist equal to the patched RTL, and ran the
project's own checks with their bad cases on release 1.1's layouts and on
the ECO's. Every step passed in 47 minutes 27 seconds, beside a CI run on
the same machine:

.. code-block:: text

   SIGNOFF PASS mpc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS muang_mpc_eco: 32 passed; not applicable: rebuilt, faults
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top), 18 of 18 (ECO)
   static: 11 passed, 0 failed
   cases: 7 passed, 0 failed
   eco: 13 passed, 0 failed
   signoff: 2847 s
   signoff: every step passed

The final DEFs of the partition, of release 1.1's top and of the ECO, and
the synthesized netlists of all three, are equal byte for byte to those of
run r7 that so_part10, so_top7 and so_eco1 signed off. The ECO's frozen
check found no change of ports, placement, base layers, pins, pin order,
outline, clock tree or the top metals, and its goals held (no cell added,
removed, moved or resized; 9 nets routed again). The pending list held only
the project's own rows.

``make handoff HANDOFF_RUN=release12`` then wrote every view of the partition
and of the ECO's top and read them back (123 results, 68 s), and ``make
handoff-check-cases`` failed on each of its three bad cases as it must.
Release 1.2 was first named at commit 29b5d91, and is now commit 6f08137
(run release12b, above).

Release 1.1, run release11
--------------------------

Release 1.1 was judged from a clean clone of commit b05680f, with an empty
home folder, on 8 threads for the flow and 12 for sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make handoff HANDOFF_RUN=release11

``make signoff`` rebuilt both levels from RTL to GDS, ran the whole sign-off
command on each with its release bars, then the project's own netlist
simulations and static checks with their bad cases. Every step passed in
26 minutes 12 seconds:

.. code-block:: text

   SIGNOFF PASS mpc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS muang_mpc: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top)
   signoff: 1572 s
   signoff: every step passed

Both final DEFs are equal byte for byte to those of run r7 that so_part9 and
so_top6 signed off, and the record check found every recorded figure again.
The pending list held only the project's own rows, which the release bars
let stand.

``make handoff`` from that commit failed its read-back on 17 sessions: the
timer now names the partitions' scan inputs, which the top ties at 0 outside
test mode, among the tied pins, and the list of expected warnings did not
allow them. Commit 8e9bbef widens that pattern and changes nothing else
that the flow or sign-off reads; from a checkout of it in the same clone,
``make handoff HANDOFF_RUN=release11`` wrote every view of both levels and
read them back (123 results, 62 s). Release 1.1 is commit 8e9bbef.

Release 1.0, run release3
-------------------------

Release 1.0 was built and judged from a clean clone of commit 490d692, with
an empty home folder, on 8 threads for the flow and 12 for sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 NUM_THREADS=8
   make handoff HANDOFF_RUN=release3 NUM_THREADS=8

``make signoff`` rebuilt both levels from RTL to GDS, ran the whole
sign-off command on each with its release bars (``--release``: an extra
bench does not count, and nothing may be open), then the project's own
netlist simulations and static checks with their bad cases. Every step
passed in 30 minutes 29 seconds. ``make handoff`` then wrote the hand-off
views of both levels and read every one back in 61 seconds.

The layouts are those of run r6: both final DEFs are equal byte for byte to
the ones that runs so_part6 and so_top4 signed off, and sign-off's record
check found every recorded figure again (17 of 17 at the partition, 18 of
18 at the top). The GDS files were not compared byte for byte. Sign-off's
lock check reads the specification's limits from outside the clone and had
nothing to judge there; it passed in so_part6 and so_top4.

.. code-block:: text

   signoff run signoff/mpc_part.toml -j 12 --release --out build/signoff/mpc_part
   PASS  mutants      2 of 2 items passed, 651 s
         note: survivor 16 (all): rtl/common/mpc_skid.sv:29: u_back.u_nco_buffer.spare_valid_q is never reset
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mpc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/muang_mpc.toml -j 12 --release --out build/signoff/muang_mpc
   PASS  mutants      2 of 2 items passed, 870 s
         note: survivor 12 (all): rtl/top/mpc_reg_access.sv:156: 'wait_q && memory' stuck at 0 ...
   mutants all: 96.667 % (at least 85), 29 of 30 caught
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS muang_mpc: 30 passed; not applicable: lock, frozen, rebuilt, faults

   PASS sim-scan-part, sim-reset-part, sim-scan-top, sim-reset-top, sim-bist-top
   sim_scan_crossed, sim_reset_cut, sim_bist_stuck_bit, sim_bist_alias: failed as expected
   static: 11 passed, 0 failed
   signoff: 1829 s
   signoff: every step passed

   PASS compare muang_mpc slow: 1182 port paths, worst dump2_valid max -0.0027 ns against 0.0166 ns allowed
   read-back: 107 passed, 0 failed
   manifest: 44 files in build/handoff/manifest.txt
   run release3, commit 490d692b984bb6f8669fd26a7df52d4658feb679

At a release the partition's draw leaves out its two-lane bench, so mutant
16 survives there (29 of 30, against 30 of 30 in so_part6); the reasons for
16 and for the top's 12 are in runs/signoff_mpc_part.rst and
runs/signoff_muang_mpc.rst.

The hand-off folder holds 44 files: for each level its GDS, LEF, Liberty at
the slow, typical and fast corners, netlists with and without supply pins,
SPEF at each corner and SDC for each mode and corner, with the manifest. The
top's Liberty arcs agree with the routed top's own timing of the same 1,182
port paths within 2.7 ps at every corner.

Read-back of commit b36e590
---------------------------

After the release run, the read-back gained a comparison of every port's
slack under the hand-off SDC with the project's constraints (commit
dd6b801). The commits after 490d692 change only the hand-off read-back,
its bad case and the documents, none of the flow or the sign-off
configuration, so the release clone was brought to commit b36e590 and
``make handoff handoff-check-cases HANDOFF_RUN=release3`` run again on the
same build:

.. code-block:: text

   PASS port slack muang_mpc func slow: 572 ports, 26 untimed under both; hand-off optimism at most
        0.0000 ns at dump0_data[0] (limit 0.010 ns), pessimism at most 0.2384 ns at ring_out_data[15]
        (limit 0.2504 ns)
   handoff_liberty_arc, handoff_sdc_port, handoff_sdc_loose: failed as expected
   read-back: 123 passed, 0 failed
   run release3, commit b36e5908937a9198a6e6743c14a08d7e16671769
