Muang-MPC TAP procedures
========================

Muang-MPC has an IEEE 1149.1 test access port with a 4-bit instruction
register, which reads the identification code and runs the memory BIST of
all 16 SRAM macros. Its instructions, data registers and the fields of
MBIST_CTRL are in the interface description (Muang-MPC interface, section
Test access port), and the March C- elements and the signature in its
section Memory BIST.

Scans
-----

``tms`` and ``tdi`` change on the falling edge of ``tck`` and are taken on
the rising edge. ``tdo`` changes on the falling edge and is read on the
rising edge. Every scan starts and ends in Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - scan
     - cycles
     - ``tms``
     - ``tdi`` and ``tdo``
   * - instruction
     - 10
     - 1100, then 0001 while shifting, then 10
     - the code and the captured 0b0001, one bit in each of the four shift
       cycles
   * - data, n bits
     - n + 5
     - 100, then n - 1 zeros and a one while shifting, then 10
     - the value and the captured register, one bit in each of the n shift
       cycles

Both shift least significant bit first. The new instruction or data takes
effect in Update-IR or Update-DR, on the last cycle of the scan.

Reading results
---------------

MBIST_STATUS bits 0 (busy) and 1 (done) are the core's flags after a two-flop
synchronizer on ``tck``. The all-pass bit, the 16 pass flags and MBIST_SIG
read 0 from a start until that run has ended. They also read 0 while an update
of MBIST_CTRL is being carried to ``clk_core``, which happens after every
update, with or without the start bit, and once after ``trst_n``. The
signature select of MBIST_CTRL takes effect at the end of that transfer, so a
MBIST_SIG capture must come after it. The step table below states how long the
transfer took and how much later the procedure captures.

A start needs the core domain out of reset, and a core reset drops a start
that is still pending. A start whose Update-DR comes after the first
``clk_core`` edge that sees ``rst_core_n`` high is taken (Muang-MPC interface,
section Resets). Where a start may have met a core reset, read MBIST_STATUS
after the start and repeat the update of MBIST_CTRL if neither busy nor done
is set. With dumps in progress the run waits until the partitions are idle
(Muang-MPC interface, section Races on one resource), and ``dumpN_ready``
stays low until it ends. A run overwrites every memory.

Memory BIST procedure
---------------------

The procedure runs with ``test_mode`` and ``scan_en`` at 0, ``clk_core`` at
115 MHz, ``clk_ring`` at 25 MHz and ``tck`` at 20 MHz, and with every dump
port idle. All three resets start low together, for their minimum lengths,
and ``rst_core_n`` ends well before the start. The procedure reads the
identification code, starts a run with one background, waits in
Run-Test/Idle, reads MBIST_STATUS with the pass flag of every macro, and
then selects each macro in turn and reads its signature.

The wait covers the run with a margin at these clock rates. At a slower
``clk_core`` it grows in proportion to the run's length in ``clk_core``
cycles, or MBIST_STATUS can be polled until bit 1 reads 1 and bit 0 reads 0.
A macro that fails clears its pass flag and the all-pass bit, and its
signature differs from the table. For another background, MBIST_CTRL bits 2
and 1 change in the start and in every select, and the signatures come from
the column of that background.

Every cycle of the procedure, with the expected ``tdo`` where it is read, is
in doc/tap/bist_vectors.txt.

.. include:: tap/steps.rst

Not verified
------------

The procedure was applied to the RTL without delays, with the clocks at the
rates above. The vector file was also applied to release 1.2's final
netlists with the delays of the slow and the fast corner, with ``tms``,
``tdi`` and ``trst_n`` changed 10 ns after the mean arrival of ``tck`` at the
registers and ``tdo`` held over the 20 ns before the next arrival, and every
expected bit matched (Netlist simulations, section Timed runs of the top).
The project's netlist check of the BIST runs the same scans with the same
background, with polling in place of the fixed wait. The vector file has
not been run on a tester. The other backgrounds and runs that meet traffic
are checked on the RTL by the testbench's ``bist`` run, with scans of its
own. Other clock rates were not run.
