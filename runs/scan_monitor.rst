Macro monitor and full capture
==============================

The tests of the macros' port rules in scan test were run on release 1.3's
netlists of run release13, where they must fail, and on netlists built from
release 2.0's RTL, where they must pass. Release 1.3's are the shipped top
(release 1.2's ECO of the routed top) and the top routed from release 1.3's
RTL, each with the partition's routed netlist, and the scan-inserted
netlists of both levels written from their scan stage. The macro monitor was
bound to all 16 macros (Netlist simulations, section Macro monitor), the
capture compared every register, and the scan benches ran the tester's
reset with ``rst_core_n`` 5 cycles low and 4 high (``SCAN_RESET_LOW``,
``SCAN_RESET_HIGH``). Every run used three threads (``SIM_THREADS=3``), one
at a time, on commit e6745fd unless noted.

Release 1.3
-----------

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - result
     - time
   * - ``sim-timed-capture-reference``
     - shipped top, final
     - PASS, 84,268 bits written, 1,256 unknown
     - 4 s
   * - ``sim-capture-final``
     - shipped top, final
     - FAIL, monitor; capture equal to the reference
     - 3 s
   * - ``sim-capture-scan``
     - both levels, scan stage
     - FAIL, monitor; capture equal to the shipped top's reference but for
       5 bits known only here
     - 2 s
   * - ``sim-timed-capture-slow``
     - shipped top, final
     - FAIL, monitor and capture: 41 of 96 unloads
     - 290 s
   * - ``sim-timed-capture-fast``
     - shipped top, final
     - FAIL, monitor and capture: 21 of 96 unloads
     - 292 s
   * - the same five runs
     - top from release 1.3's RTL
     - the same failures with the same counts; the scan-stage capture
       equal to this top's reference in every bit
     - 3, 3, 2, 313, 283 s
   * - ``sim-timed-scan-slow``, ``-fast``
     - shipped top, final
     - FAIL, monitor; all 24 chains pass their shift check with the new
       reset (commit 8cbec64)
     - 339, 317 s
   * - ``sim-timed-scan-case``
     - shipped top, fast SDF with the late clock
     - failed as expected: scan port 8 one register short, 924 of 1,839
       bits wrong in each phase, first wrong register at position 511, as
       in release 1.3's record (commit 8cbec64)
     - 333 s
   * - ``sim-scan-top``, ``sim-scan-part``, ``sim-scan-case``
     - top from release 1.3's RTL, final
     - PASS, PASS, failed as expected
     - 3, 1, 1 s
   * - ``sim-net-bist-test-mode``
     - both tops, final
     - FAIL, monitor; the testbench passes
     - 2 s each
   * - ``sim-bist-test-mode``
     - RTL of commit 8cbec64
     - FAIL, 32 switch assertions of the memory wrappers, 16 in each case
       (run before the monitor was bound to the RTL; bound, it fails with
       the same counts as the netlists)
     - 2 s
   * - ``sim-macro-monitor-case``
     - shipped top, final, with macro 13's ``A_MEN`` on ``test_mode``
     - failed as expected, naming macro 13 among all 16
     - 2 s

The times of the timed capture runs include writing the corner's SDF and
the synchronizer query, about 40 s. Their annotation was as in run
release13 (149,381 cells, 578,123 delays, 389,838 of 389,841 wires,
378,640 timing checks), and no timing check fired. The simulator ended with
status 1 on the monitor's errors, so the harness did not run its own
annotation and timing-check filters.

Every capture run, with and without delays, on every netlist, gave the same
picture: all 16 macros were clocked at each of the 4,416 edges of the run,
every edge with ``test_mode`` high, and all 16 broke both rules.

.. code-block:: text

   FAIL macro monitor: 16 macros, 16 of them clocked, 70656 clock edges checked (70656 with test_mode high), 15150 changes of A_BIST_EN; 27526 edges with an access next to a change of A_BIST_EN at 16 macros, 32924 operations with test_mode high at 16 macros; the first at top_capture_tb.dut.u_model_lookup/u_model0/u_macro at 20.000 ns, test_mode 1
   macro monitor: top_capture_tb.dut.u_part0.u_front/u_shape_reader/u_shape_mem/u_macro at 25340.000 ns, the edge of a change of A_BIST_EN: A_MEN 1, A_BIST_MEN 0, A_BIST_EN 1

.. list-table::
   :header-rows: 1

   * - run
     - changes of ``A_BIST_EN``
     - edges next to a change with an access
     - operations with ``test_mode`` high
   * - capture without delays, both tops and the scan stage
     - 15,150
     - 27,526
     - 32,924
   * - capture, slow corner
     - 15,094
     - 27,518
     - 33,085
   * - capture, fast corner
     - 15,112
     - 27,577
     - 33,061
   * - shift, slow and fast corner (commit 8cbec64)
     - 18,401
     - 36,430
     - 23,745

A scan load drives ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` from scanned
registers, so about half the edges of a capture run see an enable high, and
a macro's port select changes at about one edge in five. The first offences
are at the first edge, where every enable is still unknown. The counts with
delays differ a little, because the captured state that each unload shifts
through the enables holds read data that differ between the runs.

With no register left out, the timed captures failed on the patterns that
load a state which reads the memories, and the all-ones pattern matched:

.. code-block:: text

   FAIL capture pattern 3 port 20: 22 of 878 bits differ from the zero-delay run and 0 are unknown where it has a value (position 403 u_part3/u_front/u_shape_reader/rdata_q[1]$_DFF_PN0_ read 1, reference 0; ...)
   note capture: every register compared, none left out
   FAIL capture: 41 of 96 chain unloads differ from the zero-delay run

.. list-table::
   :header-rows: 1

   * - corner
     - unloads that differ (patterns 0, 2, 3)
     - bits that differ
     - bits unknown where the reference has a value
     - registers
   * - slow
     - 41 (17, 9, 15)
     - 855
     - 575
     - 1,205
   * - fast
     - 21 (9, 6, 6)
     - 267
     - 279
     - 441

Every one of these registers is among the 4,624 that the memories' read
data reach within the two capture edges, which release 1.3's comparison
left out (``make capture-memory-cone``), and no other register differed.
Unlike in the first runs of the timed scan record, the all-zeros pattern
differs too. These runs begin with the tester's reset with ``scan_en`` low
instead of a reset shifted with ``scan_en`` high, and the cause was not
traced further.

The bench case ``bist_test_mode`` now has two runs, each cut by the
tester's reset in test mode: one started in test mode, and one started in
functional mode with ``test_mode`` rising 300 cycles into it and 40 cycles
before the reset. The monitor's notes at each change of ``test_mode`` give
the offences by run, the same on both tops:

.. list-table::
   :header-rows: 1

   * - run of the case
     - edges next to a change of ``A_BIST_EN`` with an access
     - operations with ``test_mode`` high
   * - started in test mode
     - 16, one per macro at the reset
     - 7,144
   * - ``test_mode`` rising during the run
     - 16, one per macro at the reset
     - 696

.. code-block:: text

   note macro monitor: test_mode 0 at 94232.062 ns; so far 173392 edges, 32 with an access next to a change of A_BIST_EN, 7840 operations with test_mode high
   FAIL macro monitor: 16 macros, 16 of them clocked, 307232 clock edges checked (25728 with test_mode high), 128 changes of A_BIST_EN; 32 edges with an access next to a change of A_BIST_EN at 16 macros, 7840 operations with test_mode high at 16 macros; the first at muang_mpc_tb.dut.u_model_lookup/u_model0/u_macro at 2804.137 ns, test_mode 1

The RTL fails the same way through the memory wrappers' assertion that the
edge of a change and the edge before it see no enable. The testbench's own
checks pass on every netlist and on the RTL: the status after each cut and
the signatures of the clean runs that follow are right.

Release 2.0
-----------

Both levels were built from release 2.0's RTL (main at commit d1692d1,
merged as 7f92574) with ``make back-top`` in a build folder of their own,
in 124 s on three threads. These layouts are not signed off, and sign-off's
parasitics were not made for them, so their SDF was written from the flow's
own extraction (``final.spef`` of each level, whose one rule set serves both
corners) and the timed figures show only that the tests pass with delays.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``sim-timed-capture-reference``
     - PASS, 84,268 bits written, none unknown
     - 3 s
   * - ``sim-capture-final``, ``sim-capture-scan``
     - PASS, 84,268 bits equal, none unknown, none left out; monitor PASS
     - 2, 3 s
   * - ``sim-timed-capture-slow``, ``-fast``
     - PASS, 84,268 bits equal, none unknown, none left out; monitor,
       annotation and timing checks PASS
     - 277, 268 s
   * - ``sim-timed-scan-slow``, ``-fast``
     - PASS, 24 chains; monitor, annotation and timing checks PASS
     - 308, 277 s
   * - ``sim-net-bist-test-mode``
     - PASS, the testbench and the monitor (commit 7f92574)
     - 3 s
   * - ``sim-bist-test-mode``
     - PASS on the RTL with the monitor bound, no assertion fired (commit
       7f92574)
     - 1 s
   * - ``sim-scan-top``, ``sim-scan-part``, ``sim-scan-case``
     - PASS, PASS, failed as expected
     - 3, 1, 2 s
   * - ``sim-macro-monitor-case``
     - failed as expected, naming macro 13 alone
     - 2 s

.. code-block:: text

   PASS capture: 4 patterns into 24 chains, 84268 bits equal to the zero-delay run, 0 unknown in both, 0 known here only, 0 left out
   PASS macro monitor: 16 macros, 16 of them clocked, 70656 clock edges checked (70656 with test_mode high), 14564 changes of A_BIST_EN, no access next to a change of A_BIST_EN and no operation with test_mode high
   PASS macro monitor: 16 macros, 16 of them clocked, 307232 clock edges checked (25728 with test_mode high), 128 changes of A_BIST_EN, no access next to a change of A_BIST_EN and no operation with test_mode high
   FAIL macro monitor: 16 macros, 16 of them clocked, 28368 clock edges checked (28368 with test_mode high), 6954 changes of A_BIST_EN; 1082 edges with an access next to a change of A_BIST_EN at 1 macros, 1773 operations with test_mode high at 1 macros; the first at top_capture_tb.dut.u_model_lookup/u_model1/u_macro at 20.000 ns, test_mode 1

The first version of the benches ran the four edges before the tester's
reset with ``scan_en`` low. On release 2.0 the capture's clock arrival then
failed (``1200 of 1309 clk_core registers saw the clock edge``), because in
test mode only ``scan_en`` opens the clock gates of the registers that take
the memories' read data, so those edges now shift.

Not run or not checked
----------------------

* Release 2.0's timed runs used the flow's own extraction, not sign-off's,
  and its layouts were not signed off.
* The timed shift runs of release 1.3 were made on the shipped top only,
  before the edges ahead of the reset were made to shift. The typical
  corner was not simulated.
* ``sim-timed-capture-case`` was not run again, and ``bist_test_mode`` was
  not run with delays: the testbench drives the ports at fixed offsets from
  the clocks, not at the constraints' times.
* The reset lengths were run at 5 and 4 cycles only.
