Run r4: both levels routed to GDS
=================================

Run r4 built both levels from the RTL of commit 27d6705 with the flow of
commit c54cbad (the record and table land in a later commit, 67fb819, with
the same flow), from synthesis to GDS and the partition's views, in 2 min
17 s on 8 threads (``make back-top``). It is the first routed top.

Cause of the top's overflow
---------------------------

Run hb2f stopped at global route with 33,256 tracks of overflow. Scratch runs
at global route traced it to three causes, in this order of weight.

1. Read-back buses. Every partition returned 64 bits of register data and 64
   bits of BIST signature, and every model 32 and 32, all to the control
   block in the middle of the band: 768 wires across the band's middle third.
   The top now captures read data and signatures next to each column of two
   partitions and two models (``mpc_readback``), so 160 wires a column reach
   the control block.
2. Capacity held back. Global-route adjustments of 0.65 on Metal2 and 0.5 on
   Metal3, which suit the partitions' dense logic, took half of Metal3 from a
   band whose wiring is long buses. The top now holds back 0.3 on Metal2 and
   0.15 above.
3. Model strips in front of partition pins. The centre pin group filled 35 to
   65% of the partition's port edge, so each model's strip stood in front of
   dump or estimate pins, and a strip between a macro and a partition has
   exits only at its ends. The partition's pins now keep two windows free
   (dump and NCO at 1 to 14% of the edge, the centre group at 42 to 58%,
   estimates at 86 to 99%), and the models face those windows. A 20 um
   channel between each strip and its partition lets the strip's wires leave
   sideways, and the band grew from 420 um to 504 um.

The models' Metal5 straps now run at a 40 um pitch, and their sides keep
clear of the TopMetal1 strap pairs: a first detailed route of this floorplan
left four violations on VDD (Metal5 spacing, TopVia1 minimum cut) where a
strap pair covered the end of the macro grid's straps.

.. list-table::
   :header-rows: 1

   * - change, scratch run at global route
     - overflow (tracks)
   * - hb2f, band 420 um
     - 33,256
   * - adjustments 0.3 / 0.15 / 0.15 / 0.15
     - 8,544
   * - and band 504 um
     - 288
   * - and read-back by column (commit 27d6705)
     - 79
   * - and the models' straps at a 40 um pitch
     - 49
   * - and the pin windows, models 40 um from the centre group
     - 4 to 6
   * - and the 20 um channels, sides clear of the strap pairs (r4)
     - 5

The five tracks left are single tracks on Metal2 and Metal4 at the models'
corners. The global-route stage of the top accepts up to 10 such tracks
(``overflow_limit``), and the detailed router then closed with no marker.

Results
-------

.. code-block:: text

   muang_mpc, global route
   Metal2  341335  64424  18.87%  0 / 1 / 2
   Metal3  529726 127758  24.12%  0 / 0 / 0
   Metal4  410034  87226  21.27%  0 / 1 / 3
   Metal5  587898 189471  32.23%  0 / 0 / 0
   detailed route: 6 s, 0 violations

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - ``mpc_part``
     - ``muang_mpc``
     - limit
   * - setup slack, slow
     - +1.100 ns
     - +1.443 ns
     - 0
   * - hold slack, fast
     - +0.069 ns
     - +0.059 ns
     - 0
   * - clock insertion, slow
     - 1.693 ns
     - 2.505 ns (2.340 ns to the partitions' registers)
     - 2.7 ns, 5.1 ns through the hierarchy
   * - skew, slow
     - 0.235 ns
     - 0.151 ns (spread of means over the block)
     - 0.6 ns, 0.8 ns
   * - cells
     - 38,636
     - 31,693
     -
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
     - 0

The die is 3,530.6 x 2,853.9 um. The flow's own figures above come from its
stage reports; sign-off's figures for the same layouts are in
runs/signoff_mpc_part.rst and runs/signoff_muang_mpc.rst.
