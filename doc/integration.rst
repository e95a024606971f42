Muang-MPC integration
=====================

Muang-MPC is delivered as one hard block, ``muang_mpc``, for IHP SG13G2 with a
single supply (``VDD``, ``VSS``, 1.20 V nominal). Four hardened partitions
stand in the corners of the block, and the top's own logic and the four
model memories fill the band between them. The block's ports and their
behaviour are in the interface description (Muang-MPC interface, section
Ports of the block). A figure that comes from a run of the flow or of
sign-off names that run in parentheses: r7 for the layouts of release
1.1, so_part9 and so_top6 for the sign-off of the partition and the top on
them. Release 1.2 is the same block with a metal-only change of nine nets in
the top (Muang-MPC engineering change of release 1.2): its outline, pins,
placement, clock tree and partitions are those of run r7, its top is signed
off in run so_eco1, and the figures below hold for both releases unless a
line names so_eco1. Release 2.2 was laid out again from its RTL on release
1.1's outlines (run r9, with an ECO stage at the top) and signed off in run
release22b. Its pins are those of doc/pins, from run r9. A figure below
that names r7, so_part9, so_top6 or so_eco1 is release 1.1's or 1.2's and
was not measured again on release 2.2.

Outline and placement
---------------------

The die is |die_width| wide and |die_height| high, with its origin at the
south-west corner. It was signed off as drawn, in orientation N, and each
interface has its pins on one edge: the correlator on the west edge, the
navigation processor on the east edge, the register ring and the TAP on the
north edge, and the test ports on the south edge. The block is placed with
each of these edges toward its partner.

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
     - chip wires over the block
   * - Metal1
     - cell rails, cells
     - none
   * - Metal2 to Metal5
     - signal routing, the macros' supply pins and straps
     - none
   * - TopMetal1
     - the partitions' supply straps (north to south), the band's straps, and
       two bars of each rail along the north and south edges
     - none
   * - TopMetal2
     - supply straps, north to south over the full height, above the
       TopMetal1 straps
     - north to south only, in the gaps between strap pairs

The TopMetal2 straps come in pairs 10 um apart at a 60 um pitch, which
leaves gaps of 46 um between pairs and 6 um inside a pair. A chip wire in a
gap keeps the kit's TopMetal2 spacing to the straps (5 um next to a line
wider than 5 um, TM2.bR). Because the straps span the whole height, no chip
wire can cross the block from west to east on any layer. TopMetal2 is the
kit's horizontal layer, so the chip's own TopMetal2 grid stops at the
block's edges and feeds it through the taps (section Power).

The block has no halo of its own. Its pins, its TopMetal1 bars and its
TopMetal2 taps reach the die edge, so the chip keeps its cells and its own
supply shapes far enough from the pin windows below to route into them on
the pins' layers.

Pins
----

The block has |pin_count| signal pins, each a 0.20 um wide shape that
reaches 0.72 um into the die on Metal2 to Metal5. The floorplan places them
within windows, and the bits of a bus are not in order along the edge. The tables give each bus with its span along the edge (run
|pin_run|), and doc/pins/muang_mpc_pins.txt lists every pin in order along
its edge with its layer and coordinates.

.. include:: pins/edges.rst

Power
-----

Supply taps
~~~~~~~~~~~

Each rail has six taps on TopMetal2, three on the north edge and three on
the south edge. A tap is the end of a TopMetal2 strap, 4 um
wide, reaching 35 um into the die over the two TopMetal1 bars of the rails,
which join every strap of their rail. The straps are joined by TopVia2 arrays
to the TopMetal1 straps below them, and through those to the partitions'
supply pins and the band's grid. The chip connects its grid to all twelve
taps, as the IR figures below assume.

.. include:: pins/taps.rst

Power and current
~~~~~~~~~~~~~~~~~

Power is that of the typical corner (1.20 V, 25 C) with extracted wires.

.. list-table::
   :header-rows: 1

   * - condition
     - block
     - each partition
     - the top's own logic
     - current a rail
   * - full load
     - |power_load|
     - |power_load_part|
     - |power_load_top|
     - |current_load|
   * - 1.25 times full load
     - |power_margin|
     -
     -
     - |current_margin|
   * - scan shift
     - |power_shift|
     - |power_shift_part|
     - |power_shift_top|
     - |current_shift|

Full load is sign-off's figure for the testbench's workload run, in which
every antenna receives 40 dumps back to back, taken over that traffic
alone (|traffic_share|). A dump every 512 cycles on every antenna is above
the full load of 128 channels in a 1 ms epoch (section Not run or not
verified). The row at 1.25 times full load is full load scaled by 1.25.
Scan shift is the project's own IR check (``make
check-ir``), in which every register output and scan input toggles once in
every 40 ns cycle.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 2% a rail (24 mV) from the chip's
supply to any cell, at 1.25 times full load and in scan shift (Muang-MPC
plan, section Power grid). Within the block each level is checked on its
own, the partition from its TopMetal1 pins and the top from its taps, both
with ideal supplies, and the top's analysis draws each partition's power at
the partition's pins. The block's drop is therefore given as the sum of the
partition's and the top's worst drops. The sum is pessimistic, because the
two worst points need not lie on one path. The figures at 1.25 times full
load are those at full load scaled by 1.25, as a static drop scales with the
current.

.. list-table::
   :header-rows: 1

   * - condition
     - rail
     - partition
     - top
     - block (sum)
     - left to the chip up to the taps
   * - full load
     - ``VDD``
     - |ir_load_part_vdd|
     - |ir_load_top_vdd|
     - |ir_load_vdd|
     -
   * - full load
     - ``VSS``
     - |ir_load_part_vss|
     - |ir_load_top_vss|
     - |ir_load_vss|
     -
   * - 1.25 times full load
     - ``VDD``
     - |ir_margin_part_vdd|
     - |ir_margin_top_vdd|
     - |ir_margin_vdd|
     - |ir_margin_left_vdd|
   * - 1.25 times full load
     - ``VSS``
     - |ir_margin_part_vss|
     - |ir_margin_top_vss|
     - |ir_margin_vss|
     - |ir_margin_left_vss|
   * - scan shift
     - ``VDD``
     - |ir_shift_part_vdd|
     - |ir_shift_top_vdd|
     - |ir_shift_vdd|
     - |ir_shift_left_vdd|
   * - scan shift
     - ``VSS``
     - |ir_shift_part_vss|
     - |ir_shift_top_vss|
     - |ir_shift_vss|
     - |ir_shift_left_vss|

Scan shift on ``VDD`` leaves the chip the least: its grid from the supply
to the taps may drop at most |ir_chip_share|. The project's split of the
limit is 0.6% for a partition and 0.9% for the top at full load, 1.875%
together at 1.25 times full load (Muang-MPC plan, section Power grid). A block at those limits
would leave the chip 0.125% at 1.25 times full load and 0.5% in scan shift,
where the own check holds each level to the same two limits. The present
layouts use much less, as the table shows.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - domain
   * - ``clk_core``
     - |pin_clk_core|
     - 8.695 ns (115 MHz), 40 ns in scan shift
     - partitions, models, merges, register access, BIST
   * - ``clk_ring``
     - |pin_clk_ring|
     - 40 ns (25 MHz)
     - ring node
   * - ``tck``
     - |pin_tck|
     - 50 ns (20 MHz)
     - TAP

The three clocks are asynchronous except in scan shift (Scan chains, section
Shift). ``clk_core`` runs from its pin along the band to a root at its
centre, whose two arms feed the partitions at equal delay, and the top's own
registers are delayed to the partitions' internal latency.

The chip balances its own interface registers against the mean clock
arrival at the block's port registers, which the port budgets below count
from. The arrival is measured from the block's clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the port registers, slow / typical / fast
     - port registers
     - spread about the mean, slow
   * - ``clk_core``
     - |arrival_core|
     - |ports_core|
     - |spread_core|
   * - ``clk_ring``
     - |arrival_ring|
     - |ports_ring|
     - |spread_ring|
   * - ``tck``
     - |arrival_tck|
     - |ports_tck|
     - |spread_tck|

Inside the block, ``clk_core`` reaches its registers with at most
|insertion_block| from the pin and |skew_block| of skew at the slow corner
in every mode. Of that, a partition's own tree takes at most
|insertion_part| from the partition's pin, with |skew_part| of skew.

Port budgets
------------

The constraints (constraints/muang_mpc.sdc) give every data port a budget
outside the block, counted from the clock edge at the register whose
arrival is nearest the mean arrival of its clock's port registers. An input
budget is the most that the chip's launching register and wire may take
after that edge, and an output budget is the most that the chip's wire and
the setup of its capturing register may take. The minimum of 0 ns is the
hold side. An input from the chip must not change before that edge, and on
an output the chip's wire must cover the hold time of its capturing
register. The inputs are driven by ``sg13g2_buf_4``, and each output carries 10 fF.
Uncertainty is 0.26 ns for setup and 0.05 ns for hold, with 5% derates on
cells and wires.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - correlator, west
     - ``dumpN_valid``, ``dumpN_data``, ``nco_ready`` in, ``dumpN_ready``,
       ``nco_valid``, ``nco_data`` out
     - ``clk_core``
     - 3.9 ns of 8.695 ns
   * - navigation processor, east
     - ``est_ready`` in, ``est_valid``, ``est_data`` out
     - ``clk_core``
     - 4.3 ns of 8.695 ns
   * - register ring, north
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - ``clk_ring``
     - 16.0 ns of 40 ns
   * - TAP, north
     - ``tms``, ``tdi`` in, ``tdo`` out
     - ``tck``
     - 20.0 ns of 50 ns, ``tdo`` launched on the falling edge
   * - test, south
     - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - ``clk_core``
     - 16.0 ns of 40 ns in shift, 3.9 ns otherwise, ``scan_out`` not timed
       outside shift
   * - resets
     - ``rst_core_n``
     - ``clk_core``
     - asynchronous, bounded at 8 ns, a timed input of 16.0 ns in shift, held
       high in capture
   * - resets
     - ``rst_ring_n``, ``trst_n``
     -
     - asynchronous, bounded at 8 ns
   * - test
     - ``test_mode``
     -
     - static

No chip-level path crosses between the block's clocks. Sign-off timed the
top with these budgets in all four modes. Its worst setup slack,
|slack_port|, is on a path from ``scan_in[3]``, and the chip must keep
within the budgets.

The hand-off folder holds these budgets as plain SDC of each mode and
corner (section Hand-off views).

Resets
------

The three resets, their minimum lengths and what each does alone are in
the interface description (Muang-MPC interface, section Resets). They are
independent of each other. ``rst_core_n`` needs ``clk_core`` running for its
whole length. The block retimes both of its edges through its own
synchronizer, and the constraints treat it as asynchronous with an 8 ns
bound. ``trst_n`` acts
directly, with ``tms`` high while it rises. A memory BIST started through the
TAP needs the core domain out of reset (Muang-MPC TAP procedures). In test
modes the top's resets act directly and a partition's core reset four
``clk_core`` edges later (Muang-MPC interface, section Resets).

Hand-off views
--------------

``make handoff`` writes the views of both levels to build/handoff, a folder
for each design, with a manifest that lists every file with its checksum
and its source, and the figures of the read-back. Every timing view rests
on sign-off's parasitics of the signed-off layouts. The SPEF of each corner
is sign-off's own file, copied unchanged, the Liberty views and the
constraints are timed on it, and the SDF is the file that the timed
simulations read. Sign-off extracts each level once with the kit's rules
and writes that extraction for each corner with its capacitance scaled,
by 1.12 at the slow corner and 0.88 at the fast one.

The top is release 2.2's, from build/top and its sign-off in
build/signoff/muang_mpc. ``make handoff HANDOFF_TOP=eco`` hands over the
ECO's top of releases 1.2 and 1.3 instead, from build/eco and
build/signoff/muang_mpc_eco. The partition comes from build/part and
build/signoff/mpc_part in both cases.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - source
   * - ``DESIGN.gds``, ``DESIGN.lef``
     - the layout with every cell it places, and its abstract with pins,
       obstructions and supply pins
     - the routed layout
   * - ``DESIGN.v``, ``DESIGN_pg.v``
     - the netlist without supply pins, fill or decap cells, and the one with
       supply pins and every physical cell
     - the routed layout
   * - ``DESIGN_CORNER.spef``
     - parasitics of the corner
     - sign-off's parasitics of the corner, copied
   * - ``DESIGN_CORNER.lib``
     - Liberty timing view of the corner
     - the routed layout timed on sign-off's parasitics of the corner
   * - ``DESIGN_CORNER.sdf``
     - SDF of the corner, the top's flat
     - the timed simulations' SDF, copied
   * - ``DESIGN_MODE_CORNER.sdc``
     - constraints of the mode (func, shift, capture, bist) at the corner
     - the project's constraints evaluated on sign-off's parasitics of the
       corner

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session that loads its own corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. It holds the arcs of every mode. Both levels' views are
written with ``test_mode`` and ``scan_en`` free: the partition's in its
constraints' own abstract mode, the top's from its constraints read in shift
mode with the case analysis of the two taken out, which also times
``rst_core_n`` as a data input. No arc carries a condition, so a case
analysis at the chip removes only the arcs of the pin that it ties, and the
arcs of the other pins stay those of the most demanding mode.

.. list-table:: Arcs of the top's views
   :header-rows: 1

   * - ports
     - arcs
     - used in
   * - data ports of the correlator, the navigation processor, the ring and
       the TAP
     - setup and hold, or clock to output, at their own clock
     - every mode
   * - ``scan_in``
     - setup and hold at ``clk_core``, and at ``clk_ring`` for
       ``scan_in[21]`` to ``scan_in[23]``, the scan inputs of each chain's
       first register
     - shift
   * - ``scan_en``
     - setup and hold at ``clk_core`` and ``clk_ring``
     - shift, held at 0 in the other modes
   * - ``scan_out``
     - clock to output from the falling edge of ``clk_core``, through each
       chain's lockup latch
     - shift, not strobed in the other modes
   * - ``rst_core_n``
     - setup and hold at ``clk_core`` and ``clk_ring``, over the direct
       reset paths of test mode as well
     - shift as a timed input, held high in capture, asynchronous in func
       and bist
   * - ``rst_ring_n``, ``trst_n``
     - setup at their own clock
     - asynchronous in every mode
   * - ``test_mode``
     - setup and hold at ``clk_core`` and ``clk_ring``, and a
       combinational arc to every ``scan_out``
     - none, static

.. list-table:: Scan arcs of the top's views (run handoff20)
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - ``scan_en`` setup and hold at ``clk_core``
     - 15.88 / 1.45 ns
     - 5.80 / 0.70 ns
   * - ``scan_en`` setup and hold at ``clk_ring``
     - 1.40 / 0.76 ns
     - 0.47 / 0.39 ns
   * - ``scan_in`` setup at ``clk_core``, ``clk_ring``
     - -0.96 to 1.24 ns, -1.51 to -1.40 ns
     - -0.48 to 0.32 ns, -0.62 to -0.57 ns
   * - ``scan_out`` from the falling edge of ``clk_core``, earliest to
       latest
     - 3.36 to 4.86 ns
     - 1.44 to 2.00 ns

The read-back compares the top's view with the routed top under the same
constraints, once in the setting that the view is written in and once in
each mode. In the first every port path must agree within 2% or 10 ps, and
no arc may lack a path or a path an arc. In a mode every routed path must
have an arc, and no arc may be more optimistic than that limit.

.. list-table:: Top's view against the routed top (run handoff20)
   :header-rows: 1

   * - mode
     - view pessimistic by, slow / fast
     - at
   * - func, bist
     - 4.47 / 1.57 ns
     - ``rst_core_n``, whose arc is that of the direct reset paths of test
       mode. ``rst_ring_n`` is 1.08 / 0.42 ns pessimistic, every other port
       5.8 / 1.5 ps.
   * - shift
     - 5.7 / 1.5 ps
     - ``dump1_ready`` / ``scan_out[19]``
   * - capture
     - 5.8 / 1.5 ps
     - ``dump1_ready`` / ``scan_out[19]``

To time chip-level scan against the views, the integrator sets the block's
pins as the tester drives them and keeps the clocks of the mode:

* Shift: ``test_mode`` tied to 1 and ``scan_en`` free, ``clk_core`` and
  ``clk_ring`` in phase at 40 ns and timed as one clock, ``tck``
  independent. ``scan_in``, ``scan_en`` and ``rst_core_n`` are timed inputs
  against the arcs above, and ``scan_out`` is launched on the falling edge
  of ``clk_core``.
* Capture: ``test_mode`` tied to 1, ``scan_en`` to 0 and ``rst_core_n`` to 1,
  at 8.695 ns. ``scan_out`` is not strobed.
* Func and bist: ``test_mode`` and ``scan_en`` tied to 0. The three resets
  are asynchronous with the bound of 8 ns, as the block's own constraints
  treat them, because their arcs in the view include the paths of test
  mode.

The SDC of each mode in the hand-off folder gives the budgets that the
block assumes in that mode.

Constraints
~~~~~~~~~~~

The hand-off SDC holds the project's constraints of each mode and corner,
evaluated on the routed layout with sign-off's parasitics of the corner, and
carries every exception with its reason. Each file names the reference
register of each clock and that register's early and late clock arrival in
its header. The project's constraints count a port's budget from the clock
at that register's pin, and the timer then credits the clock path that the
port's path shares with it. A plain SDC names no pin inside the block, so
each budget is written as a number: the budget plus the reference's arrival,
less that credit. The credit of a port is the least among its ten worst
paths, and the port's own worst path is one of them, so no port reads looser
than under the project's constraints. Ports of one constraint with different
credits get a line each, and every number is rounded to 0.1 ps on the tight
side.

The read-back times every port under the project's constraints on the
routed layout and under the hand-off file alone on the hand-off netlist,
with the same parasitics, setup at the slow corner and hold at the fast
one. It allows no optimism at all and 1 ps of pessimism. Release 1.2's
files were up to 0.236 ns pessimistic (``ring_out_data[14]``, slow), the
credit that they did not carry.

.. list-table:: Hand-off SDC against the project's constraints, most pessimistic port (run handoff20)
   :header-rows: 1

   * - design
     - check
     - func
     - shift
     - capture
     - bist
   * - ``mpc_part``
     - setup, slow
     - 0.16 ps
     - 0.16 ps
     - 0.16 ps
     - 0.16 ps
   * - ``mpc_part``
     - hold, fast
     - 0.16 ps
     - 0.20 ps
     - 0.16 ps
     - 0.16 ps
   * - ``muang_mpc``
     - setup, slow
     - 0.22 ps
     - 0.22 ps
     - 0.22 ps
     - 0.22 ps
   * - ``muang_mpc``
     - hold, fast
     - 0.17 ps
     - 0.17 ps
     - 0.17 ps
     - 0.17 ps

No port of either level is optimistic in any mode or corner.

SDF
~~~

The SDF of each corner is the file that the timed simulations read, copied
unchanged from build/checks/timed/sdf. The timed runs simulate the slow and
fast files. The typical one is written by the same writer and is not
simulated. Each is written from the routed netlists and sign-off's
parasitics, so it agrees with the SPEF beside it. It holds the corner's own
delays, without the on-chip variation of the constraints, with ``test_mode``
and ``scan_en`` free so that every arc of every mode has its delay, and with
the same value as minimum and maximum. The top's SDF is flat: it holds the
partition's netlist and parasitics under ``u_part0`` to ``u_part3``, and its
scope is the instance of ``muang_mpc``, with both netlists read. Each
memory's BIST read arc carries the delay of its ``A_CLK`` read arc, which
the memories' timing views lack.

The read-back first requires each SPEF to equal sign-off's file of its
corner and each SDF to equal the timed runs' file, byte for byte, and the
stamp that the timed runs' writer keeps beside each SDF to name the routed
netlists and sign-off's SPEFs that the hand-off holds. It then parses each
file and requires its design, the corner's supply and temperature, every
instance of the netlists that has timing arcs with its cell (149,380 at the
top, 32,291 in the partition), and the delays of the arcs along the worst
paths of named points, clock paths included, to agree with the timer on the
hand-off netlist and SPEF within 0.1 ps. The points are ``est_valid``,
``ring_out_data[14]``, ``tdo``, ``dump0_data[0]``, ``u_part0/nco_valid`` and
``u_part3/est_data[0]`` at the top (184 arcs, the partition's included), and
``cfg_rdata[18]``, ``bist_idle``, ``est_valid``, ``dump_data[0]`` and
``mdl_rsp_data[0]`` in the partition (61 arcs). On run handoff20 every value
agrees within 0.05 ps, half the last of the file's four decimals.

Until release 1.3 the hand-off's parasitics were the flow's own
extraction, whose named paths read up to 3.6% shorter at the slow corner
and 10.6% at the fast one than sign-off's (run handoff13). On run
handoff20 ``make handoff-sdf-signoff`` finds no difference on any named
path at any corner.

Not run or not verified
-----------------------

* Full-load power is measured over the workload run's sustained traffic
  (|traffic_share|), where every antenna receives a dump every 512 cycles.
  That is more than the full load of 128 channels in a 1 ms epoch (one dump
  every 898 cycles), so the figure and its IR drop are high by an amount
  that was not measured.
* Only static IR drop was analysed. No dynamic drop, and no current density
  in the taps, straps or vias, was checked, and sign-off does not judge
  current density.
* The power and IR drop of at-speed capture cycles were not analysed. The
  shift figures are at 40 ns.
* The chip's grid and the block's were never solved together, and the
  block's share is the sum of two separately computed worst drops.
* The port budgets are assumptions of the block. Nothing here checks that
  the chip meets them.
* The typical SDF is not simulated. Sign-off's slow and fast parasitics
  are one extraction with the capacitance scaled, and the resistance is
  that of the extraction at every corner.
* The top was built against the partition's views from the flow's own
  extraction, and the hand-off's partition views are timed on sign-off's
  parasitics, so the two differ. The read-back compares the top's view
  with its routed netlist on the hand-off's partition views.
* The Liberty views carry no mode conditions, so in func and bist the top's
  view asks up to 4.43 ns more of ``rst_core_n`` than the functional paths
  need. Only the top's view is compared with its routed netlist, the
  partition's is not.
* No antenna figures for the pins are given here, so the chip's antenna
  check of its wires into the block's pins rests on its own data.
* The figures come from run r7. A later run of the flow changes the
  placement, the routing and every figure that names a run, and the pin
  and tap tables are written again by ``make pin-doc``.

.. figures of the layouts, with the run each comes from

.. |power_load| replace:: 92.68 mW (so_top6)
.. |power_load_part| replace:: 19.19 mW (so_part9)
.. |power_load_top| replace:: 15.92 mW (so_top6 less four partitions)
.. |current_load| replace:: 77.2 mA
.. |power_margin| replace:: 115.86 mW
.. |current_margin| replace:: 96.5 mA
.. |power_shift| replace:: 128.50 mW (``check-ir``, r7)
.. |power_shift_part| replace:: 26.70 mW (``check-ir``, r7)
.. |power_shift_top| replace:: 21.70 mW (``check-ir``, r7)
.. |current_shift| replace:: 107.1 mA
.. |traffic_share| replace:: 180.0 us of 495.6 us, so_top6

.. |ir_load_part_vdd| replace:: 0.033% (so_part9)
.. |ir_load_part_vss| replace:: 0.030% (so_part9)
.. |ir_load_top_vdd| replace:: 0.455% (so_top6)
.. |ir_load_top_vss| replace:: 0.457% (so_top6)
.. |ir_load_vdd| replace:: 0.488%
.. |ir_load_vss| replace:: 0.487%
.. |ir_margin_part_vdd| replace:: 0.041%
.. |ir_margin_part_vss| replace:: 0.038%
.. |ir_margin_top_vdd| replace:: 0.568%
.. |ir_margin_top_vss| replace:: 0.572%
.. |ir_margin_vdd| replace:: 0.609%
.. |ir_margin_vss| replace:: 0.609%
.. |ir_margin_left_vdd| replace:: 1.391% (16.7 mV)
.. |ir_margin_left_vss| replace:: 1.391% (16.7 mV)
.. |ir_shift_part_vdd| replace:: 0.097% (``check-ir``, r7)
.. |ir_shift_part_vss| replace:: 0.079% (``check-ir``, r7)
.. |ir_shift_top_vdd| replace:: 0.735% (``check-ir``, r7)
.. |ir_shift_top_vss| replace:: 0.738% (``check-ir``, r7)
.. |ir_shift_vdd| replace:: 0.832%
.. |ir_shift_vss| replace:: 0.817%
.. |ir_shift_left_vdd| replace:: 1.168% (14.0 mV)
.. |ir_shift_left_vss| replace:: 1.183% (14.2 mV)
.. |ir_chip_share| replace:: 1.168%, 14.0 mV (r7)

.. |arrival_core| replace:: 2.487 / 1.586 / 1.083 ns (so_top6)
.. |arrival_ring| replace:: 2.441 / 1.514 / 1.013 ns (so_top6)
.. |arrival_tck| replace:: 0.766 / 0.473 / 0.306 ns (so_top6)
.. |ports_core| replace:: 919 (so_top6)
.. |ports_ring| replace:: 37 (so_top6)
.. |ports_tck| replace:: 10 (so_top6)
.. |spread_core| replace:: 0.088 ns (so_top6)
.. |spread_ring| replace:: 0.008 ns (so_top6)
.. |spread_tck| replace:: 0.007 ns (so_top6)
.. |insertion_block| replace:: 2.619 ns (``check-clocks``, r7)
.. |skew_block| replace:: 0.378 ns (``check-clocks``, r7)
.. |insertion_part| replace:: 1.675 ns (``check-clocks``, r7)
.. |skew_part| replace:: 0.210 ns (``check-clocks``, r7)
.. |slack_port| replace:: +0.377 ns (so_top6)
