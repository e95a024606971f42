Timed scan shift and capture
============================

Release 1.2's routed netlists were simulated in scan shift and in an
at-speed capture with the SDF of the slow corner (maximum values) and of the
fast corner (minimum values), written by ``make sdf`` from sign-off's
parasitics of run r7 with the ECO. The benches, their port times and the
comparison are described in the netlist simulations' description (section
Scan shift and capture). The runs below were made on commit df8b259 with four
threads each, two side by side. After the merge of main, with the harness's
new SDF writer and timing-check filter (commit 8f2ab24), ``sim-timed-scan-slow``
and ``sim-timed-capture-fast`` passed again with the same figures, in 305 and
294 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - clock arrival
     - annotation
     - timing checks
     - bench
     - time
   * - ``sim-timed-scan-slow``
     - slow
     - 2.323 ns
     - every cell, 578,123 delays, 389,838 of 389,841 wires, 378,640
       checks
     - 0 violations
     - 24 chains of 877 to 879, both phases, 17 register reads, 2,717
       cycles
     - 278 s
   * - ``sim-timed-scan-fast``
     - fast
     - 1.030 ns
     - the same counts
     - 0 violations
     - the same
     - 260 s
   * - ``sim-timed-capture-slow``
     - slow
     - 2.323 ns
     - the same counts
     - 0 violations
     - 65,767 bits equal, 5 unknown in both, 18,496 left out
     - 298 s
   * - ``sim-timed-capture-fast``
     - fast
     - 1.030 ns
     - the same counts
     - 0 violations
     - 65,767 bits equal, 5 unknown in both, 18,496 left out
     - 295 s

The clock arrival is the mean over the clock pins of 1,309 scanned
``clk_core`` registers, from 2.190 to 2.562 ns at the slow corner and from
0.966 to 1.139 ns at the fast one. Earlier runs that watched all 20,937 gave
the same means. A session of the static timer on the same netlists and
parasitics, with the constraints' mean-arrival procedure in shift mode, gave
2.320 and 1.029 ns; that session was not committed. The three wires that the
simulator left unapplied are output stubs (section Annotation check), and the
simulator's own annotation and timing-check lines are kept with the tools
(Tools, section Files).

The shift ran with the inputs at the end of the 16 ns window at the slow
corner and at its start at the fast one. Every chain returned its pattern
after exactly its reported length in both strobes, the end of the output
window and its start, and held the report's order at every read, with no
timing check fired. The static timer's worst shift-mode paths are the same
ones that these times exercise: setup +1.191 ns at ``scan_out[8]``, slow,
and hold +0.047 ns from ``scan_in[21]`` to the ring node, fast (flat timing
check of run r7 with the ECO).

Capture against the run without delays
--------------------------------------

The first capture runs, with the patterns then in the order all zeros, all
ones and two LFSR sequences, compared every bit and failed: 18 of the 96
unloads at the slow corner and 9 at the fast corner differed from the
zero-delay run, with no timing check fired. Every differing bit was in a
register that takes a memory's read data (``u_collar/dout_q``, ``rdata_q``,
``u_mp_state/dout_q``, the collars' ``sig_q`` and ``mismatch_q``,
``u_regs/data_q``, ``u_model_lookup/dout_q``), and the slow and the fast run
differed from each other in the same registers. The patterns of all ones and
all zeros matched.

The memories' pins were traced in the three runs at the shape memory of
``u_part0`` over the 860 shift cycles that load the first LFSR pattern of
that order, with a monitor module beside the bench that was not committed.
Shifting passes the pattern through the scanned enables and BIST port
select of every macro, so the macro is read and written at random addresses,
and ``A_BIST_EN`` changed 207 times in those cycles, each time next to an
access, which the macros' rule forbids (Muang-MPC interface, section Memory
BIST). The zero-delay and the fast runs
applied the same operation at every edge. The slow run applied another one
at exactly the 207 edges where ``A_BIST_EN`` changed:

.. list-table::
   :header-rows: 1

   * - clock edge of the run
     - run
     - what the macro took
   * - 1807
     - zero-delay and fast
     - BIST port: enable 1, write 1, address 0x13f, data all ones
   * - 1807
     - slow
     - functional port: enable 0, write 0, address 0x00e
   * - 1808
     - zero-delay and fast
     - functional port: enable 0, address 0x01d
   * - 1808
     - slow
     - BIST port: enable 1, write 1, read 1, address 0x13f, data all ones

The kit's memory model takes ``A_BIST_EN`` as it is, with no timing check
and no delayed copy, while its clocks are delayed inside the model by the
alignment of its negative timing checks (at most 904 ps at the slow corner,
317 ps at the fast one, as the simulator reported). At the slow corner
``A_BIST_EN`` changes 844 to 848 ps after the clock reaches the macro's pin,
between the model's delayed ``A_BIST_CLK`` (845 ps) and ``A_CLK`` (900 ps),
so the edge that launched the change also sees it. At the fast corner it
changes at 334 ps, after the delayed clock at 317 ps. Where ``A_BIST_EN`` was
unknown, the model's clock multiplexer gave two rising edges 55 ps apart at
the slow corner.

The cause is the bench: a scan load breaks the macros' port-switch rule, so
the words that they hold and return after a load are undefined, and the
simulations settle them by the model's races. It is not an SDF or design
timing fault, since outside shift ``A_BIST_EN`` changes only with both ports
idle. The comparison now leaves out the registers that the memories' read
data reach within the two capture edges (1,792 at the first edge and 2,832
more at the second, by query of both netlists), and counts their bits: 1,827
of the 18,496 left out differed at the slow corner and 809 at the fast
corner. After the change both corners pass, and the runs in the table above
are those.

The design lets shifting access the memories, as the scan chain description
states (Scan chains, section Capture). Holding the memory enables and
``A_BIST_EN`` while ``scan_en`` is high would make their words defined in
test, and the comparison could then cover about 4,600 more registers. That
is a design change and was not made.

Bits unknown in both runs
-------------------------

Outside the registers left out, five bits were unknown in both runs, all in
the first pattern and all in the BIST sequencer's signature select
(``u_ctrl/u_bist_seq/sig_index_q[1:0]``, ``sig_sel_q[1:0]`` and
``sig_model_q``). That pattern loads a state in which the sequencer takes a
start, and the select then comes from the TAP's start word
(``u_ctrl/u_tap/sel_q``), which release 1.2 leaves without a reset and which
is not scanned, so with the TAP held in reset it is never written. In
release 1.1 ``trst_n`` cleared it.

Outside the registers left out, no bit was unknown in one run and known in
the other.

Annotation check
----------------

The harness's annotation check failed every timed run of the top, whatever
the bench, although the benches passed: ``the simulator applied 389838 of 389841 wire delays, and
only 160 stubs to output pins, up to 203.2 ps, may go unapplied``. It accepted
unapplied wires only while no stub to an output pin was longer than 5 ps, and
42 of the top's 160 stubs are longer, up to 0.2 ns behind the output buffers
of ``scan_out``, ``ring_out`` and ``tdo``. Runs with stubs removed from the
slow SDF located the three unapplied wires:

.. list-table::
   :header-rows: 1

   * - stubs removed
     - wires
     - applied
   * - none
     - 389,841
     - 389,838
   * - all 160
     - 389,681
     - 389,681
   * - the 24 of ``scan_out``
     - 389,817
     - 389,814
   * - the 49 of ``nco_valid``, ``nco_data``
     - 389,792
     - 389,790
   * - ``dump0_ready``, ``dump1_ready``
     - 389,839
     - 389,838

The three are the stubs of ``dump0_ready`` and ``dump1_ready`` (0.4 ps) and
one of ``nco_data`` (all 1.3 ps or less), and every ``scan_out`` stub is
applied. The check now accepts as many unapplied wires as there are stubs of
5 ps or less (118 at the top).

Bad cases
---------

Both cases were run on commit df8b259 with ``make sim-timed-scan-cases``, two
side by side.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - result
     - time
   * - ``sim_timed_scan_skew``
     - scan shift, fast corner
     - failed as expected: scan port 8 one register short (length 878,
       report 879), 924 of 1,839 bits wrong in each phase and 3,128 wrong
       register values from position 511 on, the other 23 ports passed; no
       timing check fired
     - 326 s
   * - ``sim_timed_capture_late``
     - capture, slow corner, two patterns
     - failed as expected: pattern 1 of scan port 2, position 180,
       ``u_part0/u_back/u_fit_select/buffer_q[1][0]`` read 1 against 0,
       the only one of 48 unloads that differed; no timing check fired
     - 189 s

The late-clock case was first written to expect a hold violation at the
register. None fired, because the register's neighbour changes 2.8 ns
before the late edge, outside every check window, and the register simply
takes the new bit. The case now expects the short chain, which is what a
chain check can see and a zero-delay run cannot.

Run times and sign-off
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - first version
     - now
   * - timed shift, slow / fast
     - 618 / 588 s
     - 278 / 260 s
   * - timed capture, slow / fast
     - 603 / 592 s
     - 298 / 295 s
   * - zero-delay capture reference
     - 9 s
     - 10 s

The first versions watched all 20,937 clock pins for the arrival and read
the chains' registers through a wire on every register output, and both cost
time on every clock edge of the run. Sampling every 16th clock pin and
reading a register only when the bench asks for it halved both runs: the
first 30 µs of the shift took 131 s, 84 s with the sample and 47 s with both
changes.

Every full run now ends within 5 minutes, below the 8 minutes set for a run
of a release sign-off, so no subset was defined: ``make signoff``
can run all four, about 19 minutes one after another or 10 minutes two at a
time. The SDF of both corners and the synchronizer query take 20 s more when
their inputs change. The two bad cases took 326 and 189 s side by side,
with the SDF copies written in a few seconds each.

Not run or not checked
----------------------

* The typical corner was not simulated.
* The capture patterns are four, not those of a test generator, and the
  capture checks only the paths that they toggle. The registers that the
  memories' read data reach are left out, so the memory read paths are not
  checked at speed by these runs.
* Reset patterns at the shift period and a shift with ``rst_core_n`` pulsed
  during it were not simulated.
* ``clk_ring`` does not pulse in the capture, so the ring node's registers
  are not captured at all.
* The shift runs check the strobe window's two ends only; the margin of
  ``scan_out`` inside the window was not measured.
