Run budgets: the partition's port budgets from the top's flat timing
====================================================================

Run budgets measured the top's side of every partition port on release
1.3's routed layouts (run release13): the partition, release 1.1's top and
the ECO's top, each top with the partition's netlist and sign-off's
parasitics under all four instances, in func, bist, shift and capture at the
slow and fast corners. ``make check-budgets`` (commit b227f2e) reads each port's
budget from the partition's constraints in each mode and compares it with
the top's arrival at the partition pin, or with what the top needs after an
output pin, both counted from the mean clock arrival at that partition's
registers. The eight sessions took 57 to 65 s on 3 threads, and ``make
check-budgets-case`` 15 s. The two tops differ by at most 0.07 ns at any pin
(at ``rst_core_n``), and every budget covers both.

Before
------

With release 1.3's constraints the check failed in all eight sessions on
both tops:

.. code-block:: text

   FAIL setup func slow cfg_wdata: the top takes 6.165 ns at u_part3/cfg_wdata[21] against a budget of 5.0 ns, 8 of 256 pins over
   FAIL setup func slow dump_ready: the top takes 5.558 ns at u_part3/dump_ready against a budget of 5.0 ns, 2 of 4 pins over
   FAIL setup shift slow rst_core_n: the top takes 21.467 ns at u_part3/rst_core_n against a budget of 5.0 ns, 4 of 4 pins over
   FAIL setup shift slow scan_en: the top takes 23.629 ns at u_part3/scan_en against a budget of 18.0 ns, 4 of 4 pins over
   FAIL setup shift slow scan_in: the top takes 22.118 ns at u_part1/scan_in[3] against a budget of 18.0 ns, 24 of 24 pins over
   FAIL setup shift slow bist_pass: the top takes 35.822 ns at u_part2/bist_pass[0] against a budget of 5.0 ns, 12 of 12 pins over
   FAIL setup capture slow scan_in: the top takes 6.465 ns at u_part1/scan_in[3] against a budget of 3.0 ns, 24 of 24 pins over
   FAIL hold func fast dump_data: the top's hold figure is 0.116 ns at u_part2/dump_data[26], under the hold budget of 0.2 ns, 171 of 384 pins over
   FAIL budgets shift fast: 63 ports and sides within their budgets, 9 over, 2 untimed

Besides the four ports known from run r7, ``dump_ready`` leaves the top less
than it needs, the scan inputs arrive from the top's lockup latches late in
the at-speed capture too, and at the fast corner ``dump_valid``,
``dump_data``, ``nco_ready``, ``mdl_slot`` and ``cfg_wdata`` arrive earlier
than the 0.2 ns hold budget. Run r7 gave ``cfg_wdata`` 5.4 ns, ``scan_in``
21.8 ns, ``scan_en`` 23.2 ns and ``rst_core_n`` 21.1 ns on the same layouts;
how those figures were taken is not recorded. With the flow's own extraction
instead of sign-off's, ``cfg_wdata[21]`` reaches ``u_part3`` 0.17 ns
earlier, so the difference to 5.4 ns is not the parasitics alone. The write
data travels from ``u_ctrl/u_reg_access/wdata_q[21]`` through four
``sg13g2_inv_1`` with slews of 0.7 to 1.1 ns before it reaches the
partition.

After
-----

The budgets of the plan (Muang-MPC plan, section Budgets) are the top's
worst figure plus at least 0.3 ns, with sign-off's least budgets of 3.0 ns
and 18 ns, and hold budgets of the earliest arrival less 0.05 ns. With them
(commit 34e30f5) every session passes on both tops, for example:

.. code-block:: text

   PASS setup func slow cfg_wdata: the top takes 6.165 ns at u_part3/cfg_wdata[21], budget 6.5 ns, 0.335 ns to spare
   PASS setup shift slow scan_en: the top takes 23.629 ns at u_part3/scan_en, budget 24.0 ns, 0.371 ns to spare
   PASS budgets func slow: 66 ports and sides within their budgets, 0 over, 8 untimed
   PASS budgets shift slow: 72 ports and sides within their budgets, 0 over, 2 untimed

The untimed ones are constant at the pins in that mode (``test_mode``,
``scan_en`` outside shift, the scan ports in func and bist, ``rst_core_n`` in
capture) or, for ``scan_out`` in capture, excepted at both levels.
``make check-budgets-case`` failed on both bad cases as it must:

.. code-block:: text

   FAIL setup func slow cfg_wdata: the top takes 6.165 ns at u_part3/cfg_wdata[21] against a budget of 5.5 ns, 4 of 256 pins over
   budget_cut: failed as expected
   FAIL budgets func slow: .../budget_unread/mpc_part.sdc in func mode: cannot read: option -rise
   budget_unread: failed as expected

The partition with the new budgets
----------------------------------

The partition was built from synthesis to its final database with the new
constraints on 3 threads (about a minute to global route, 16 s more to the
final database), and then timed with sign-off's timing checks (``--only
timing``). Global routing ended with no overflow, as it does with release
1.3's budgets. The first routes were 10,751 tracks over, and the extra
iterations cleared them in six rounds; the tightest area (1,166.4, 763.2 um, at
the east end of the multipath-state memory) is at 119% of what detailed
routing can fill, against 114% for release 1.3 (331.2, 475.2 um, at the west
end of the shape memory), and detailed routing left no
violation. The split with ``cfg_wdata`` at 6.0 ns and every other port as
before, which run r7 withdrew for a global-route overflow of 3 to 9 tracks,
was built again the same way and also routed with no overflow (tightest area
117%), so nothing in the layout settings needed a change.

.. list-table:: Partition at slow and fast corners (setup, hold in ns)
   :header-rows: 1

   * - stage
     - release 1.3
     - new budgets
   * - global route, overflow
     - 0 tracks
     - 0 tracks
   * - global route, after repair
     - +1.081 / +0.139, fast +2.436 / +0.100
     - +0.591 / +0.170, fast +1.234 / +0.100
   * - final, the flow's extraction
     - +0.737 / +0.159, fast +2.477 / +0.094
     - +0.403 / +0.035, fast +1.149 / +0.049
   * - sign-off's timing, worst mode and corner
     - +0.227 / +0.065
     - +0.224 / +0.058

The worst path at global route is now ``scan_in[1]`` to a scan input of
``u_back/nco_data_q[39]`` (+0.591 ns), which the flow times with the
capture budget of 6.8 ns; ``cfg_wdata[23]`` follows at +0.933 ns. Sign-off's
timing group passed all its checks, the port budgets against sign-off's
bars among them (sdc, 38 of 38 items).

Not run
-------

The new partition was not taken to GDS and timing views, and no top was
placed against it, so the budget check and the flat timing ran only on
release 1.3's layouts; both must run again on release 2.0's. Sign-off ran
only its timing group on the new partition.
