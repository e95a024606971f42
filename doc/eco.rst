Muang-MPC engineering change of release 1.2
===========================================

Release 1.2 is release 1.1 with one metal-only change in the top's BIST start
path. The partitions, the floorplan, the placement, the clock tree and every
base layer of release 1.1 stay as they are.

Defects
-------

In release 1.1 the BIST sequencer's start synchronizer leaves the core reset
at 1, and the sequencer arms only once the synchronizer has shown the request
low after the sequencer itself has left reset. That is five ``clk_core`` edges
after ``rst_core_n`` rises (four for the top's reset synchronizer, one for the
start synchronizer). The TAP raises its request one ``tck`` cycle after the
Update-DR of a start, so a start is lost when its Update-DR comes less than
five ``clk_core`` cycles minus one ``tck`` cycle after the rise. At 115 MHz
and a 20 MHz ``tck`` that bound lies 6.5 ns before the rise, but with
``clk_core`` slower than about five times ``tck`` the first cycles after a
core reset lose their starts: at 40 MHz the Update-DR must come at least
three cycles after the rise, at 20 MHz four. The BIST procedure allows a
slower ``clk_core`` (Muang-MPC TAP procedures, section Memory BIST
procedure). The synchronizer's reset value also acknowledges for two
``clk_core`` cycles after every core reset with no request up. A request
that the TAP raises as that acknowledge reaches it is dropped after one
``tck`` cycle, and with ``tck`` faster than ``clk_core`` the core can miss it,
which loses starts up to about 40 ns past the bound.

The TAP's start word (start, background and select) is cleared by
``trst_n``. A TAP reset after the request is raised and before the core has
taken it changes the word under the core's synchronized request. The core
then drops the start, or samples the word as it changes, which can leave the
sequencer's busy flag and the dump hold up with the sequencer idle until a
core reset.

Change
------

The start synchronizer loses its reset, so that it follows the request
through a core reset, and the sequencer's armed flag is cleared by the
retimed reset of the macro enables (``core_mem_rst_n``) instead of the
sequencer's own reset. The flag is set on the first edge after that reset
ends on which the request reads low. In normal operation that edge sees the
request as it was on the first ``clk_core`` edge after ``rst_core_n`` rose, so
every start whose Update-DR comes after that edge is taken, at any ratio of
the clocks. A request that was already up then, because it was raised during
the reset or was acknowledged before it, is acknowledged without effect, as
before. The spurious acknowledge after a core reset goes away, because the
acknowledge now follows the synchronized request alone.

The TAP's start word loses its reset. It is loaded only when the TAP raises a
request, so it holds still while the core may take it, and ``trst_n`` clears
only the request and the controller.

The RTL changes are the patches ``eco/mpc_bist_seq.patch`` and
``eco/mpc_tap.patch``. In gates they are:

.. list-table::
   :header-rows: 1

   * - instance
     - pin
     - release 1.1
     - release 1.2
   * - ``u_ctrl/u_bist_seq/u_req_sync/stage1_q$_DFF_PP1_``
     - RESET_B
     - ``net5280`` (core reset)
     - ``spare_05_high``
   * - ``u_ctrl/u_bist_seq/u_req_sync/stage2_q$_DFF_PP1_``
     - RESET_B
     - ``net5280``
     - ``spare_05_high``
   * - ``u_ctrl/u_bist_seq/armed_q$_DFFE_PP0P_``
     - RESET_B
     - ``net5280``
     - ``spare_05_high``
   * - ``u_ctrl/u_bist_seq/armed_q$_DFFE_PP0P_``
     - D
     - ``_13220_`` (armed or request low)
     - ``eco_armed_next``
   * - ``spare_05_ao21`` (sg13g2_a21o_1)
     - A1
     - ``spare_05_low``
     - ``_13220_``
   * - ``spare_05_ao21``
     - A2
     - ``spare_05_low``
     - ``_01236_`` (``core_mem_rst_n``)
   * - ``spare_05_ao21``
     - X
     - open
     - ``eco_armed_next``
   * - ``u_ctrl/u_tap/run_q$_DFFE_PN0P_``
     - RESET_B
     - ``net145`` (``trst_n``)
     - ``spare_05_high``
   * - ``u_ctrl/u_tap/bg_q[1:0]$_DFFE_PN0P_``
     - RESET_B
     - ``net145``, ``net129``
     - ``spare_05_high``
   * - ``u_ctrl/u_tap/sel_q[3:0]$_DFFE_PN0P_``
     - RESET_B
     - ``net143``
     - ``spare_05_high``

The spare AND-OR gate's B1 input stays on its cluster's low tie, so it forms
``_13220_ & core_mem_rst_n``. The synchronizer's flops keep their inverted
storage, which a reset pin held high leaves as plain flops. The cluster's high
tie, which already holds its spare flop's reset pin, drives the ten reset
pins.

Spare cells and wires
---------------------

Spare cluster 5 lies 40 um below and left of the sequencer's flops in run
r7's top, and 60 to 80 um from the TAP's start word. Its cells and the pins
they join, at their placed corners:

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
   * - ``spare_05_ao21``
     - 1381.9, 1391.0
   * - ``spare_05_tiehi``
     - 1373.8, 1383.5
   * - ``u_ctrl/u_bist_seq/armed_q$_DFFE_PP0P_``
     - 1426.6, 1402.4
   * - ``u_ctrl/u_bist_seq/u_req_sync/stage1_q$_DFF_PP1_``
     - 1418.9, 1417.5
   * - ``u_ctrl/u_bist_seq/u_req_sync/stage2_q$_DFF_PP1_``
     - 1415.0, 1413.7
   * - ``u_ctrl/u_tap/run_q``, ``bg_q``, ``sel_q``
     - 1431.8 to 1462.1, 1387.3 to 1455.3
   * - ``_25380_`` (driver of ``_13220_``)
     - 1434.7, 1406.2
   * - ``_18724_`` (nearest load of ``_01236_``)
     - 1380.0, 1425.1

.. list-table:: Planned wires, by the Manhattan distance between pins
   :header-rows: 1

   * - net
     - change
     - length (um)
   * - ``_13220_``
     - to the gate's A1 instead of the flop's D
     - 68
   * - ``_01236_``
     - one more load, the gate's A2
     - 36 added
   * - ``eco_armed_next``
     - new, gate to the flop's D
     - 56
   * - ``spare_05_high``
     - ten more loads
     - about 180 added
   * - ``net5280``, ``net129``, ``net143``, ``net145``
     - ten loads fewer
     - shorter
   * - ``spare_05_low``
     - two loads fewer
     - shorter

Nine nets are routed again and no cell is added, removed or moved. The
detailed router routes each of them whole, so the wires of ``_01236_``, a
long net, change on Metal1 to Metal5; TopMetal1 and TopMetal2 and their vias
do not change.

Timing
------

In functional and BIST mode the new paths run within ``clk_core``: the
request synchronizer's second flop through ``_25380_`` and the gate to the
armed flag, and ``core_mem_rst_n`` from the reset synchronizer's second flop
through its test-mode multiplexer and the gate. Both are a few gates and under
200 um of wire in a period of 8.695 ns, and the sequencer's flops keep their
places on their clock leaf, so the hold margin is set by the same cells as in
release 1.1. The TAP's start word loses a timing arc only, its reset. In shift
the scan enable selects the scan input of every flop, so the new data paths
are not timed. In capture, where ``core_mem_rst_n`` follows ``rst_core_n``
directly, the new path from ``rst_core_n`` ends at the armed flag as the
existing one ends at the macro enables, under the same input budget. The
ECO's sign-off run gives the figures (Runs, section Release 1.2).

Scan and reset
--------------

The three sequencer flops keep their scan inputs, enables and places in their
chains (15 for the synchronizer, 16 for the armed flag), so the chains and
their lengths do not change. The TAP's flops are not scanned. In capture the
synchronizer no longer clears on ``rst_core_n`` and takes its D input like any
flop without reset. After power-up the synchronizer takes the TAP's request,
which ``trst_n`` clears, within two ``clk_core`` edges, the armed flag clears
on the third edge after ``rst_core_n`` falls, and the TAP's start word is
loaded before the first request is raised, so the minimum resets of the
interface leave no control output unknown.
