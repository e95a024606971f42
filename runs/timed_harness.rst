Timed harness on the partition
==============================

The harness of the timed runs (Netlist simulations, section Timed runs) was
first tried on the partition's reset bench, ``part_reset_tb``, with the
partition's SDF of the slow and fast corners from sign-off's parasitics of
run r7 (commits 69ea642 to b68584e). The bench drives idle inputs, holds the
core reset for 32 cycles and watches every output for 256 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - cause
     - mended in
   * - first slow run, clock from 4.3 ns
     - FAIL, 80 setup violations between 5.50 and 5.59 ns, at the first
       clock edge's arrival, on registers of the lanes, the FIFO, the fit
       selector and the register file
     - bench: the inputs take their first values at time 0, and the logic
       had not settled from them when the first edge arrived; the reset
       reaches the core's registers only after four edges of the reset
       retiming, so they were not yet held
     - ``+clock_start_ns=100``, the clock held low for the first 100 ns
   * - second slow run
     - FAIL, annotation: 84,668 of 84,669 wire delays applied
     - simulator: the wire from ``output6366`` to the output pin
       ``cfg_done``, 0.3 ps, found by halving the SDF's wire delays until
       one remained, is left unapplied
     - the annotation check accepts unapplied wires up to the number of
       stubs to output pins of 5 ps or less, and states the count
   * - slow and fast runs
     - PASS: every one of the SDF's 32,292 cells matched, 125,904 delays and
       82,456 timing checks applied, 84,668 of 84,669 wire delays, no
       timing check fired, every control output known after reset
     - 
     - 

The simulator reports three pairs of negative setup and hold limits at the
partition, and 16 at the top, that its delayed signals could not realize;
it does not name them, and they were not traced.

The two bad cases were then seen to fail on their faults: with the
loop-filter memory left out of the SDF, the simulator counted one instance
not annotated and the check named the memory; with the clock pulse-width
limit of ``u_reset/stage2_q`` raised to 6 ns, the filter failed on that
register at every clock cycle. The scan-input exception's case fails on a
violation at the ``D`` limit of a register whose scan input a lockup latch
drives. The simulator's own lines of these runs are kept with the tools
(Tools, section Files).
