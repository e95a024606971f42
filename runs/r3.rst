Run r3: the partition routed to GDS, the top stopped at global route
=====================================================================

Run r3 took ``mpc_part`` from the RTL of commit 97ccb31 through the whole
flow of commit 517bfdf to a routed, filled GDS in 58 s on 8 threads. Run
hb2f took the top through its clock tree to global route with the same
scripts.

Partition
---------

The first tree stopped at the 50 um strips under the macros, which were
then still fenced: the tree builder placed no buffer inside them, so the
leaves reached over 300 um of wire, with edges of 0.5 ns and 1.1 ns of
skew. The strips are lifted before the tree, and the root buffer is fixed
on the row below the shape memory's strip, on the column's centre line.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after routing, extracted
     - limit
   * - setup slack, slow
     - +0.902 ns
     - +0.930 ns
     - 0
   * - hold slack, fast
     - +0.100 ns
     - +0.099 ns
     - 0
   * - clock insertion, slow
     - 1.622 ns
     - 1.577 ns
     - 2.7 ns
   * - skew of mean arrivals, slow
     - 0.080 ns
     - 0.142 ns
     - 0.6 ns
   * - hold cells
     - 521, 0.95% of cell area
     -
     - 10%
   * - router markers, antenna nets
     -
     - 0, 0
     - 0

The worst setup path after routing runs inside the multipath-state update
(``u_mp_state/step_q[0]`` to ``blend_sum_q[25]``), and the worst hold path
is the NCO output register to its port. Sign-off's own checks on this
layout are in runs/signoff_mpc_part.rst.

Top
---

The top's tree reached the four partition pins within 1 ps of each other
(0.858 to 0.859 ns at the slow corner) and held its own registers to the
partitions' latency (2.353 ns against 2.389 ns). Global routing then
stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          143178         57238           39.98%             0 / 10 / 2689
   Metal3          263114        147578           56.09%             9 /  0 / 22836
   Metal4          412990        120477           29.17%             0 /  3 / 617
   Metal5          502763        233500           46.44%             3 /  0 / 7114
   Total          1322045        558793           42.27%            12 / 13 / 33256

Most of the overflow is on Metal3 and Metal5, the two horizontal layers,
in the middle third of the band, where the east-west dump, NCO and
estimate buses cross the register-access block (52,000 um2) and the model
lookup (33,000 um2), beside model 2. A band of 504 um in a scratch run
left 20,801 tracks of overflow with the same layer shares, so height alone
does not cure it. The next run has to take east-west wiring out of the
band's middle: each partition's 64-bit read-back and signature buses can be
selected next to its own pin group, and the register-access block can move
off the bus corridor.

Not run at the top: detailed routing, DRC, LVS and sign-off.
