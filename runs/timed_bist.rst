Timed runs of the top's BIST, reset and TAP vectors
===================================================

Release 1.2's final netlists, the partition of run r7 inside the ECO's top,
were simulated with the flat SDF of the slow corner (maximum delays) and of
the fast corner (minimum delays), written from sign-off's parasitics by
``make sdf-top``. The benches are those of commit 16b42ec, driven at the
times of the constraints (Netlist simulations, section Port timing). Every
run passed, the failing BIST run failed as it must, and no run pointed to a
design fault.

.. list-table:: Results
   :header-rows: 1

   * - target
     - corner
     - result
     - timing checks fired (at synchronizers' first stages)
     - time (s)
   * - ``sim-timed-bist``
     - slow
     - PASS, all 16 signatures, done within 49.0 us of the start, 17 polls
     - 0 (0)
     - 35
   * - ``sim-timed-bist``
     - fast
     - PASS, the same figures
     - 0 (0)
     - 28
   * - ``sim-timed-bist-fault``
     - slow
     - PASS: macro 9 alone fails, signature 0x584e3c1f40ac2e4a and pass
       flag 0 as the reference model gives, MBIST_STATUS 0x0007effa
     - 0 (0)
     - 40
   * - ``sim-timed-bist-fault``
     - fast
     - PASS, the same figures
     - 0 (0)
     - 36
   * - ``sim-timed-reset``
     - slow
     - PASS, 36 partition and 4 top registers, 5 TAP registers, 9 outputs
     - 1 (1)
     - 13
   * - ``sim-timed-reset``
     - fast
     - PASS, the same figures
     - 0 (0)
     - 11
   * - ``sim-timed-tap``
     - slow
     - PASS, 2,880 cycles, 1,496 tdo bits in 69 steps
     - 1 (1)
     - 31
   * - ``sim-timed-tap``
     - fast
     - PASS, the same figures
     - 0 (0)
     - 27

The eight targets took 2 min 21 s two at a time, with the three bad cases
beside them, and each run is well under the 8 minutes that a release
sign-off allows a run, so no subset was needed. The fault runs' times were
taken alone. Every run annotated the same way, as the project's annotation
check reports it at both corners::

   no instance short of full annotation, 578123 delays, 389838 wire delays
   and 378640 timing checks applied; the netlist has 149380 timed instances
   and 389841 connections; 3 wire delays not applied, at most that many of
   the 118 stubs to output pins no longer than 5.0 ps

The two violations that fired were setup checks at first stages of
synchronizers, which sample an asynchronous input by design: the ring
bridge's request at 30,026 ns (short by 45 ps of 354 ps) and the BIST start
request at 90,708 ns (short by 90 ps of 338 ps). The simulator's own lines
are kept among the tools' log excerpts.

Of what the interface leaves open after reset, ``dumpN_ready`` read 1 on
every antenna and ``tdo`` 0 at the end of the reset run, ``nco_data`` and
``est_data`` were unknown in 3 of 6,274 samples with their valid low, and
bit 6 of ``STATUS`` and bits 31:19 of MBIST_STATUS read 0.

Failures on the way
-------------------

**Clocks before the logic settled (bench).** The unchanged BIST bench on an
early slow SDF passed its own checks but fired 438 timing checks. 437 were
setup checks at 5.8 to 6.8 ns in the partitions, at clock gates and
registers, against the first ``clk_core`` edge, which left the port at
4.347 ns and reached the registers 2.3 ns later. Their data pins were still
moving from unknown to their first values, which tie cells and constant
inputs set through several nanoseconds of logic at the slow corner. The
clocks now start 100 ns after time 0, and those checks no longer fire. The
438th was at the BIST start request's synchronizer.

**TAP inputs outside their window (bench).** The bench changed ``tms`` and
``tdi`` on the falling edge of ``tck``, 25 ns after its port edge, which is
past the 20 ns window after the mean arrival (1.0 ns slow). It passed,
but did not follow the constraints, and now changes them 10 ns after the
arrival. A trial with the TAP's inputs changed at the port edge itself
failed the vector file at both corners (steps 4, 5, 7, 9 and 10 first)
without any timing check firing: the inputs reach the TAP's registers
before ``tck`` does, so the registers take the new value on the same edge.

**BIST read delay missing from the SDF (SDF).** The early SDF had no delay
from ``A_BIST_CLK`` to ``A_DOUT``, because the memories' timing views give
the read delay only from ``A_CLK``, so each memory model kept its own 1 ns
for the BIST reads against 6.47 ns from ``A_CLK`` at the slow corner (16
instances partly annotated). With the ``A_CLK`` delays copied to the BIST
clock, which hangs on the same leaf net, the BIST passed at both corners
with no check fired. The SDF step now writes those 896 rows.

**Annotation check at the top (check).** Every run of the top failed its
annotation check, because the check accepted an unapplied stub to an output
pin only while every stub was under 5 ps, and the top's reach 203.2 ps
(``scan_out[5]``, slow). Without the 160 stubs the simulator applied all
389,681 other wire delays, and with one stub at a time only the 0.4 ps
stubs of ``dump0_ready``, ``dump1_ready``, ``nco_valid`` and
``nco_data[7]`` stayed unapplied, which the 1 ps precision takes as 0. The
check now accepts the unapplied count while as many stubs are under 5 ps.

**Fault run without its SDF (make include).** The first fault runs could not
read their SDF: a line break in the call put spaces before the bench's
name, so the SDF's scope named no instance. The call was joined.

.. list-table:: The BIST bench before and after (slow corner)
   :header-rows: 1

   * - item
     - before
     - after
   * - first ``clk_core`` edge at the port
     - 4.347 ns
     - 104.347 ns
   * - ``tms`` and ``tdi`` changed
     - 25 ns after the port edge of ``tck``
     - 10 ns after its mean arrival, 11.016 ns after the port edge
   * - ``tdo`` read
     - at the port edge
     - 20 ns and 1 ps before the next mean arrival, both reads equal
   * - ``rst_core_n`` and ``rst_ring_n`` released
     - 1 ns after a rising port edge
     - on a falling port edge
   * - BIST read delay of the memories
     - 1 ns (model default)
     - 6.47 ns (from the ``A_CLK`` arc)
   * - timing checks fired
     - 438
     - 0

Not checked
-----------

The typical corner's SDF was written but not run. One background, no
traffic, and the clocks at one phase to each other were run. The
simulator's timing checks only report, so a run does not show how the
state would suffer from a violation. The simulator could not realize 16 of
its negative-limit checks at the slow corner (0 at the fast one), and which
checks these are was not determined. The scan chains were not run timed
here.
