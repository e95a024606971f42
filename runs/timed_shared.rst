Shared SDF reader, port list and synchronizer query
===================================================

The timed runs' scripts each carried a small SDF parser, and the top's
benches each repeated the top's port list. These now share
``flow/sdf_reader.py`` and ``checks/sim/top_ports.svh``, the scan benches'
arrival measurement on the third edge moved into the generated
``clock_arrival`` module, and the synchronizer query runs in the synthesis
tool instead of Yosys. None of this was meant to change a result, so the
whole timed set, the top's netlist benches and every bad case ran on
release 1.3's outputs before and after, and were compared file by file.

Both runs read release 1.3's partition netlist, the ECO's top netlist,
sign-off's parasitics of both (``muang_mpc_eco``) and release 1.2's patched
RTL. Run share-before ran commit d1692d1 with two simulator threads, run
share-after commit 103aa6e with four, one target at a time.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - share-before
     - share-after
   * - ``sdf``
     - six SDF files and lists
     - the same bytes, and the same as release 1.3's own
   * - ``sync-stages``
     - 8 first stages (Yosys)
     - the same 8 (synthesis tool)
   * - ``sim-timed-reset-part-slow``, ``-fast``
     - PASS
     - PASS
   * - ``sim-timed-scan-slow``, ``-fast``
     - PASS, 24 ports, 2717 shift cycles
     - PASS, the same
   * - ``sim-timed-capture-slow``, ``-fast``
     - PASS, 65,767 bits equal, 5 unknown in both, 18,496 masked
     - PASS, the same
   * - ``sim-timed-func-slow``, ``-fast``
     - PASS, 160 NCO words and 160 estimates equal to the RTL run's
     - PASS, the same
   * - ``sim-timed-ring-slow``, ``-fast``
     - PASS, 2962 and 2964 ring words
     - PASS, the same
   * - ``sim-zero-func``, ``sim-zero-ring``
     - PASS
     - PASS
   * - ``sim-timed-bist-slow``, ``-fast``
     - PASS, 16 macros
     - PASS
   * - ``sim-timed-bist-fault-slow``, ``-fast``
     - fails as expected on macro 9
     - the same
   * - ``sim-timed-reset-slow``, ``-fast``, ``sim-timed-tap-slow``, ``-fast``
     - PASS
     - PASS
   * - ``sim-timed-cases`` (SDF without an instance, raised pulse width,
       scan input's data setup)
     - each fails as expected
     - the same, and the new ``sync-stages-case`` fails as expected
   * - ``sim-timed-scan-cases``, ``sim-timed-func-cases``,
       ``sim-timed-top-cases``
     - each of the 9 fails as expected
     - the same
   * - ``check-sdf-paths``, ``check-sdf-paths-case``
     - 52 of 52 paths agree; the case fails on its one path
     - the same
   * - ``sim-scan-top``, ``sim-reset-top``, ``sim-bist-top``,
       ``sim-bist-case``, ``sim-bist-alias-case``
     - PASS, and both cases fail as expected
     - the same

Every result file of the two build folders was compared with the folder's
name taken out: the bench and check lines of every log, the annotation and
timing-check results, the excepted violations, the word records and the
scan unloads. 177 files are equal and 6 differ. Five of them only gain the
line ``read checks/sim/top_ports.svh``, since the capture runs now list the
include among their inputs, so that the zero-delay reference is run again
when it changes. The sixth is the SDF path table, which names its commit.
The simulator's own annotation and timing-check lines are equal in all 28
logs that hold them, among them the three stubs to output pins that it
leaves unapplied in every top run.

Each script that now reads through ``flow/sdf_reader.py`` was also run on
the same inputs in both versions (the annotation check, the timing-check
filter and the SDF path check on release 1.3's SDF and reports, and every
case editor), with the same output byte for byte. The hand-off read-back's
reader moved unchanged, and gives the same table on the six SDF files of
release 1.3's hand-off. The hand-off read-back itself was not run.

The synchronizer query gives the same eight first stages on release 1.3's
``rtl/``, on its patched RTL and on release 2.0's ``rtl/`` at d1692d1, with
Yosys and with the synthesis tool alike.
