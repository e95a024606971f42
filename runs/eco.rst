Release 1.2: the ECO on run r7's top
=====================================

Release 1.2 changes release 1.1's routed top (run r7, ``build/top/final.odb``)
by the script ``flow/eco.tcl`` with the connections of ``eco/bist_start.tcl``
(Muang-MPC engineering change of release 1.2). Each attempt below rebuilt
nothing of run r7.

Attempt 1: the BIST start synchronizer alone
--------------------------------------------

Three reset pins to the high tie of spare cluster 5 and the spare AND-OR gate
in front of the armed flag. The incremental global route and the detailed
route of the six touched nets took 2 s, with no violation and no antenna.
The routed DEF differed from run r7's in those six nets alone (components,
special nets and pins equal), and the finishing stage gave release 1.1's
slack to the picosecond (slow setup 0.965 ns, fast hold 0.083 ns).

The first sign-off runs of the ECO's configuration (eco_try1, eco_try2)
failed three items, each met by the configuration or the flow:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause and action
   * - frozen
     - ``layer/Metal1`` to ``layer/Metal5``: new vias of the six nets
     - ``layers`` lists the layers that must stay unchanged, not the ones
       that the change may touch; it now lists TopVia1, TopMetal1, TopVia2
       and TopMetal2, and the check passes
   * - rtl
     - 225 of 2744 registers' next states differ, all behind
       ``u_req_sync``
     - the synchronizer's cells keep release 1.1's inverted storage, and
       with no reset left in the RTL the comparison pairs them with the
       wrong polarity; the project's own proof (``make equiv-eco``) pairs
       them and proves the routed netlist equal to the patched RTL, so the
       synchronizer is listed under ``[[retimed]]`` and the check passes
   * - lvs
     - ``inside/mpc_part``: nothing shows that this macro is clean
     - the partition's GDS had been streamed again (new date fields), so
       the partition's last sign-off no longer matched it; the partition is
       signed off again before the top in every run of ``make signoff``

Attempt 2: with the TAP's start word
------------------------------------

The review of the change (Design review, rows E1 to E10) found that a TAP
reset during a transfer could change the start word under the core's
request. Its seven reset pins joined the same high tie. Nine nets were
routed again in 2 s with no violation; the DEF differs from run r7's in
those nets alone, and the layers above Metal5 are unchanged.

.. list-table::
   :header-rows: 1

   * - net
     - release 1.1 layers
     - release 1.2 layers
   * - ``_01236_`` (``core_mem_rst_n``)
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - ``_13220_``
     - Metal1 to Metal3
     - Metal1 to Metal4
   * - ``eco_armed_next``
     - new
     - Metal1 to Metal4
   * - ``spare_05_high``
     - Metal1, Metal2
     - Metal1 to Metal4
   * - ``net129``, ``net143``, ``net145``, ``net5280``, ``spare_05_low``
     - Metal1 to Metal4
     - Metal1 to Metal4, fewer loads

``make equiv-eco`` proved the ECO's routed netlist equal to the patched RTL
(EQUIVALENT, 10 s). With ``spare_05_ao21`` A2 on the core reset ``net5280``
instead of ``core_mem_rst_n``, in a scratch build, it reported
NOT-EQUIVALENT at ``u_part0.bist_sig_sel[0]``. ``make checks-eco`` passed
the scan shift through all 24 chains, reset from unknown and BIST through the
TAP on the ECO's netlist, flat timing (setup +0.341 ns, hold +0.224 ns slow,
as release 1.1), clocks, hold area (3.07%), floorplan, IR drop in shift
(0.735%, release 1.1 0.738%) and TopMetal2 spacing, and the bad cases that
read the ECO's layout failed as they must.

The new check ``check-eco-paths`` (in ``checks-eco``) times the data pin of
every register that the change touches, flat, in every mode at both corners.
With an instance that the netlist lacks it fails ("not in the netlist").
The worst figures over the eight sessions:

.. list-table::
   :header-rows: 1

   * - register
     - setup (slow)
     - hold (fast)
   * - ``u_bist_seq/armed_q``
     - +6.463 ns from ``u_reset/core_stage2_q``
     - +0.354 ns from the synchronizer
   * - ``u_bist_seq/u_req_sync/stage1_q``
     - +7.236 ns from ``u_tap/req_q``
     - not timed: the crossing from ``tck`` is constrained by its maximum
       delay alone
   * - ``u_bist_seq/u_req_sync/stage2_q``
     - +7.642 ns
     - +0.214 ns
   * - ``u_tap/run_q``, ``bg_q``, ``sel_q``
     - +47.326 ns and more
     - +0.203 ns and more

Bench
-----

The bench patch ``eco/muang_mpc_tb.patch`` adds to the bist run starts in
each of the first ten ``clk_core`` cycles after ``rst_core_n`` rises, at four
phases each, with ``clk_core`` at 40 MHz and 20 MHz against a 20 MHz ``tck``
and at 20 MHz against a 25 MHz ``tck``. On release 1.1's RTL the patched
bench fails (simulator, default seed):

.. code-block:: text

   ERROR 1706807 ns: tap: a start 0.72 clk_core cycles after the rise of rst_core_n, clk_core 25.0 ns, tck 50.0 ns, busy 0 done 0
   ERROR 1711057 ns: tap: a start 0.22 clk_core cycles after the rise of rst_core_n, clk_core 25.0 ns, tck 50.0 ns, busy 0 done 0
   ERROR 1715307 ns: tap: a start 0.47 clk_core cycles after the rise of rst_core_n, clk_core 25.0 ns, tck 50.0 ns, busy 0 done 0

Over seeds 1 to 8 release 1.1 lost every start up to 2.5 cycles after the
rise at 40 MHz, up to 3.5 at 20 MHz, and some up to 4.9 with the 25 MHz
``tck``; the patched RTL loses none and passes every run of the patched bench
and of main's bench, in the simulator and in Verilator.

Stage split
-----------

``flow/eco.tcl`` first ran its own detailed route and the route stage's
checks. It now ends at the incremental global route (``build/eco/groute.odb``),
and make runs the top's ``flow/route.tcl`` and ``flow/finish.tcl`` on it
(commit 32bd652). On run r7's top the ECO's final DEF, netlist and SPEF came
out equal byte for byte to those of the single stage, and run release12b
passed with them (runs/release.rst).

