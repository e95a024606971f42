Release 2.0 against release 1.2 in functional mode
==================================================

Release 2.0 must behave as release 1.2 did whenever ``test_mode`` and
``scan_en`` are low. The reference is release 1.2's RTL as it was shipped,
the RTL of commit 6f08137 with the ECO's two patches, frozen in
checks/formal/release12 (``make check-release12-copy`` finds it equal to what
the commit and patches give, and its case finds a changed line). The
partition is compared whole, with its three memories compared at their pins,
and the top with its four partitions and its four memories as black boxes.
Both jobs hold ``test_mode`` and ``scan_en`` at 0 and compare every output,
``scan_out`` included, and every pin of every box. The top's job lists its
three clocks with the control rule off, as the top's own proof does, so
glitches and clock crossings are left to sign-off.

Method
------

The equivalence checker takes a netlist of library cells as its candidate
and refuses RTL there, so each release is synthesized with the flow's
synthesis script, which also writes the stages that guide the checker. A
level then passes in three steps:

#. release 1.2's netlist against release 1.2's RTL;
#. release 2.0's netlist against release 2.0's RTL;
#. release 2.0's netlist against release 1.2's netlist, and the other way
   round.

Every step runs in the checker's ``replace`` mode, where each power-up of the
candidate must act as one power-up of the reference, and its result is
checked by the checker's own proof checker. Steps 1 and 3 together show that
every behaviour of release 2.0's netlist is one of release 1.2's RTL, and
steps 2 and 3 show the same of release 1.2's netlist and release 2.0's RTL.
What the two netlists settle and the RTL leaves open (an x, a register that
no reset sets) is not compared in the RTL.

A first version compared one release's RTL directly with the other release's
netlist. On release 2.0's partition both directions ended with no answer
after the budget of 1,200 s on two threads, with 867 compare points of the
lanes' sums and the back end's context registers open, because the stages of
one release's synthesis do not guide a proof against the other release's
RTL. The same jobs passed in about 130 s while the partition's RTL was still
release 1.2's. The netlists of the two releases, by contrast, come from the
same script and compare in a second or two.

Results
-------

All runs used two threads (``NUM_THREADS=2``, ``EQUIV_RELEASE_THREADS=2``).
Times are wall-clock seconds of the whole step, synthesis included.

.. list-table::
   :header-rows: 1

   * - RTL compared with release 1.2
     - level
     - netlist against own RTL (1.2, 2.0)
     - netlists both ways
     - result
     - time (s)
   * - main before release 2.0 (commit 917e19e, release 1.3's RTL)
     - partition
     - pass, pass
     - pass, pass
     - pass
     - 244
   * - main before release 2.0
     - top
     - pass, pass
     - fail, fail
     - fail, as expected
     - 26
   * - release 2.0 (main at commit d1692d1)
     - partition
     - pass, pass
     - pass, pass
     - pass
     - 232
   * - release 2.0
     - top
     - pass, pass
     - pass, pass
     - pass
     - 16
   * - release 2.0 with the partition's new port budgets (main at commit
       badada9)
     - partition
     - pass, pass
     - pass, pass
     - pass
     - 220
   * - release 2.0 with the new budgets
     - top
     - pass, pass
     - pass, pass
     - pass
     - 15

``make check-equiv-release`` took 270 s on the RTL before release 2.0, and
248 s and 235 s on release 2.0's (the constraints, which synthesis reads,
changed between these two runs). Release 1.3's top lacks the ECO's change, and the
checker finds the difference at the BIST signature select that the TAP's
start word drives into each partition::

  release-netlists-top-20: FAIL, NOT-EQUIVALENT (exit 1), 160 outputs and 1612 box pins compared
    golden u_part0.bist_sig_sel[1], candidate u_part0.bist_sig_sel[1], 1504 frames
  release-netlists-top-12: FAIL, NOT-EQUIVALENT (exit 1), 160 outputs and 1612 box pins compared
    golden u_part0.bist_sig_sel[0], candidate u_part0.bist_sig_sel[0], 14 frames

On release 2.0 the partition compares 268 output bits and 848 memory pins,
the top 160 output bits and 1,612 pins of its boxes. Release 2.0's partition
netlist holds three more storage elements than release 1.2's (4,667 against
4,664), the latches of the read-data clock gates, which the checker pairs
with no register of release 1.2 and still proves equal with ``test_mode``
and ``scan_en`` low.

Bad case
--------

``make check-equiv-release-case`` inverts bit 0 of the model memory's
configuration address in a copy of the partition's register unit
(``ms_cfg_addr``). Both netlists still match their own RTL, and the netlist
comparison fails as it must, in 271 s for the whole target on release 2.0's
RTL at commit d1692d1 and in 236 s at commit badada9::

  release-netlists-case: failed as expected, NOT-EQUIVALENT (exit 1), 268 outputs and 848 box pins compared
    golden u_back/u_mp_state_mem/u_macro.A_ADDR[0], candidate u_back/u_mp_state_mem/u_macro.A_ADDR[0], 16 frames

On the RTL before release 2.0 the first version of the case took 65 s and
failed at the same pin.

Not checked
-----------

The scan modes are outside these proofs, as are glitches and clock crossings
at the top. The placed netlists are proved against their RTL by the flow's
own equivalence targets, not here. The copy check needs the repository's
history and fails without it, while the proofs themselves read only the
frozen copy.
