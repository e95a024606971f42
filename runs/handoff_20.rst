Hand-off from sign-off's parasitics (run handoff20)
===================================================

Release 1.3's hand-off wrote its SPEF with the flow's own extraction rules,
scaled 11% up and down for the slow and fast corners, and timed its
Liberty views, SDC and SDF on that SPEF. Sign-off extracts the same layouts
with the kit's rules and its own via resistances, and the timed
simulations ran on SDF written from sign-off's parasitics. On the named
paths of the read-back the hand-off's delays were up to 3.6% shorter at the
slow corner and 10.6% shorter at the fast one (run handoff13), so an
integrator timing against the hand-off was optimistic, and the SDF handed
over was never simulated.

``make handoff`` now copies each corner's SPEF from sign-off's parasitics
folder of each level, writes each Liberty view on that SPEF in a session
that loads its corner alone, evaluates the SDC on it, and copies each
corner's SDF from the folder that the timed simulations read. Nothing is
extracted again. ``HANDOFF_TOP`` chooses the top: ``top`` (the default,
build/top and build/signoff/muang_mpc, release 2.0's layout) or ``eco``
(build/eco and build/signoff/muang_mpc_eco, the top of releases 1.2 and
1.3).

The read-back gained a first step that compares every SPEF with sign-off's
file of its corner and every SDF with the timed runs' file, byte for byte,
and requires the stamp that the SDF writer keeps beside each SDF to hold
the checksums of the routed netlists and of sign-off's SPEFs of the
corner. Sign-off's extraction writes no net for an input that nothing
reads, so the read-back's annotation check now counts such a port
(``dump_data[80]`` to ``dump_data[94]`` of the partition) with the drivers
that reach no load. Without that the first run failed on all 12 of the
partition's annotation results.

Run handoff20 built the views of release 1.3's layouts (the partition of
run r7 and the ECO's top, ``HANDOFF_TOP=eco``) at commit 3f8f7de from
release13's sign-off parasitics and its timed runs' SDF, linked and copied
into the build folder, with two threads:

.. code-block:: text

   read-back: 165 passed, 0 failed
   manifest: 50 files in .../eco13/handoff/manifest.txt
   handoff: 211 s

   PASS spef source muang_mpc slow: muang_mpc_slow.spef is sign-off's .../signoff/muang_mpc_eco/parasitics/slow_1p08V_125C.spef (sha256 d2ca395877c3dd14)
   PASS sdf source muang_mpc slow: muang_mpc_slow.sdf is the timed runs' .../checks/timed/sdf/muang_mpc_slow.sdf, written from slow_1p08V_125C.spef of mpc_part and slow_1p08V_125C.spef of muang_mpc
   PASS port slack muang_mpc func slow: 572 ports, 26 untimed under both; hand-off optimism at most 0.00000 ns at rst_core_n (limit 0.000 ns), pessimism at most 0.00022 ns at ring_out_data[14] (limit 0.001 ns)

``make handoff-check-cases`` passed in 91 s. Each of the eleven bad cases
failed on its own fault, and the three new ones failed with these lines.

.. code-block:: text

   FAIL sdf source muang_mpc slow: muang_mpc_slow_scaled.sdf: differs from the timed runs' .../checks/timed/sdf/muang_mpc_slow.sdf
   FAIL sdf source muang_mpc slow: muang_mpc_slow.sdf: .../cases/timed_sdf/muang_mpc_slow.sdf was not written from the sign-off parasitics .../signoff/mpc_part/parasitics/slow_1p08V_125C.spef, by its stamp; ...
   FAIL spef source mpc_part fast: typ_1p20V_25C.spef differs from sign-off's .../signoff/mpc_part/parasitics/fast_1p32V_m40C.spef (sha256 4ef2ad0ba2f32dfc)

``make handoff-sdf-signoff`` (130 s) sums the delays of the named paths in
the hand-off SDF and in the timed runs' SDF, and now finds no difference
on any of the 33 paths:

.. list-table:: Named paths, sign-off's SDF against the hand-off's
   :header-rows: 1

   * - figure
     - handoff13
     - handoff20
   * - largest difference, slow
     - +0.114 ns, +3.4% (``mpc_part`` ``cfg_rdata[18]``)
     - 0
   * - largest share, typical
     - +6.6%
     - 0
   * - largest share, fast
     - +10.6% (``mpc_part`` ``bist_idle``)
     - 0
   * - hand-off SDF simulated
     - no
     - the slow and fast files, by the timed runs of release13
   * - read-back results, bad cases
     - 153, 8
     - 165, 11

On sign-off's parasitics the top's Liberty view moved by -0.12 to +0.21 ns
against handoff13's, at every corner the most on the clock-to-output of
``scan_out[11]`` (later) and the setup of ``dump3_data`` (smaller). The
SDC stays at most 0.22 ps pessimistic and nowhere optimistic, and the
top's view stays within 5.8 ps of the routed top in every mode but the
reset arcs (doc/integration.rst, section Hand-off views). The partition's
Liberty views now differ from the flow's views that the top was built
against, which the manifest lists.

Run handoff20top built the hand-off of the default top on the same
release: release 1.1's top (build/top of release13) with its sign-off
parasitics. Its SDF was written for this run by ``make sdf-top`` with
``SDF_TOP_NETLIST`` and ``SDF_TOP_PARASITICS`` set to that top, in 41 s
for three corners. The read-back passed with 165 results in 212 s.

CI's hand-off step (``make ci-handoff``) ran once in a build folder that
links release13's partition and top: sign-off's parasitics check wrote the
SPEF of the partition in 216 s and of the top in 155 s, the SDF writer the
six SDF files, and the hand-off, its eleven bad cases and the TAP
procedure's bad case passed, in 12 minutes 1 second on two threads.

.. list-table:: Times on two threads
   :header-rows: 1

   * - target
     - time
   * - ``make handoff HANDOFF_TOP=eco`` (handoff20)
     - 211 s
   * - ``make handoff`` (handoff20top)
     - 212 s
   * - ``make handoff-check-cases``
     - 91 s
   * - ``make handoff-sdf-signoff``
     - 130 s
   * - ``make ci-handoff``
     - 12 min 1 s

Not run: the timed simulations on release 1.1's top, so the default
hand-off's SDF equals the file of the timed runs' writer but was not
simulated; ``make ci`` from a clean clone. The timed runs' own default top
is still the ECO's (checks/timed.mk), so on release 2.0 ``make sdf`` and
the timed runs must take build/top, or the read-back fails on the SDF's
stamp.
