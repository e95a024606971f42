SDF path notes
==============

The first run of ``make check-sdf-paths``, on commit 329221e with the SDF of
release 1.2 that ``make sdf`` writes, timed 52 paths in 8 sessions and
compared them in 40 s. Every path agrees with the timer within its limit,
and the largest difference is -0.75 ps of 1.65 ps, on the partition's scan
output path in shift at the fast corner (SDF against static timing). The
record is written anew by the check, so these notes are kept apart.

Four steps differ from the timer by more than one value's rounding, by
0.06 to 0.33 ps. None of them is a fault of the SDF writer, of a model or of
the design. Each comes from the SDF holding one set of delays for every
mode, written with ``test_mode`` and ``scan_en`` free, where the mode holds
one of them constant.

.. list-table::
   :header-rows: 1

   * - step
     - mode, corner
     - timer (ns)
     - SDF (ns)
     - cause
   * - ``u_part0/u_back/u_est_buffer/main_valid_q$_DFFE_PN0P_`` clock to
       output, rising
     - func, slow
     - 0.523954
     - 0.5242
     - ``scan_en`` is 0, so the timer takes the register's ``SCE == 0`` arc
       (0.5240 in the SDF), while the sum takes the worst of the conditional
       entries
   * - ``u_part0/port_buffer6561``, falling
     - shift, fast
     - 0.115629
     - 0.1153
     - the gate ahead of it passes the lockup latch only while ``test_mode``
       is 1; with ``test_mode`` free its fastest slew comes from
       ``test_mode`` (17.1 against 18.0 ps), so the buffer is faster in the
       SDF
   * - ``u_part0/input6292``, rising
     - shift, slow
     - 0.778943
     - 0.7790
     - the same for the top's gate ahead of ``u_part0``'s ``scan_in[0]``,
       whose slowest slew comes from ``test_mode`` when it is free
   * - ``u_part0/input6292``, falling
     - shift, fast
     - 0.210172
     - 0.2101
     - as above, at the fastest slew

The causes were confirmed in the timer by freeing the two test controls in
the mode's session, which gives the SDF's value to the last decimal. In
each case the SDF is the more pessimistic of the two for the corner's check,
later at the slow corner and earlier at the fast one, and by less than
0.4 ps, so no timed run is loosened by it.
