Muang-MPC plan
==============

Muang-MPC closes the carrier loops of a four-antenna survey GNSS receiver with
the multipath error removed. Each antenna has a partition (``mpc_part``,
instances ``u_part0`` to ``u_part3``) that correlates every correlator dump
with 64 stored correlation shapes, fits a direct and a reflected path to it,
turns the fit into the phase error that the reflected path adds, and runs a
second-order loop filter that emits a corrected NCO word. The top
(``muang_mpc``) holds the multipath models, the merges toward the correlator
and the navigation processor, the register ring, the TAP and the memory BIST.
The process is IHP SG13G2 with its single-port SRAMs with BIST ports. Ports,
registers and formats are in the interface description (Muang-MPC interface).

Partition datapath
------------------

A dump is one header beat and four beats of four taps on a 96-bit
valid/ready stream. Every dump passes these units in order:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ingress and framing
     - a boundary register, and behind the registered ready one waiting
       header and one spare beat; a beat that can enter its bank goes there
       in the next cycle, and ready falls only while a header waits for a
       bank; frames on the header mark
   * - dump banks
     - two banks of 16 taps, one filling while the other is projected; the
       header and the prompt tap travel on as the dump's context
   * - tap mux
     - 16:1 of the projecting bank, registered twice before it reaches the
       lanes
   * - shape reader
     - 512x64 shape memory, read data registered at the macro, 2 x
       (``LANES`` + 1) words a round; shape 0 is read again each half round
   * - lanes (``LANES`` = 2)
     - complex multiply of tap by conjugate coefficient and a 20-bit
       accumulate in one cycle, from one coefficient word and a short tail
       a lane; each lane also accumulates the shape's energy and its inner
       product with shape 0
   * - fit selector
     - the exact two-path comparison below, three digit-serial stages of five
       cycles a shape, each digit's products added in the cycle they are
       formed
   * - post-processing
     - A and B of the best fit, formed twice into one accumulator rather than
       stored, the common normalizing shift, three CORDIC passes and the
       divider
   * - multipath state and loop filter
     - one atomic read-modify-write each in their 256x64 memories, with the
       model prior from the top
   * - outputs
     - a one-word NCO register, which post-processing waits on before the
       loop filter, and a two-entry estimate buffer; a full estimate buffer
       drops the new estimate and counts it

A dump takes 16 x ceil(64 / ``LANES``) cycles, 512 at two lanes, and the
next dump follows with at most 7 cycles of turnaround, against the 898
cycles that 128 channels in a 1 ms epoch allow. ``LANES`` is 2, the accepted
value nearest 17,000 cells a partition (32,704 at two lanes, section Size).

Datapath arithmetic
-------------------

Every quantity below is an exact integer unless a shift or a limit is stated.
``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
Angles are 16-bit binary angles (a full turn is 2^16) and wrap.

Shapes
~~~~~~

Shape memory word 128 x type + 2 x shape + half holds taps 8 x half + i
(i = 0 to 7) of that shape, tap i in bits 8i+7 : 8i with the real part
``a`` in bits 8i+3 : 8i and the imaginary part ``b`` in bits 8i+7 : 8i+4,
both signed 4-bit. Shape 0 of a type is the direct path; shapes 1 to 63 are
the reflected-path delays.

Projection
~~~~~~~~~~

For a dump with taps x_t = I_t + jQ_t (t = 0 to 15) and shapes s_k,t =
a_k,t + j b_k,t of its type, the lanes compute for k = 0 to 63:

* C_k = sum over t of x_t conj(s_k,t), so Re C_k = sum(I a + Q b) and
  Im C_k = sum(Q a - I b); abs(Re C_k) and abs(Im C_k) are at most 2^17.
* E_k = sum over t of (a_k,t^2 + b_k,t^2), at most 2048.
* R_k = sum over t of s_0,t conj(s_k,t), so Re R_k = sum(a_0 a_k + b_0 b_k)
  and Im R_k = sum(b_0 a_k - a_0 b_k).

Round r of a dump gives lane j shape r x LANES + j. A lane whose shape would
be 64 or more is idle and makes no entry.

Two-path fit
~~~~~~~~~~~~

The dump is fitted as y = alpha s_0 + beta s_k for each reflected shape k.
With C_0, E_0 from shape 0:

* D_k = E_0 E_k - abs(R_k)^2
* A_k = E_k C_0 - conj(R_k) C_k, so Re A = E_k Re C_0 - (Re R Re C_k +
  Im R Im C_k) and Im A = E_k Im C_0 - (Re R Im C_k - Im R Re C_k)
* B_k = E_0 C_k - R_k C_0, so Re B = E_0 Re C_k - (Re R Re C_0 - Im R Im C_0)
  and Im B = E_0 Im C_k - (Re R Im C_0 + Im R Re C_0)
* N_k = Re A Re C_0 + Im A Im C_0 + Re B Re C_k + Im B Im C_k

alpha = A_k / D_k and beta = B_k / D_k, and N_k / D_k is the dump's power
that the fit captures, so the shape with the largest N_k / D_k leaves the
smallest residual. Shapes with D_k = 0 are not eligible. The selector takes k
= 1 to 63 in increasing order; an eligible k replaces the best b when N_k D_b
> N_b D_k (the first eligible k is taken as it is), so ties keep the lower
index. This comparison is exact: the products reach 73 bits.

With no eligible shape the estimate is flagged "no fit", the delay index is
0, A = C_0 and B = 0.

Fitting both paths together matters because neighbouring shapes overlap. With
taps a quarter chip apart, a triangular shape and a reflection of 0.5j half a
chip late, the shape of the largest single correlation is the quarter-chip
one and its phase error is 3.5 degrees against a true 14.0; the two-path fit
selects the half-chip shape and returns the true error.

Phase and amplitude
~~~~~~~~~~~~~~~~~~~

A and B share one normalizing shift: with m the largest of abs(Re A), abs(Im A),
abs(Re B) and abs(Im B), s is the smallest s >= 0 with m < 2^(15+s), and each
component is shifted by ``>>> s``. The prompt tap enters as (I << 5, Q << 5).

The vectoring CORDIC takes (x, y) with abs(x), abs(y) <= 2^15 in an 18-bit
datapath. If x < 0 it starts from (-x, -y) with z = 0x8000, else from (x, y)
with z = 0. Iteration i = 0 to 15 uses the old x and y:

* y >= 0: x += y >>> i, y -= x >>> i, z += T_i
* y < 0: x -= y >>> i, y += x >>> i, z -= T_i

with T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
(atan 2^-i as a binary angle, rounded). The magnitude is the final x (1.6468
times the length) and the angle is z.

* theta_A, mag_A: CORDIC of normalized A; mag_B: CORDIC of normalized B;
  theta_P: CORDIC of the prompt tap.
* Relative amplitude: min(floor(1024 mag_B / mag_A), 4095), and 4095 when
  mag_A is 0.
* Measured error: err_m = theta_P - theta_A.
* Weak: max(abs(Re C_0), abs(Im C_0)) is below the weak threshold (``BLEND``
  35:16).

Multipath state
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 2c
     - 11:0
     - smoothed amplitude amp_s, 1/1024 units
   * - 2c
     - 23:12
     - smoothed delay delay_s, 6 integer and 6 fraction bits
   * - 2c
     - 39:24
     - smoothed error err_s, binary angle
   * - 2c + 1
     - 31:0
     - dumps of the channel, wraps
   * - 2c + 1
     - 47:32
     - last measured error
   * - 2c + 1
     - 59:48
     - last relative amplitude

Other bits of an updated word are written as 0. For each dump the channel's
two words are read, updated and written back as one atomic step. Word 2c + 1
always counts the dump and takes the last measurement. Word 2c changes only
when the dump is not weak: with w_m and w_p the weights in ``BLEND``, each
field becomes

``s' = s + ((w_m (meas - s) + w_p (prior - s)) >>> 8)``

where the measurement is the relative amplitude, the delay index << 6 and
err_m, and the prior is the model's amplitude, delay and phase. Amplitude and
delay differences are plain signed differences, and the result is limited to
0 to 4095. Error differences are taken modulo 2^16 as signed 16-bit values,
and the result wraps.

Model interpolation
~~~~~~~~~~~~~~~~~~~

Elevation e gives row r = e[7:4] and fraction f_e = e[3:0]; azimuth a gives
column c = a[8:4] and f_a = a[3:0]. With r1 = min(r + 1, 15) and c1 = (c + 1)
mod 32, the words are v00 at (r, c), v01 at (r, c1), v10 at (r1, c) and v11
at (r1, c1), with weights g00 = (16 - f_e)(16 - f_a), g01 = (16 - f_e) f_a,
g10 = f_e (16 - f_a) and g11 = f_e f_a.

* Amplitude prior: (sum g amp) >> 8, 12 bits.
* Delay prior: (sum g delay) >> 4, 6 integer and 6 fraction bits.
* Phase prior: with d_ij = (p_ij - p_00) taken modulo 2^12 as a signed 12-bit
  value, (p_00 << 4) + ((sum g d) >>> 4), modulo 2^16.

The response on ``mdl_rsp_data`` is amplitude in 11:0, delay in 23:12 and
phase in 39:24.

Loop filter
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 2c
     - 31:0
     - frequency integrator F, signed, wraps
   * - 2c
     - 63:32
     - base NCO word N0
   * - 2c + 1
     - 31:0
     - last NCO word
   * - 2c + 1
     - 47:32
     - last corrected phase

Other bits are written as 0, and N0 is written back as it was read. The
correction is err_s after this dump's update, or 0 when the dump is weak.
The corrected phase is phi = theta_P - correction. If the signal type's
``FOLD`` bit is set and bits 15 and 14 of phi differ (phi at least a quarter
turn from 0), bit 15 of phi is inverted, so data bits of either sign give the
same phase. With the type's signed gains Kp and Ki, and with phi as a signed
16-bit value:

* F' = F + ((Ki phi) >>> 6), modulo 2^32
* NCO word = N0 + F' + ((Kp phi) >>> 2), modulo 2^32

Words 2c and 2c + 1 are written back with F', N0, the NCO word and phi, as
one atomic step. The NCO word, the estimate and the state follow the dump's
channel and signal type.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk_core``
     - ``clk_core``
     - 8.695 ns (115 MHz); 40 ns in scan shift
     - partitions, models, merges, register access, BIST
   * - ``clk_ring``
     - ``clk_ring``
     - 40 ns (25 MHz)
     - ring node, top only
   * - ``tck``
     - ``tck``
     - 50 ns (20 MHz)
     - TAP, top only

The three clocks are asynchronous in every mode but shift, where the tester
runs ``clk_core`` and ``clk_ring`` in phase at 25 MHz, so that chains cross
between them behind lockup latches. Every crossing is a two-flop synchronizer
or a handshake built on them, and the constraints bound it with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - timed
   * - func
     - 0
     - 0
     - 8.695 ns
     - normal operation
   * - shift
     - 1
     - free
     - 40 ns
     - scan shift and the functional paths at 25 MHz
   * - capture
     - 1
     - 0
     - 8.695 ns
     - at-speed capture, with ``rst_core_n`` held high
   * - bist
     - 0
     - 0
     - 8.695 ns
     - memory BIST through the macros' BIST ports

The implementation adds two modes of its own: flow, which times the
functional paths with ``scan_en`` free so that shift paths get hold repair,
and abstract, which leaves both test controls free so that the partition's
timing views hold the arcs of every mode.

Budgets
~~~~~~~

A cycle of 8.695 ns less 0.26 ns of uncertainty leaves 8.435 ns. The slowest
macro read, the 512x64 shape memory, takes 6.4 ns from clock to data at the
slow corner and 6.7 ns with the 5% derate, which leaves about 1.4 ns for the
wire and the setup of a capture register that stands in the macro's strip,
so read data is registered there with no logic in front. The four models are
read in a fixed four-cycle frame, which gives the model lookup a constant
round trip of 9 cycles against a limit of 10.

A partition's data port is one flop-to-flop hop that the top and the
partition share. The partition's constraints give the top a budget at each
port, counted from the partition's mean clock arrival: at an input, the time
by which the top's data reaches the pin, and at an output, the part of the
cycle that the top needs after the pin (the period less the uncertainty less
the top's required time there). The top's side, the margin and the
partition's share then add up to the period.

The budgets come from the flat timing of release 1.3 (run budgets): both of
its routed tops, release 1.1's and the ECO's, each with the partition's
netlist and sign-off's parasitics under all four instances, in every mode at
the slow and fast corners. A budget is the top's worst figure over the four
instances, both tops and both corners, plus a margin of at least 0.3 ns,
rounded up to 0.1 ns. Release 2.0's first top (run r8) took up to 0.23 ns
more at four interfaces and 0.01 ns of hold at the model requests, so those
budgets were derived again over all three tops with a margin of at least
0.4 ns, and the model requests' hold budget with 0.05 ns. The top built
against the partition with those budgets took more again, up to 1.1 ns at
the register access (``cfg_addr`` 5.32 ns, ``cfg_wdata`` 7.28 ns), 0.9 ns at
``nco_valid`` and 1.8 ns at ``scan_en`` in shift: the partition now registers
its inputs closer to its pins, and the top's repair spent the slack that this
left on the whole path. The top's flow therefore holds its side of the
register access to the budget less 0.6 ns (a maximum delay from the top's
registers to those partition pins, in the flow's own mode only), and the
outputs and shift budgets that it still exceeded were derived again with a
margin of at least 0.4 ns. The table gives the figures that the budgets come
from; ``make check-budgets`` reports the final ones. It is never below sign-off's least port budget of
3.0 ns (18 ns for the scan ports in shift). One budget serves each interface
and direction, except ``cfg_wdata``, which one register of the top drives to
all four partitions. The margin covers the late or early clock arrival at
which the partition's own timing counts a budget, about 0.1 ns from the
mean at the slow corner, and changes in the top's repair when it is built
again. A hold budget is the top's earliest arrival at the fast corner less
0.05 ns, rounded down to 0.05 ns and at most sign-off's 0.2 ns. Outputs and
scan ports keep a hold budget of 0, which release 1.3's tops allow by at
least 0.07 ns. Release 2.0's first top needed 0.01 ns of hold from the
partition at ``mdl_req_valid``, so the model requests' hold budget is
-0.1 ns: the partition's own hold check then keeps them 0.1 ns past its
clock edge.

.. list-table:: Port budgets (run budgets; periods 8.695 ns, and 40 ns in shift)
   :header-rows: 1

   * - interface
     - ports
     - modes
     - top's worst (ns)
     - margin (ns)
     - budget (ns)
     - partition's share (ns)
     - top's hold figure (ns)
     - hold budget (ns)
   * - reset
     - ``rst_core_n`` in
     - func, bist
     - 3.87
     - 0.33
     - 4.2
     - 4.50
     - 0.84
     - 0.2
   * - dump stream
     - ``dump_valid``, ``dump_data`` in
     - all
     - 2.04
     - 0.96
     - 3.0
     - 5.70
     - 0.12
     - 0.05
   * - dump stream
     - ``dump_ready`` out
     - all
     - 5.56
     - 0.34
     - 5.9
     - 2.80
     - 0.14
     - 0
   * - NCO words
     - ``nco_ready`` in
     - all
     - 2.08
     - 0.92
     - 3.0
     - 5.70
     - 0.15
     - 0.1
   * - NCO words
     - ``nco_valid``, ``nco_data`` out
     - all
     - 5.38
     - 0.42
     - 5.8
     - 2.90
     - 0.11
     - 0
   * - estimates
     - ``est_ready`` in
     - all
     - 2.47
     - 0.53
     - 3.0
     - 5.70
     - 0.20
     - 0.15
   * - estimates
     - ``est_valid``, ``est_data`` out
     - all
     - 4.66
     - 0.34
     - 5.0
     - 3.70
     - 0.08
     - 0
   * - model lookup
     - ``mdl_slot``, ``mdl_rsp_valid``, ``mdl_rsp_data`` in
     - all
     - 3.89
     - 0.41
     - 4.3
     - 4.40
     - 0.17
     - 0.1
   * - model lookup
     - ``mdl_req_valid``, ``mdl_req_data`` out
     - all
     - 4.65
     - 0.35
     - 5.0
     - 3.70
     - -0.01
     - -0.1
   * - register access
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr`` in
     - all
     - 3.81
     - 0.39
     - 4.2
     - 4.50
     - 0.33
     - 0.2
   * - register access
     - ``cfg_wdata`` in
     - all
     - 6.17
     - 0.33
     - 6.5
     - 2.20
     - 0.19
     - 0.1
   * - register access
     - ``cfg_done``, ``cfg_rdata`` out
     - all
     - 3.13
     - 0.47
     - 3.6
     - 5.10
     - 0.07
     - 0
   * - BIST
     - command in (``bist_en`` to ``bist_sig_sel``)
     - all
     - 3.46
     - 0.34
     - 3.8
     - 4.90
     - 0.38
     - 0.2
   * - BIST
     - ``bist_pass``, ``bist_sig``, ``bist_idle`` out
     - func, bist, capture
     - 4.52
     - 0.38
     - 4.9
     - 3.80
     - 0.09
     - 0
   * - BIST
     - ``bist_pass`` out
     - shift
     - 35.82
     - 0.38
     - 36.2
     - 3.80
     - 0.24
     - 0
   * - reset
     - ``rst_core_n`` in
     - shift
     - 21.47
     - 0.33
     - 21.8
     - 18.20
     - 1.33
     - 0.2
   * - scan
     - ``scan_in`` in
     - capture
     - 6.88
     - 0.42
     - 7.3
     - 1.40
     - 4.48
     - 0
   * - scan
     - ``scan_in`` in
     - shift
     - 22.53
     - 0.47
     - 23.0
     - 17.00
     - 20.13
     - 0
   * - scan
     - ``scan_en`` in
     - shift
     - 25.99
     - 0.41
     - 26.4
     - 13.60
     - 1.05
     - 0
   * - scan
     - ``scan_out`` out
     - shift
     - 18.47
     - 0.43
     - 18.9
     - 21.10
     - 0.19
     - 0

The top's figures do not depend on the mode, except where a row names one,
and the shift mode keeps the at-speed budgets for the other ports. The
hold figure is the top's earliest arrival at an input, and at an output the
largest hold budget that the top's hold requirement allows. ``bist_pass``
also feeds the TAP, whose crossing the top bounds at 8 ns without clock
latency, so in shift that bound and not the 40 ns cycle limits it; the figure
counts the bound from the partition's mean clock arrival and so overstates
the top's side by the partition's insertion delay. The other ports carry no
timed path in some modes, and keep a budget there: ``test_mode`` is constant
in every mode, ``scan_en`` outside shift, ``scan_in`` and ``scan_out`` are
held at 0 in func and bist, ``scan_out`` is not timed in capture at either
level, and the top holds ``rst_core_n`` high in capture. The flow's own mode
gives ``scan_in`` the capture budget, since the at-speed capture is the
tightest use of that path. ``make check-budgets`` compares every port bit of
every instance with its budget in every mode and corner.

Reset
~~~~~

Each domain's reset is asserted and released through flops of that domain,
except ``trst_n``, which clears the TAP directly. In the core domain the
top's synchronizer gives the macros' enables a reset one cycle before the
address and data flops in front of the macros are cleared, so an access is
never cut short. Each partition retimes the top's copy through four flops of
its own, kept out of the scan chains, so all four leave reset on the same
cycle and shifting never drives their resets.

Size
----

The requirements estimate about 17,000 cells a partition and 12,000 of the
top's own, about 80,000 placed in all. Release 1.0 came out at twice that.
Release 1.1 sizes each unit to its cycle budget (below) and keeps the
function: a partition synthesizes to 27,303 cells and the top's own logic to
14,939. The exact two-path fit (``mpc_fit_select``, 73-bit products) is still
a quarter of a partition on its own, and the registered datapath, which the
8.695 ns clock asks for, puts a sixth of the cells in flops. The tables come
from the synthesis that keeps every module (``make unit-doc``, release 1.1);
the layout is built from the flat synthesis, whose totals stand in the last
row of each.

.. include:: plan_units.rst

.. list-table:: Sizes by release (runs r6 and r7)
   :header-rows: 1

   * - level
     - requirements
     - release 1.0, synthesis
     - release 1.0, placed and routed
     - release 1.1, synthesis
     - release 1.1, placed and routed
   * - partition
     - 17,000 cells
     - 32,704 cells, 556,300 um2
     - 39,595 cells, 715,900 um2
     - 27,303 cells, 441,400 um2
     - 33,156 cells, 563,800 um2
   * - top's own logic
     - 12,000 cells
     - 23,882 cells, 411,800 um2
     - 32,550 cells, 556,700 um2
     - 14,939 cells, 247,200 um2
     - 22,824 cells, 350,000 um2
   * - block
     - about 80,000 cells
     - 154,698 cells
     - 190,930 cells
     - 124,151 cells
     - 155,448 cells

Placed figures include scan, the clock trees, timing repair and the spare
cells, which add 21% to the partition's cells in both releases and 53% to
the top's own in release 1.1 (36% in release 1.0), most of it hold and port
buffers on the band's long wires.

Area budget of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps the function, clocks, modes, ports and limits of release
1.0 and sizes each unit to its cycle budget at 115 MHz and two lanes. A dump
takes 512 cycles at two lanes, 32 rounds of 16 cycles, and a partition
receives at most one dump every 512 cycles. The table gives each unit's
budget, the structure that the budget allows, and the saving planned from
it against release 1.0's synthesis that keeps every module. The project's goals are 15% less synthesized
standard-cell area at each level (a partition at most 472,800 um2, the
top's own logic at most 350,000 um2) and at most 162,300 placed cells in the
block.

.. list-table:: Cycle budgets and planned savings (two lanes)
   :header-rows: 1
   :widths: 16 12 26 30 16

   * - unit
     - release 1.0
     - budget
     - structure the budget allows
     - planned saving
   * - fit selector
     - 166,380 um2, 1,360 registers
     - a shape every 8 cycles at two lanes (5.33 at three); every stage
       must finish a shape in 5 cycles at three lanes, and a result later
       than 1.0's by 7 cycles or more changes the order of BIST and traffic
       at the ports
     - three stages of 5 cycles at both widths, each digit's products added
       in the cycle they are formed (no partial-product registers), D_k
       formed in stage 2 from the entry it holds, one accumulator for N_k,
       accumulators cut to the bits that later stages read; result on the
       cycle of 1.0
     - 29,000 um2, 350 registers
   * - dump FIFO
     - 33,509 um2, 579 registers
     - 5 beats a dump; with a registered ready one beat still enters after
       a header that finds no bank, and every other beat goes into its bank
       in the cycle after the boundary register
     - the boundary register, one waiting header (30 bits) and one spare
       beat, in place of six entries of 81 bits
     - 21,000 um2, 380 registers
   * - dump banks
     - 39,630 um2, 744 registers
     - the projected bank is read every round for 512 cycles, and the next
       dump may arrive meanwhile, so two banks stay
     - two banks; the context is taken by post-processing while the bank is
       still held, so the bank's context and channel copies go
     - 1,500 um2, 33 registers
   * - lanes
     - 57,692 um2, 536 registers
     - one complex multiply-accumulate a lane a cycle; a coefficient word
       serves 8 cycles
     - one coefficient word and a short tail a lane in place of a word and
       a prefetched word, shape 0 read again each half round, product and
       sum in one cycle
     - 16,000 um2, 230 registers
   * - shape reader
     - 28,366 um2, 463 registers
     - 2 x (``LANES`` + 1) reads in a 16-cycle round
     - shape 0 held like a lane's word, read tags dropped
     - 3,500 um2, 58 registers
   * - post-processing, multipath state, loop filter, back end's own
       logic, partition registers
     - 156,900 um2, 1,625 registers
     - one fit, one multipath-state and one loop-filter update a dump, so
       each sequence has 512 cycles at two lanes; register accesses are
       rare and take as long as the ring allows
     - wide operators shared across the steps of each sequence, pipeline
       copies dropped where a value is held by its producer until used
     - 11,000 um2 or more
   * - dump slices (top)
     - 115,295 um2, 1,572 registers
     - run r6: 1.06 to 2.74 ns from the pin-side register to the midway
       register, 0.64 to 1.93 ns from it to the partition pin, so one hop
       of at most 4.7 ns after 0.6 ns clock-to-output fits the cycle with
       the partition's 0.9 ns of setup; the partition's ready arrives 7.84
       ns after the edge at worst (2.58 ns slack) and feeds the same head
       register
     - one registered stage of two entries a slice, the pin-side register
       and its spare, driving the partition port; the midway slice goes
     - 57,300 um2, 776 registers
   * - model lookup and interpolator (top)
     - 139,950 um2, 1,370 registers
     - a partition's request stays on its port through its four-cycle slot;
       the response comes 8 cycles after the request for a round trip of 9
     - reads and fractions from the held request, interpolation by rows,
       one response register that every partition reads with its own valid
     - 36,000 um2, 440 registers
   * - NCO and estimate merges (top)
     - 86,372 um2, 1,114 registers
     - one word a partition a dump, at most one every 512 cycles
     - a partition granted a cycle ahead into one output register, its
       ready from a flop, in place of a two-entry slice an input and
       another at the output
     - 40,000 um2 or more
   * - register access and read-back (top)
     - 42,768 um2, 554 registers
     - a register access waits for its partition or model; the ring reads
       the status by a collect
     - the access ends on the done flag itself and the read-back columns
       only select, so the ring bridge's register is the first to take the
       data
     - 8,000 um2, 200 registers

The fit selector could go further: at 8 cycles a stage at two lanes it
would save about 50,800 um2 rather than 29,300, but its results would
leave 12 cycles later, and the testbench's run of a BIST start during
traffic (``test=bist``) then counts beats taken after the run's end as taken
during BIST, because it reads the status at the start of a 32-bit TAP scan
and counts beats at its end. Release 1.0 passes that run with less than 8
cycles to spare. Release 1.1 keeps the 5-cycle stages.

Release 1.1 reached 441,361 um2 of synthesized standard cells in a partition
(20.7% below release 1.0) and 247,228 um2 in the top's own logic (40.0%
below), and 155,448 placed cells in the block (18.6% below), all within the
goals (run r7).

The outlines follow from these sizes. The floorplan stage counts a
partition's synthesized cells with their scan twins, 508,400 um2, adds 6%
for the buffers and ties of placement and the macros' 336,500 um2, and takes
the core at the specification's 54% and 1.5:1 with the 4.8 um core margin;
with the width set on the strap grid this gives 1,590.0 x 1,043.3 um (53.8%
after placement, run r7; 1,710.0 x 1,130.2 um in release 1.0). Its macro
strips are 60 um, 10 um more than in release 1.0, because the loop-filter
memory's strip overflowed global routing at its west mouth on the smaller
outline. The top's die is two partitions wide with the 30 um channel
between them and 40.3 um margins, 3,290.6 um, and two partitions high with
the band and 45.4 um margins, 2,680.0 um. The band holds the top's 350,000
um2 of cells and the four models' 318,900 um2 over the core's width of
3,281 um; at 54% that alone is 378 um. The band stays at 502.7 um, because
its height follows the buses that cross it rather than its cells: at that
height the top's global route already ends with 8 single tracks over at the
mouth of the channel between ``u_part0`` and ``u_part1`` (run r7), so the
band is at about 41%.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline follows its placed cell area at 54% utilization with
its macros, kept at 1.5:1 (section Size): 1,590.0 x 1,043.3 um in run r7.
The outline is held at that size, because the top's floorplan is planned
round it. Release 2.2's cells would give one row more (1,047.1 um), and on
the held outline they stand at 54.0% after placement (``make
check-floorplan``).
Its ports stand on the south edge: dump and NCO ports on the west part,
estimate ports on the east part, and clock, configuration, model, BIST, scan
and test ports in the middle, with free stretches between the groups for the
top's models. The three macros stand in one column centred
on the north edge, with their pin edges facing the ports: the loop-filter
memory against the north edge, then the multipath-state memory, then the
shape memory, each followed by a 60 um strip that holds the registers on its
pins. The lanes and the projection logic spread south of the shape memory's
strip.

.. image:: images/partition.png
   :width: 600
   :alt: routed partition, the macro column at the north edge

The picture is the partition's GDS of run r7, made by ``make layout-image``,
with the supply straps drawn faint.

Top
~~~

The top's die follows the partitions: 3,290.6 x 2,680.0 um in run r7.
``u_part0`` and ``u_part1`` stand in the north half with their ports facing
south, ``u_part2`` and ``u_part3`` in the south half mirrored about the x
axis with their ports facing north, and each pair is 30 um apart. The band
between the two rows is 502.7 um high and runs from the west edge to the east
edge. Its west end holds the dump slices, the NCO merge and the clock entry,
its east end the estimate merge. Each model stands in the band beside the
centre pin group of its partition, facing it across its 50 um strip: models
0 and 2 on either side of the pin group of ``u_part0`` and ``u_part2``, 40 um
from it, models 1 and 3 likewise. A 40 um routing channel runs between each
strip and its partition (20 um in release 1.0), and a model's sides keep clear of the TopMetal1
strap pairs. The channel between ``u_part0`` and ``u_part1`` carries the ring
and TAP pins down from the north edge, and the channel between ``u_part2``
and ``u_part3`` the scan pins up from the south edge.

The band's height and the pin windows come from global routing (run r4). A
strip between a macro and a partition has exits only at its ends, so a
partition's port edge keeps two pin-free windows where the models stand:
dump and NCO pins take 1 to 12% of the edge from the west, the centre group
42 to 58%, and estimate pins 88 to 99%, each outer group ending 20 um short
of a model strip's mouth on the 1,590 um edge of release 1.1 (1 to 14% and
86 to 99% on the 1,710 um edge of release 1.0). Read data and BIST
signatures are selected next to each column of two partitions and two
models, so one bus a column runs to the control block in the middle of the
band. Global routing of run r7 overflows on 8 single tracks at the mouth of
the channel between ``u_part0`` and ``u_part1``, where the ring pins come
down and ``u_part1``'s dump bus turns in, and detailed routing clears them.
With 20 um channels beside the strips it overflowed on 14 to 16 tracks at
the strips' mouths.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes, placed after global
placement in clusters spread evenly over the free rows, at least 10 um from
a macro or partition. A cluster holds the cells below, named
``spare_NN_KIND`` (for example ``spare_07_mux2``), with its own low and high
tie cells (``spare_NN_tielo``, ``spare_NN_tiehi``) on nets ``spare_NN_low`` and
``spare_NN_high``. Every input is tied low but the flop's ``RESET_B``, which
is tied high, and the flop's ``CLK``, which is on ``clk_core`` so that the
clock tree reaches it. The gates, ties and tie nets are ``dont_touch``; the
flop is not, so the tree builder can buffer its clock.

.. list-table:: Spare cells (run r7)
   :header-rows: 1

   * - cell
     - kinds in a cluster
     - partition (15 clusters)
     - top (9 clusters)
   * - ``sg13g2_nand2_1``
     - ``nand2_a``, ``nand2_b``
     - 30
     - 18
   * - ``sg13g2_nor2_1``
     - ``nor2_a``, ``nor2_b``
     - 30
     - 18
   * - ``sg13g2_inv_1``
     - ``inv_a``, ``inv_b``
     - 30
     - 18
   * - ``sg13g2_mux2_1``
     - ``mux2``
     - 15
     - 9
   * - ``sg13g2_a21o_1``
     - ``ao21``
     - 15
     - 9
   * - ``sg13g2_buf_1``
     - ``buf``
     - 15
     - 9
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - 15
     - 9
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - ``tielo``, ``tiehi``
     - 30
     - 18
   * - all
     -
     - 180 (0.54% of the cells)
     - 108 (0.47%)

Clock trees
-----------

The partition's tree starts at its clock pin on the port edge. Its root
buffer stands on the row below the shape memory's strip, on the macro
column's centre line, and its branches reach around the column; each macro's
``A_CLK`` and ``A_BIST_CLK`` share one leaf, and the lockup latches are in
the tree. The top's trunk runs from the west pin along the band to a root at
its centre, which drives two arms, each feeding a column of two partition
pins at equal delay. The top's own registers are delayed to the partitions'
internal latency. Insertion is capped at 2.7 ns from a partition's pin and
5.1 ns from ``clk_core``, and skew at 0.6 ns within a partition and 0.8 ns
across the block.

Power grid
----------

A partition has Metal1 rails, Metal5 straps over its macros crossing their
Metal4 supply pins, and TopMetal1 straps running north to south, which are
its supply pins. The top's models have their Metal5 straps at a 40 um
pitch, twice the partitions', which leaves more of Metal5 to the band's
buses. A partition's width is chosen so that width plus the 30 um channel is
a multiple of the 60 um strap pitch, so its straps line up across all four
placements. The top has TopMetal2 straps running north to south over the
die, each above a TopMetal1 strap and joined to it by TopVia2 arrays, and
TopMetal1 bars along the north and south edges joining the straps to three
supply taps a rail on each of those edges. TopMetal2 lines keep 5 um apart
where either is wider than 5 um over a run of more than 50 um, and the
partitions' TopMetal1 straps keep the same spacing. The 2% IR-drop limit at
1.25 times full load is 1.6% at full load, shared as 0.6% in a partition and
0.9% in the top.

Scan
----

Every flop is scanned except those of the TAP and the partitions' reset
retiming. Each of the 24 chains of the block starts with a segment of the
top's own flops, about 110, and passes a lockup latch into one of six chains
of a partition, about 776 flops (run r9), so that every chain holds 885 to
887 flops and lies within 5% of the others. Release 1.0 had five chains a
partition and four of the top's own, about 1,230 flops each; release 1.1
keeps 2,651 scanned flops at the top against 4,604 in a partition, which
four chains of the top could no longer match. Chains are ordered by
placement. Each partition chain ends in a lockup latch before its scan
output, and a lockup latch sits wherever a top segment changes clock domain.
Scan outputs, and the partitions' scan inputs, are held at 0 while
``test_mode`` is 0.

Partition ports
---------------

Every data port of ``mpc_part`` is registered inside the partition, and
every input is driven by a register of the top. In release 1.1 the top takes
some outputs into logic before its register: the merges grant from
``nco_valid`` and ``est_valid``, the model lookup reads ``mdl_req_data``
during the request's slot, and the register access ends on ``cfg_done``. The
constraints give the top a budget at each port, derived from the top's flat
timing (section Budgets). ``cfg_wdata``, which one register of the register
access drives to all four partitions, arrives last, 6.17 ns after the
partitions' mean clock arrival at the slow corner. In shift a scan input
comes from a lockup latch of the top that opens at the half cycle, 22.1 ns
after it, ``scan_en`` 23.6 ns and ``rst_core_n`` 21.5 ns after it. The clock,
reset, ``test_mode``, ``scan_en`` and scan ports are the exceptions to the
registered rule.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset, already synchronous to ``clk_core``; retimed by four
       flops of the partition, kept out of the scan chains
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6, 6
     - scan chains; each ends in a lockup latch, and the outputs are 0 while
       ``test_mode`` is 0
   * - ``dump_valid``, ``dump_data[95:0]``, ``dump_ready``
     - in, in, out
     - 1, 96, 1
     - dump stream, as at the block's ports
   * - ``nco_valid``, ``nco_data[45:0]``, ``nco_ready``
     - out, out, in
     - 1, 46, 1
     - NCO words, bits 45:0 of the block's format
   * - ``est_valid``, ``est_data[61:0]``, ``est_ready``
     - out, out, in
     - 1, 62, 1
     - estimates, bits 61:0 of the block's format
   * - ``mdl_slot``
     - in
     - 1
     - high one cycle in four: this partition's slot
   * - ``mdl_req_valid``, ``mdl_req_data[16:0]``
     - out
     - 1, 17
     - lookup request, one cycle; 16:9 elevation, 8:0 azimuth
   * - ``mdl_rsp_valid``, ``mdl_rsp_data[39:0]``
     - in
     - 1, 40
     - lookup response, one cycle, 8 cycles after the request at the ports
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[10:0]``, ``cfg_wdata[63:0]``
     - in
     - 1, 1, 11, 64
     - register access, one cycle; the next comes only after ``cfg_done``
   * - ``cfg_done``, ``cfg_rdata[63:0]``
     - out
     - 1, 64
     - end of the access, one cycle, with the read data
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_addr[8:0]``, ``bist_inv``, ``bist_bg[1:0]``, ``bist_clear``
     - in
     - 1 each, 9, 1, 2, 1
     - BIST command, the same to every macro; ``bist_inv`` selects the
       complement of the background
   * - ``bist_sig_sel[1:0]``
     - in
     - 2
     - which macro's signature is on ``bist_sig``
   * - ``bist_pass[2:0]``, ``bist_sig[63:0]``, ``bist_idle``
     - out
     - 3, 64, 1
     - pass flag of each macro, the selected signature, and no dump in
       progress, no output waiting and no register access at a memory

A request appears at ``mdl_req_valid`` two cycles after a cycle with
``mdl_slot`` high, because the partition registers ``mdl_slot`` and then loads
its request register. The top answers 8 cycles after the request appears,
and the partition's response register loads on the following edge.

A register access to the shape memory, the multipath state or the
loop-filter state holds ``bist_idle`` low from the fourth cycle after the one
with ``cfg_valid`` until at least the cycle before ``cfg_done``. A BIST run
that waits for it therefore never switches a macro's port select under a
register access, since the macros allow no access in the cycle before, of
and after a switch.
