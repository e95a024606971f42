Design review
=============

Each row is a fault in the plan shown with a failing case, the fix now in
the specification, and the test or run that covers it. R1 to R18 come from
the design review of the plan, which worked from the requirements and the
plan alone; N1 to N6 from a second review of the specification; C1 to C7
from a reading of the signed-off layouts of run r5 before hand-off; D1 to D5
from the review of the area budget of release 1.1 (Muang-MPC plan, section
Size), which worked from the requirements, the plan, the budget and the
changed RTL; E1 to E10 from the review of the engineering change of release
1.2 (Muang-MPC engineering change of release 1.2), which worked from the
requirements, the interface, the change record and its patches, and from
the repaired testbench; A1 to A4 are the changes of release 2.0 (Muang-MPC
release 2.0 change record), and V1 to V5 come from the review of its plan
(section Release 2.0 plan of the review). The status
column gives the latest result and the run that gave it; "open" means that
the covering test or run has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by, status
   * - R1
     - Four partitions request a model lookup in the same cycle; with one
       shared interpolator the round trip reaches 11 cycles, over the limit
       of 10.
     - serious
     - Fixed four-cycle slot frame (``mdl_slot``); a partition loads its
       request register only in its slot, so the round trip is 9 for every
       lookup.
     - Assertions in the partition and the lookup block; testbench run
       ``test=lookups`` with all four dumps arriving in one cycle. Passes on
       the RTL and on the routed netlists (sign-off bench and gatesim
       checks, runs so_part6 and so_top4, RTL of commit 27d6705).
   * - R2
     - Back-to-back dumps behind a registered ready: the top hands over
       beats after the partition's last free slot, so beats are lost and
       framing is lost for good.
     - serious
     - Every stage on a valid/ready path is a two-entry slice or is covered
       by credit; the ingress FIFO absorbs the ready round trip.
     - Testbench runs ``test=workload`` and ``test=backpressure`` (random
       gaps, ready toggling). Pass on the RTL and the routed netlists
       (runs so_part6 and so_top4).
   * - R3
     - At two lanes a bank is refilled before the post-processing of its
       dump has read the prompt tap and header.
     - serious
     - A per-dump context (header and prompt tap, captured in round 0)
       travels with post-processing; no bank is read after projection.
     - Testbench run ``test=b2b`` with distinct channels and prompt phases.
       Passes on the RTL and the routed netlists (runs so_part6 and
       so_top4).
   * - R4
     - At three lanes the last round gives shapes 64 and 65, whose addresses
       fall on the next type's shapes and can win the selector.
     - serious
     - A lane whose shape would be 64 or more is idle, with no read and no
       selector entry.
     - Partition simulation at ``LANES`` = 3 (tb/mpc_part_lanes3_tb.sv) with
       type-3 dumps whose best fit is shape 63 and 62 while shapes 64 and 65
       would fit exactly. Passes (``make sim-lanes3`` in CI, commit
       bdc2fe5).
   * - R5
     - A scan flop driving an SRAM data input through one delay cell misses
       the macro's hold by 0.15 ns at the slow corner.
     - serious
     - About 0.9 ns of added delay a pin, launching flops on the macro's
       clock branch; SRAM pins driven straight from flops.
     - Hold at both corners in every mode at sign-off; hold-buffer area
       against 10% of cell area. Hold met in every mode at both corners:
       partition +0.085 ns (so_part6), top +0.034 ns (so_top4), flat across
       the hierarchy +0.030 ns (``make check-timing``, run r6). Hold cells
       1.36% of cell area in the partition and 0.90% in the top
       (``make check-hold-area``, run r6). Closed.
   * - R6
     - Two models stacked in one column of the 420 um band leave no room for
       the boundary registers and the westbound wires.
     - serious
     - Models 0 and 2 side by side on either side of the centre pin group,
       each facing its own partition across its strip; models 1 and 3
       likewise.
     - Top floorplan and placement, global routing without overflow in the
       band, layout picture. Run r6: 7 tracks of overflow, single tracks at
       the models' corners within the stage's limit of 10, and detailed
       routing with no marker; layout picture in the README. The band is
       502.7 um high, not 420, and each partition's pins leave windows for
       the models, with the read-back buses gathered by column (runs/r4.rst).
       Closed at a taller band.
   * - R7
     - A faded direct path or a reflection opposite the direct path makes
       the angle and the amplitude meaningless, and the products overflow.
     - moderate
     - Normalized CORDIC inputs with guard bits and quadrant pre-rotation;
       below a set C0 magnitude no correction is applied and the estimate is
       flagged.
     - Testbench run ``test=arith`` (full-scale and zero taps, Cbest = -C0,
       weak C0). Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - R8
     - A BIST started during traffic breaks the macros' rule of no access in
       the cycle before and after ``A_BIST_EN`` changes.
     - moderate
     - The sequencer drains the datapath first; the collar keeps ``A_MEN``
       and ``A_BIST_MEN`` low around each change.
     - Assertion in each SRAM wrapper; testbench run ``test=bist`` starts a
       run during traffic. Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - R9
     - The ring has no back-pressure, and a pending access replays after a
       one-sided core reset.
     - moderate
     - A packet that meets a pending access or a core domain in reset is
       passed on not accepted; a pending start is dropped by the reset.
     - Testbench runs ``test=ring`` and ``test=resets`` (reset in each cycle
       of a ring-to-core transfer). Pass on the RTL and the routed netlists (so_part6, so_top4).
   * - R10
     - The top leaves reset before the partitions and could accept beats
       that no partition can take.
     - moderate
     - Each ingress holds ready low until its partition is out of reset.
     - Testbench run ``test=resets`` (dumps offered during and right after
       each reset). Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - R11
     - With ``est_ready`` low each partition stops its NCO words after two
       estimates.
     - moderate
     - A full estimate buffer drops the new estimate and counts it.
     - Testbench run ``test=backpressure`` (``est_ready`` low for ten dumps).
       Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - R12
     - A register write between a channel's state read and write-back is
       lost; a ring access to a model can meet a lookup.
     - moderate
     - The update of a channel is atomic and the access waits; lookups have
       priority over register accesses to a model (Muang-MPC interface,
       section Races on one resource).
     - Testbench run ``test=ring``. Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - R13
     - Azimuth 31 + 1 reads the next row, elevation 15 + 1 wraps to row 0,
       and a stored phase wraps at half a turn.
     - moderate
     - Azimuth wraps within its row, elevation clamps, phase is interpolated
       across the wrap.
     - Testbench run ``test=lookups`` at the grid edges. Passes on the RTL
       and the routed netlists (so_part6, so_top4).
   * - R14
     - The partition's centre lies inside the shape memory, so a tree rooted
       there starts inside a macro.
     - moderate
     - The root buffer sits below the shape memory's strip and the branches
       pass around the macro column.
     - Clock insertion and skew script on the partition. ``make
       check-clocks`` on run r6: 1.778 ns and 0.211 ns at the slow corner
       from the partition's pin, in every mode (limits 2.7 ns, 0.6 ns).
       Closed.
   * - R15
     - Sign-off holds port registers to 300 ps of their mean, tighter than
       the skew budget between the west and east ends.
     - moderate
     - The top's tree balances its port registers to that.
     - Sign-off's clocks check. Passes at both levels (so_part6, so_top4):
       the top's port registers lie within 0.060 ns of their mean. Closed.
   * - R16
     - TopMetal2 straps laid over the partitions' TopMetal1 straps inherit
       their spacing, and both run against their routing direction.
     - moderate
     - The partitions' TopMetal1 keeps the TM2.bR spacing; straps that the
       grid tool cannot draw are drawn by script.
     - Own TopMetal2 spacing measurement on the block's GDS. ``make
       check-tm2`` on run r6: no pair closer than 5 um on either GDS, with
       TopMetal1 measured too. Closed.
   * - R17
     - A chain ends in a falling-edge lockup latch, so ``scan_out`` has half
       a cycle in func and capture.
     - moderate
     - Scan outputs are gated by ``test_mode``; in capture a written false
       path covers them, because the tester strobes them only in shift.
     - Sign-off timing in every mode. Passes at both levels (so_part6,
       so_top4). Closed.
   * - R18
     - Lesser points: top chain count, one signature read at a time,
       memories reloaded after BIST, models loaded through the ring, cell
       area up to 410,000 um2 a partition, ``LANES`` within its range.
     - minor
     - Folded into the plan and the specification.
     - First synthesis and placement (cell counts, outline from placed
       area). The outline follows the placed area at 54% (55.1% of the
       final layout, run r6) and is fixed with the RTL freeze; the cell
       counts are near twice the plan, which is corrected (C6).
   * - N1
     - Neighbouring shapes overlap, so the shape of the largest single
       correlation is not the reflection's: with taps a quarter chip apart,
       a triangular shape and a reflection of 0.5j half a chip late, the
       quarter-chip shape wins and the error is 3.5 degrees against a true
       14.0; with no reflection the amplitude is still 0.91.
     - serious
     - Two-path least-squares fit for each delay, selected by captured power
       (smallest residual) with exact integer comparison; the error is the
       prompt phase against the fitted direct path (Muang-MPC plan, section
       Two-path fit).
     - Testbench run ``test=arith`` (the hand case) and the model's own
       check. Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - N2
     - An asynchronous core reset near a clock edge cuts an SRAM write short
       and can write another channel's state, which is kept afterwards.
     - serious
     - The core reset's assertion is synchronized too; macro enables fall
       through flops without asynchronous clear one cycle before the rest
       of the core domain is cleared.
     - Reset synchronizer structure in the top and the partitions; testbench
       run ``test=resets`` checks that state kept across a core reset is
       intact. Passes on the RTL and the routed netlists (so_part6, so_top4); the ordering of the
       reset edges is in rtl/part/mpc_part_reset.sv and
       rtl/top/mpc_top_reset.sv, and no timing check covers the assertion
       edge, which static timing cannot see.
   * - N3
     - After a core reset in mid-dump the correlator still holds a tap beat,
       which the block takes as a header; the stream stays misframed.
     - serious
     - Bit 95 marks the header; after reset beats are discarded until a
       header, and a dump cut by a new header is discarded.
     - Testbench run ``test=resets`` (core reset with a tap beat held).
       Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - N4
     - With BPSK data the prompt phase flips by half a turn at each data
       bit, and the loop follows it.
     - serious
     - A setting per signal type (``FOLD``) folds the corrected phase into
       plus or minus a quarter turn for data-bearing signals.
     - Testbench run ``test=arith`` (prompt flip on a folded type). Passes
       on the RTL and the routed netlists (so_part6, so_top4).
   * - N5
     - A synchronizer on the release of ``trst_n`` makes the TAP miss its
       first TMS values, so Shift-IR is not reached.
     - moderate
     - ``trst_n`` clears the TAP state and instruction registers directly;
       ``tms`` is held high while it rises.
     - Testbench run ``test=bist`` goes to Shift-IR right after release.
       Passes on the RTL and the routed netlists (so_part6, so_top4).
   * - N6
     - An accepted ring access has no defined completion, so read data or a
       dropped access can be lost, and the master can hang.
     - moderate
     - The node keeps the last access's status and data in ``clk_ring``
       registers; a collect packet reads them in place, so nothing is
       inserted into the ring.
     - Testbench run ``test=ring`` (collect: pending, done, lost). Passes on
       the RTL and the routed netlists (so_part6, so_top4).
   * - C1
     - The locked limits gained the frozen outlines as die-area goals
       (partition 1,935,000 um2, top 10,090,000 um2), which no sign-off run
       had judged.
     - minor
     - Limits copied in; no layout change was needed (1,932,676 and
       10,076,093 um2).
     - Sign-off goals check at both levels, runs so_part6 and so_top4: pass.
   * - C2
     - Every BIST run used fault-free memories, so a stuck pass flag
       (partition mutant 28) or a swapped signature select (top mutant 29)
       could not be seen.
     - serious
     - The sign-off simulations take the memories from a fault-capable model
       of the testbench (tb/memory), which plants stuck-at-0 and stuck-at-1
       cells and aliased words by plusarg; the reference model computes the
       signature of a memory with the same fault. The design and its
       wrappers are unchanged.
     - Testbench run ``test=bist_fault`` (nine faults in three macro types,
       and a fault gone in the next run without a reset), and the bad case
       of the own BIST netlist check (``make sim-bist-alias-case``), which
       must fail. Runs so_part6 and so_top4: mutants 28 and 29 caught.
   * - C3
     - Top mutant 12 (the register access's memory-idle term) and partition
       mutant 16 (the NCO buffer's spare entry without reset) had no test in
       the top's bench.
     - minor
     - Mutant 12 is argued from the RTL (runs/signoff_muang_mpc.rst, section
       Mutant 12): it moves a run's start by up to nine cycles and changes
       no value at any output. Mutant 16 cannot be reached from the top's
       ports within the interface's reset rules; the two-lane partition bench
       catches it.
     - Mutant draws of runs so_part6 and so_top4; 16 survives in a release draw,
       which leaves the extra bench out.
   * - C4
     - Two tests rested on readings that the interface did not state: a tap
       beat that will be discarded is taken with both banks full, and a
       partition's core reset acts four edges late in test modes.
     - moderate
     - Both stated in the interface (Muang-MPC interface, sections Dump
       stream and Resets), with the tester's minimum core reset in test
       modes: five ``clk_core`` cycles with ``scan_en`` low, then four high
       before shifting.
     - Testbench runs ``test=framing`` and ``test=resets`` cite the sections;
       the own scan shift check applies the reset as stated. Pass in runs
       so_part6 and so_top4.
   * - C5
     - No spare cells, so a metal-only change has nothing to connect to.
     - moderate
     - Clusters of ten spare cells with their own ties at both levels, about
       0.5% of the cells (Muang-MPC plan, section Spare cells).
     - Run r6 (216 and 168 cells with ties); floorplan and hold-area checks
       count them; sign-off runs so_part6 and so_top4 pass with them.
   * - C6
     - The planned sizes were never corrected: synthesis gives about twice
       the requirements' 17,000 and 12,000 cells.
     - moderate
     - The plan carries the cells and area of each unit from a synthesis
       that keeps every module, the corrected sizes, and the die and band
       derived from them (Muang-MPC plan, section Size).
     - ``make unit-doc``, run r6.
   * - C7
     - The README's picture showed the partitions as empty abstracts.
     - minor
     - Pictures of the top with its partitions and of the partition alone
       are drawn from the GDS (``make layout-image``).
     - Run r6.
   * - D1
     - After the area recovery the top keeps about 2,650 scanned flops
       against about 4,600 in a partition, so four chains of the top's own
       cannot come within 5% of the partitions' chains (about 690 against
       920 to 960 flops).
     - serious
     - Six chains a partition; each of the 24 scan ports runs through a
       segment of about 110 of the top's flops, a lockup latch and one
       partition chain (Muang-MPC plan, section Scan). The partitions' scan
       inputs are held at 0 outside test mode.
     - Floorplan check (``make check-floorplan``: 24 chains of 877 to 879
       flops) and the own scan shift simulation through every chain (``make
       sim-scan-top``), run r7.
   * - D2
     - With the dump slices' midway stage gone, the partition's ready must
       reach the slice's pin-side register in one cycle; by the wire delays
       of run r6 that misses by 0.16 ns.
     - serious
     - The slice's registers are placed where the ready loop and the dump
       bus meet, between the pins and the partition, rather than at the pins.
     - Top's own timing with the partitions' views, run r7: slack 2.20 ns on
       the worst ready path (``u_part3``), 6.82 ns on the dump data; flat
       timing across the hierarchy passes (``make check-timing``), and
       sign-off run so_top6.
   * - D3
     - Ports that the top now takes into logic, and inputs that now come
       from one register for all four partitions, may exceed the 5.0 ns
       that the partition's constraints leave outside it.
     - moderate
     - The arrivals of run r7 are stated (Muang-MPC plan, section Partition
       ports): every input within 5.0 ns but ``cfg_wdata`` (5.4 ns), and in
       shift the scan inputs behind the top's lockup latches (21.8 ns),
       ``scan_en`` (23.2 ns) against 18 ns and ``rst_core_n`` (21.1 ns)
       against 5.0 ns. The partition's constraints are not split again; a split that
       gave ``cfg_wdata`` 6.0 ns moved the partition's placement into a
       global-route overflow and was withdrawn.
     - Flat timing across the hierarchy in every mode and corner (``make
       check-timing``), run r7. Open: the levels' budgets do not match for
       those ports.
   * - D4
     - Keeping the fit selector at five cycles a stage rests on the
       testbench's BIST-during-traffic run, which samples the status at the
       start of a TAP scan and counts beats at its end; other units move a
       dump's results too.
     - moderate
     - Each unit's change of a dump's output latency is stated (front end 1
       cycle earlier, back end 3 to 7 earlier, fit selector unchanged), so
       results leave no later than in release 1.0. The order of BIST and
       traffic is fixed by events at the ports, as the interface states. The
       testbench now checks the hold at ``dumpN_ready`` from the status
       capture that first reads busy, so a later end of the dumps passes.
     - Testbench run ``test=bist`` on the RTL of releases 1.1 and 1.2
       (sign-off bench check); a run ended up to 280 cycles later passes,
       and a hold that ignores the run fails.
   * - D5
     - Row C3 argued partition mutant 16 on the NCO buffer's spare entry,
       which release 1.1 replaces by one register.
     - minor
     - The mutant draws of release 1.1 are judged afresh; their survivors
       are listed in the README with their causes.
     - Mutant draws of the sign-off runs of release 1.1.
   * - E1
     - A BIST start whose Update-DR comes in the first ``clk_core`` cycles
       after ``rst_core_n`` rises, with ``clk_core`` slower than about five
       times ``tck`` (40 MHz, 20 MHz against a 20 MHz ``tck``), is lost in
       release 1.1: its start synchronizer leaves reset at 1 and arms five
       edges after the rise. At 115 MHz every start after the rise runs.
     - serious
     - Release 1.2: the synchronizer has no reset and the armed flag is
       cleared by ``core_mem_rst_n``, so a start whose Update-DR comes after
       the first edge that sees the reset released runs at any clock ratio;
       three reset pins tied high and a spare AND-OR gate.
     - BIST-start cases of run ``test=bist`` at 115 MHz (both releases);
       the ECO's bench patch at 40 and 20 MHz, which release 1.1 fails;
       ``make equiv-eco``; sign-off of the ECO.
   * - E2
     - A request up across a core reset, not yet acknowledged, or
       acknowledged before the reset with ``tck`` stopped.
     - none
     - Acknowledged without effect in both releases; no second run; the
       handshake ends when ``tck`` runs again.
     - BIST-start cases b and c of run ``test=bist``.
   * - E3
     - ``trst_n`` after a start's request is raised and before the core
       takes it clears the start word under the core's synchronized
       request: the start is dropped, or the word is sampled as it changes,
       which can leave busy and the dump hold up with the sequencer idle
       until a core reset.
     - moderate
     - Release 1.2: the start word has no reset; its seven reset pins are
       tied high. The interface states the behaviour (section Test access
       port).
     - BIST-start case d of run ``test=bist`` (at most one run, with its own
       word); ``make equiv-eco``. The sampling window itself cannot be
       simulated.
   * - E4
     - ``tck`` stopped at each point of the start handshake, with and
       without a core reset meanwhile.
     - none
     - At most one run, the TAP ends idle, a start cut by the reset shows
       neither busy nor done.
     - BIST-start cases c and e of run ``test=bist``.
   * - E5
     - In shift and capture ``core_mem_rst_n`` follows ``rst_core_n``
       directly, so a request raised up to 1.5 cycles before the rise runs;
       the interface's list of flops cleared on an edge lacked the armed
       flag, and the change record said that the synchronizer holds its
       shifted value in capture.
     - minor
     - The interface (section Resets) and the change record state the
       test-mode behaviour; no design change.
     - Scan shift through every chain and reset from unknown on the ECO's
       netlist (``make checks-eco``).
   * - E6
     - Back-to-back starts, a start while a run is busy, and a start written
       during a core reset while an earlier update is still being carried.
     - none
     - A start while busy is ignored; an update waiting in the TAP is
       carried after the reset and its start runs once, as the interface
       now states.
     - BIST-start cases f1 to f3 of run ``test=bist``.
   * - E7
     - The spare cells and wiring: the AND-OR gate with B1 on the low tie,
       the high tie driving ten more reset pins, the three sequencer flops'
       clock leaf and chain places.
     - none
     - The gate forms ``_13220_ & core_mem_rst_n``; the flops keep their
       leaf (``clknet_leaf_143``) and chain places (15 and 16).
     - ``make equiv-eco`` (and NOT-EQUIVALENT with A2 on the core reset);
       the ECO's frozen, equiv and rtl checks.
   * - E8
     - Power-up with unknown flops and the minimum resets.
     - none
     - The synchronizer follows the TAP's request, which ``trst_n`` clears,
       and the armed flag clears on the third edge after ``rst_core_n``
       falls; ``trst_n`` is a required reset.
     - Reset from unknown on the ECO's netlist (``make checks-eco``).
   * - E9
     - Release 1.1's stated start window was wrong: six cycles at 115 MHz,
       where no start after the rise is lost, and optimistic at other
       ratios, where the spurious acknowledge after a core reset also loses
       starts up to about 40 ns past the bound when ``tck`` is faster than
       ``clk_core``.
     - moderate
     - The interface, the TAP procedures and the change record give
       release 1.1's bound and the spurious acknowledge.
     - BIST-start case a of run ``test=bist`` on release 1.1; the ECO's
       bench patch.
   * - E10
     - A core reset with ``test_mode`` high during a BIST run: the top's
       synchronizers are bypassed, so the address and data flops clear at
       once under an enabled macro, and the port selects fall with the
       enables, against the macros' rule of no operation in the cycle
       before and after ``A_BIST_EN`` changes. The memory wrappers'
       assertions fire on all 16 macros. Releases 1.0 to 1.2 alike.
     - moderate
     - Release 2.0 (row A3): no macro operates while ``test_mode`` is
       high, so the order of the clears no longer matters. Releases 1.0 to
       1.3 were not changed: the spare cells could not make the fix.
     - ``make sim-bist-test-mode`` (run ``test=bist_test_mode``) fails on
       releases 1.0 to 1.3 and passes on release 2.0 (row A3, run release20).
   * - A1
     - Release 1.2's BIST start after a core reset exists only as a patch
       and a layout change on release 1.1's routed top; ``rtl/`` still
       loses a start that comes up to 2.5 ``clk_core`` cycles after the
       reset's release at 40 MHz.
     - serious
     - The change moves into ``rtl/`` (``mpc_bist_seq``, ``mpc_tap``), and
       release 2.0 is built from it with no ECO stage.
     - Run ``test=bist`` with the BIST-start cases of release 1.2's bench,
       now in the bench: fails on ``rtl/`` of release 1.3 (39 errors),
       passes on release 2.0's RTL; sign-off bench of release 2.0 (release20).
   * - A2
     - A scan load drives the macros' enables and ``A_BIST_EN`` from the
       chains, so shifting reads and writes the 16 macros at random
       addresses against their port-switch rule, and the read data after a
       load are undefined; release 1.3's timed capture leaves out the
       4,624 registers that read data reach.
     - serious
     - No macro operates while ``test_mode`` is high: every enable of both
       ports is gated at the macros' pins, and the 1,792 read-data
       registers hold their value in capture through their clock gates.
     - The macro monitor in the scan and capture runs (``make sim-capture``,
       ``make sim-timed-capture``, ``make sim-timed-scan``) fails on
       release 1.3 (runs/scan_monitor.rst) and passes on release 2.0 (release20); the
       capture compares every register.
   * - A3
     - Row E10: a core reset with ``test_mode`` high during a BIST run
       breaks the macros' port-switch rule on all 16 macros.
     - moderate
     - No RTL of its own: with A2 no macro operates in test mode. No flop
       orders the reset, and the interface's test-mode reset rules are
       derived again (Muang-MPC interface, section Resets).
     - ``make sim-bist-test-mode`` on the RTL and ``make
       sim-net-bist-test-mode`` on the final netlists with the macro
       monitor, each with a run started in test mode and one in which
       ``test_mode`` rises: fail on release 1.3, pass on release 2.0 (release20).
   * - A4
     - The partition's port budgets are kinder than the top's arrivals
       (``cfg_wdata``, ``dump_ready``, the scan inputs, ``scan_en`` and
       ``rst_core_n`` in shift), so the partition's own sign-off does not
       hold in its real context.
     - moderate
     - Every budget is derived from the top's flat timing with at least
       0.3 ns of margin (Muang-MPC plan, section Budgets), and the top's
       flow holds its side of the register access within the budget. No
       RTL change at the top was needed, and both levels route with no
       overflow beyond the flow's limits.
     - ``make check-budgets`` fails with release 1.3's budgets and passes
       on release 2.0's layouts in every mode and corner (release20); its two bad
       cases fail.
   * - V1
     - With the enables and ``A_BIST_EN`` held only while ``scan_en`` is
       high, an all-ones capture pattern raises ``A_BIST_EN`` as
       ``scan_en`` falls with both ports enabled.
     - serious
     - No macro operates while ``test_mode`` is high, shift and capture
       alike (row A2).
     - The macro monitor in the capture runs with the all-ones pattern
       (``make sim-capture``, ``make sim-timed-capture``).
   * - V2
     - With writes held only in shift, an all-ones capture writes all
       ones at the last address, and a later pattern reads a word that
       test generation took as the BIST background.
     - serious
     - No write on either port for the whole scan test (row A2).
     - The macro monitor, which fails on any operation while
       ``test_mode`` is high.
   * - V3
     - A test-mode multiplexer in front of the shape memory's read-data
       register lengthens the path that leaves about 1.4 ns for wire and
       setup.
     - serious
     - Nothing on the read-data path; the read-data registers hold in
       capture through their clock-gate enables (row A2).
     - Sign-off setup at the slow corner in functional mode; the capture
       comparison with no register left out.
   * - V4
     - The chains are inserted by the layout flow, so a scan test of the
       RTL moves no register and cannot fail on release 1.3, and the final
       netlist has no memory wrappers and none of their assertions.
     - moderate
     - The scan and capture tests run on the scan-inserted netlist without
       delays and on the final netlist with a monitor bound to every macro
       instance's pins; the wrappers assert that no enable is active while
       ``test_mode`` is high.
     - ``make sim-capture-scan``, ``make sim-capture-final`` and the timed
       scan and capture runs, all failing on release 1.3's netlists with
       the monitor (runs/scan_monitor.rst); ``make sim-macro-monitor-case``.
   * - V5
     - Flops that order the core reset in test mode would, if scanned,
       fire the top's resets when shifted, and the test-mode reset lengths
       would no longer hold.
     - moderate
     - No flop is added (row A3); the partitions' four retiming flops stay
       out of the chains, and the reset lengths are derived again (five
       cycles low with ``scan_en`` low, four high before the next shift,
       ``test_mode`` steady a cycle before).
     - ``make sim-bist-test-mode`` and ``make sim-net-bist-test-mode``;
       the scan benches run at the minimum lengths (``SCAN_RESET_LOW`` 5,
       ``SCAN_RESET_HIGH`` 4).
