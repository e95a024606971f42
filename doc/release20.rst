Muang-MPC release 2.0 change record
===================================

Release 2.0 is the next revision of the block, built from RTL at both
levels. Its functional behaviour is release 1.2's: with ``test_mode`` and
``scan_en`` low it is equivalent to release 1.2's patched RTL at the
partition and at the top. Ports, clocks, modes, the reference model, the
targets and the outlines of release 1.1 are unchanged. The RTL changes
are the three below, each its own change. A fourth, at the top, was
allowed only if constraints and placement could not close the partition's
budgets; it was not needed (section Budgets).

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - change
     - what and where
     - cost
     - timing risk
   * - 1. BIST start after a core reset
     - Release 1.2's engineering change moves into ``rtl/``: the start
       synchronizer of ``mpc_bist_seq`` loses its reset, its armed flag is
       cleared by ``core_mem_rst_n``, and the start word of ``mpc_tap``
       (run, background, select) loses its reset (Muang-MPC engineering
       change of release 1.2).
     - Three flops change reset style; one AND-OR gate. The spare cells
       that carried it in release 1.2 are free again.
     - None: the same paths as release 1.2's ECO, which signed off.
   * - 2. The macros in scan test
     - In each memory wrapper, ``A_MEN``, ``A_WEN``, ``A_REN``,
       ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are ANDed with
       the inverse of ``test_mode`` at the macro's pins, so no macro
       operates in shift or capture and ``A_BIST_EN`` may follow its
       register. The registers that take the macros' read data hold their
       value in capture: the clock-gate enables of the shape reader's
       ``rdata_q``, the multipath state's and loop filter's ``dout_q`` are
       ANDed with the inverse of ``test_mode``, and the collars' ``dout_q``
       and the model lookup's ``dout_q``, which had no enable, each get a
       clock gate enabled by the inverse of ``test_mode``. ``scan_en``
       still opens every gate for shift. Nothing is added on a read-data
       path.
     - 96 AND gates at the 16 macros, 17 clock gates (one in each
       collar, one for the model lookup's 128 read-data flops), an AND
       gate on each of the 12 existing read-data clock-gate enables.
     - The enables gain one gate ahead of the macros' setup. The read-data
       registers move behind a clock gate, so the tree balances one more
       gated branch per macro; the 1.4 ns left after the shape memory's
       read is unchanged in data and may move by the skew of that branch.
   * - 3. The core reset in test mode (design review, row E10)
     - No RTL of its own: with change 2, no macro operates while
       ``test_mode`` is high, so a core reset in test mode during a run
       can clear the address flops and port selects in any order. No flop
       is added to order the reset, and the partitions' four retiming flops
       stay out of the chains (design review, row V5).
     - None beyond change 2.
     - None beyond change 2.

Result
------

Run r8 built both levels from this RTL (runs/r8.rst). The changes cost 84
cells at the partition's synthesis and 19 at the top's, and 207 and 786
placed cells, most of the latter hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - synthesized cells, partition / top
     - 27,306 / 14,947
     - 27,390 / 14,966
   * - placed cells, partition / top
     - 32,708 / 22,806
     - 32,915 / 23,592
   * - power in scan shift, block
     - 128.5 mW
     - 114.6 mW
   * - static IR drop in shift, partition / top
     - 0.097% / 0.738%
     - 0.094% / 0.675%

Layout
------

The partition's budgets come from the top's flat timing (Muang-MPC plan,
section Budgets). Built against them, the top's repair spent the slack that
the partition left on the register access's long nets, so the top's flow
holds its side of ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` to the budget less 0.6 ns, in its own mode only. The gated
read-data clocks of the model strips overflowed the top's global route
past the centre models' east ends, so the top's model strips are 56 um tall
instead of 50. The outlines and the spare cells are those of release 1.1.

Review findings
---------------

The plan's review (Muang-MPC design review, section Release 2.0 plan)
gave five findings, V1 to V5. Each has a row in the project's design review
with its failing case and the test that shows the fix.

Tests whose expected result changes
-----------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - release 1.3
     - release 2.0
   * - ``make sim-bist-test-mode`` (run ``test=bist_test_mode``)
     - fails: the wrappers' switch assertions fire on all 16 macros
     - passes; no macro operates while ``test_mode`` is high
   * - timed capture comparison
     - leaves out 4,624 registers (18,496 bits) that memory read data reach
     - leaves out no register
