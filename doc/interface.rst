Muang-MPC interface
===================

This is the behaviour of Muang-MPC as seen at its ports and registers. The
testbench and the reference model are written from it, and every number that
verification needs is given here once. The arithmetic of the partition
datapath is in the plan (Muang-MPC plan, section Datapath arithmetic).

Ports of the block
------------------

All data ports are synchronous to the clock in the last column and use
valid/ready handshakes. A beat is transferred on a rising clock edge where
both valid and ready are high. Once valid is high, the data must not change
and valid must not drop until the beat is taken. Every port is registered
inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 115 MHz (25 MHz in scan shift)
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - west
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - register ring clock, 25 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - ``clk_ring``
     - north
     - ring reset, active low
   * - ``tck``
     - in
     - 1
     -
     - north
     - test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - north
     - TAP reset, active low
   * - ``dumpN_valid``, ``dumpN_data[95:0]``
     - in
     - 1, 96
     - ``clk_core``
     - west
     - correlator dumps of antenna N (N = 0 to 3)
   * - ``dumpN_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - dump beat accepted
   * - ``nco_valid``, ``nco_data[47:0]``
     - out
     - 1, 48
     - ``clk_core``
     - west
     - corrected NCO words to the correlator
   * - ``nco_ready``
     - in
     - 1
     - ``clk_core``
     - west
     - the correlator takes an NCO word
   * - ``est_valid``, ``est_data[63:0]``
     - out
     - 1, 64
     - ``clk_core``
     - east
     - multipath estimates to the navigation processor
   * - ``est_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the navigation processor takes an estimate
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - 1, 16
     - ``clk_ring``
     - north
     - register ring, upstream
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 1, 16
     - ``clk_ring``
     - north
     - register ring, downstream
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - north
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - north
     - changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - south
     - scan shift enable
   * - ``scan_in[23:0]``
     - in
     - 24
     - ``clk_core``
     - south
     - scan chain inputs
   * - ``scan_out[23:0]``
     - out
     - 24
     - ``clk_core``
     - south
     - scan chain outputs, 0 while ``test_mode`` is 0

The ring ports have no ready. The ring is a pipeline and never stalls.

Each clock may run at its rate or slower, with ``clk_core`` at least as fast
as ``clk_ring``.

Scan chain 6p + i runs through a segment of the top's own flops and then
through chain i of partition p, so every chain holds a share of both levels.
The chain description for test is written by the flow (``scan_chains.txt`` of
each level's placement reports) and listed in the scan chain description.

Dump stream
-----------

A dump is one header beat followed by four tap beats. Bit 95 marks the
header.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95
     - header mark
     - 1
   * - 6:0
     - channel
     - 0 to 127
   * - 8:7
     - signal type
     - 0 to 3, selects the shapes, gains and fold setting
   * - 16:9
     - elevation
     - unsigned, 4 integer and 4 fraction bits, grid rows 0 to 15
   * - 25:17
     - azimuth
     - unsigned, 5 integer and 4 fraction bits, grid columns 0 to 31
   * - 29:26
     - prompt index
     - the tap (0 to 15) that is the prompt correlator
   * - 94:30
     - unused
     - ignored

.. list-table:: Tap beat b (b = 1 to 4)
   :header-rows: 1

   * - bits
     - field
   * - 95
     - 0
   * - 20k+9 : 20k
     - I of tap 4(b-1)+k, signed 10 bits (k = 0 to 3)
   * - 20k+19 : 20k+10
     - Q of tap 4(b-1)+k, signed 10 bits
   * - 94:80
     - ignored

Framing follows the header mark alone. After any core reset the partition
discards beats until a header arrives. A tap beat where a header is expected
is discarded. A header that arrives where a tap beat is expected ends the
unfinished dump, which is discarded, and starts a new dump. Each discarded
beat adds one to the partition's frame error count, so a dump cut short after
its header and two tap beats adds three. A dump whose channel is disabled, as
``CHAN_EN`` reads when its last beat is accepted, is discarded with no output
and no frame error.

Each partition has two dump banks, which are filled in turn. A header waits at
the partition's input while both banks hold complete dumps, and the beats
behind it wait with it. The block may take the waiting header and some of its
tap beats before ``dumpN_ready`` falls; the number is free. A bank is freed
when the projection of its dump ends, and a dump of a disabled channel frees
its bank when its last beat is taken. A tap beat never waits for a bank. The
tap beats of a dump go into the bank that its header took, a tap beat that
will be discarded is taken at once even while both banks are full, and a
header that cuts a dump short takes the bank of the dump that it ends.

A stalled NCO output stalls the partition and then its dump input. A stalled
estimate output never stalls it (see Estimate drops).

NCO words
---------

One NCO word leaves for every processed dump, in the order of the dumps of one
antenna. The merge takes the four partitions round-robin: after a word of
antenna a it takes the first antenna that has a word waiting, in the order
a + 1, a + 2, a + 3, a (modulo 4), and after a core reset it starts as if
antenna 0 had been taken last. Which antenna's word comes first therefore
depends on when each is ready, and only the order of one antenna's words is
fixed by the dumps.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - NCO frequency word, unsigned, wraps
   * - 38:32
     - channel
   * - 40:39
     - signal type
   * - 41
     - weak: no multipath correction was applied
   * - 45:42
     - 0
   * - 47:46
     - antenna

Estimates
---------

One estimate is made for every processed dump, in the order of the dumps of
one antenna. The estimate merge takes the antennas round-robin, as the NCO
merge does.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - relative amplitude of the reflected path, unsigned, 1/1024 units
   * - 17:12
     - delay index of the best reflected shape (1 to 63; 0 if none fitted)
   * - 33:18
     - measured multipath phase error, 16-bit binary angle
   * - 49:34
     - smoothed multipath phase error after this dump's update, 16-bit
       binary angle
   * - 56:50
     - channel
   * - 58:57
     - signal type
   * - 59
     - weak: no multipath correction was applied
   * - 60
     - no fit: no reflected shape had a nonzero determinant
   * - 61
     - 0
   * - 63:62
     - antenna

A binary angle is the fraction of a full turn times 2^16, so 0x4000 is 90
degrees, and arithmetic on angles wraps modulo 2^16.

Estimate drops
--------------

Each partition has a two-entry estimate buffer. An estimate that finds the
buffer full is dropped and the partition's estimate drop count is
incremented. NCO words keep flowing while ``est_ready`` is low. A testbench
sees the estimates of one antenna as an in-order subsequence of the model's,
and the drop count equals the number missing.

Latency
-------

A dump that finds the block idle is processed in a fixed time. Counted from
the rising edge of ``clk_core`` that takes its last tap beat, ``nco_valid``
rises on exactly the 673rd rising edge after it and ``est_valid`` on exactly
the 677th. This holds for every such dump, the first after a core reset
included, whatever its data, signal type, channel or antenna and whatever
the gaps between its beats. The bench's arith run measures both on eight such
dumps of all four types, a weak one and one with no fit among them, and its
random_start run on the first dump of each antenna after the resets.

The block counts as idle when the dump's partition holds no other dump and
no output waiting, no other antenna has a word waiting in the merges,
``nco_ready`` and ``est_ready`` stay high, and neither a register access to
that partition's memories nor a BIST run is in progress. Otherwise the dump
waits for that work, and its NCO word and estimate come later.

Model lookups
-------------

For every processed dump the partition looks up the multipath model of its
antenna at the dump's elevation and azimuth. The round trip from the
partition's request register to its response register is exactly 9
``clk_core`` cycles for every lookup, including four partitions that request
in the same cycle. Each partition may load its request register only in its
own slot of a four-cycle frame (partition p in frame cycle p).

Model word w = 32 x row + column (row 0 to 15, column 0 to 31):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - amplitude, unsigned, 1/1024 units
   * - 19:12
     - delay, unsigned, 6 integer and 2 fraction bits
   * - 31:20
     - phase, 12-bit binary angle

The interpolation is given in the plan (section Model interpolation). Azimuth
wraps within its row (column 31 is followed by column 0), elevation clamps at
row 15, and phase is interpolated across the half-turn wrap.

Register ring
-------------

The ring carries packets of six 16-bit words with ``ring_in_valid`` high on
each word. A packet's words are consecutive; packets may follow one another
with no gap. A word with valid low is idle and is passed on as it is.

.. list-table:: Packet
   :header-rows: 1

   * - word
     - contents
   * - 0
     - header
   * - 1
     - register address
   * - 2 to 5
     - data bits 63:48, 47:32, 31:16, 15:0

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - node; this block is node 0xA
   * - 11:8
     - command: 1 write, 2 read, 3 collect; other values are passed on
   * - 7:4
     - tag, not interpreted
   * - 3:2
     - status, filled by a collect: 0 none, 1 pending, 2 done, 3 lost to a core reset
   * - 1
     - 0
   * - 0
     - accepted

Every word leaves on ``ring_out`` exactly two ``clk_ring`` cycles after it
arrives on ``ring_in``, so the node never inserts or removes a word.
Packets for other nodes, and packets for this node that arrive with the
accepted bit set, pass unchanged.

A write or read for this node is accepted when no access is pending and the
core domain is out of reset. The node then sets the accepted bit, keeps the
address and data, and carries the access into ``clk_core``. A packet that
meets a pending access or a core domain in reset is passed on with the
accepted bit clear, and the ring's master retries it.

A collect is always accepted. The node sets the accepted bit, writes the
status of the last accepted access into bits 3:2, its address into word 1 and
its data into words 2 to 5 (for a read, the data read; for a write, the data
written). With status none, words 1 to 5 pass unchanged. The status is pending
from acceptance until the access ends in the core domain, then done. A core
reset while an access is pending makes it lost; a write that is lost may have
landed before the reset ends, and never lands after it. A ring reset returns
the status to none and ends any pending access as seen from the ring; an
access already carried into the core domain still completes there. An access
is carried into the core domain once a ``clk_core`` edge has followed the
second rising edge of ``clk_ring`` after the one that takes its last word; a
ring reset before then may drop it.

Register map
------------

Addresses are 16-bit word addresses and data is 64 bits. Reads of unused
addresses return 0 and writes to them are ignored. Writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - target
   * - 0x0000 + 0x2000 x p + offset
     - partition p (p = 0 to 3), offset below 0x0420
   * - 0x8000 + 0x200 x m + w
     - model m (m = 0 to 3), word w (0 to 511), data bits 31:0
   * - 0xC000 to 0xC003
     - top registers
   * - 0xE000 + offset
     - broadcast write to the same offset in all four partitions; reads
       return 0

.. list-table:: Partition offsets
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x000 to 0x1FF
     - shape memory
     - read, write
     - word 128 x type + 2 x shape + half (plan, section Shapes)
   * - 0x200 to 0x2FF
     - multipath state
     - read, write
     - word 2 x channel + i (plan, section Multipath state)
   * - 0x300 to 0x3FF
     - loop-filter state
     - read, write
     - word 2 x channel + i (plan, section Loop filter)
   * - 0x400 to 0x403
     - ``GAIN0`` to ``GAIN3``
     - read, write
     - gains of signal type t: 15:0 Kp, 31:16 Ki, both signed
   * - 0x404
     - ``BLEND``
     - read, write
     - 7:0 measurement weight, 15:8 model weight, both unsigned, 35:16 weak
       threshold
   * - 0x405
     - ``FOLD``
     - read, write
     - bit t set: signal type t carries data, and its phase is folded
   * - 0x406
     - ``CHAN_EN0``
     - read, write
     - bit c enables channel c (0 to 63)
   * - 0x407
     - ``CHAN_EN1``
     - read, write
     - bit c enables channel 64 + c
   * - 0x408
     - ``COUNTS``
     - read
     - 31:0 estimate drops, 47:32 frame errors, 63:48 dumps processed; each
       wraps

All partition registers and ``SCRATCH`` reset to 0, so every channel is
disabled after a core reset. The memories are not cleared by a reset.
Registers keep only the bits listed, and read 0 elsewhere.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0xC000
     - ``ID``
     - read
     - 0x0000_0001_A5C0_0001
   * - 0xC001
     - ``STATUS``
     - read
     - 3:0 partition p out of reset, 4 BIST busy, 5 BIST done, 6 BIST pass
   * - 0xC002
     - ``SCRATCH``
     - read, write
     - 64 bits, no function
   * - 0xC003
     - ``NCO_COUNT``
     - read
     - 31:0 NCO words sent, 63:32 estimates sent; each wraps

Races on one resource
---------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a register access and a channel's read-modify-write of its multipath
       or loop-filter state
     - the update of the channel is atomic: the access waits until the
       write-back is done, then takes effect, so a write is kept
   * - a register access to the shape memory and a projection
     - the access takes the next cycle in which the sequencer does not read;
       a dump that is being projected while its type's shapes are written
       may use old or new words (order free); write shapes while the
       channels of that type are disabled
   * - a register access to a model and a lookup
     - the lookup has priority; the access waits for a free cycle of that
       model
   * - a broadcast write and a partition in reset
     - the write waits for every partition; with the core domain in reset the
       packet is not accepted
   * - a ring packet and a pending access
     - not accepted; the master retries
   * - a register write to ``GAIN``, ``BLEND`` or ``FOLD`` and a dump of
       that type in progress
     - the dump may take each field old or new (order free)
   * - a BIST start and traffic
     - the BIST sequencer holds every ``dumpN_ready`` low, waits until each
       partition has no complete dump waiting or in progress and no output
       waiting, then starts; a dump that the hold cuts between beats waits
       in its bank and is completed after the run; register accesses to
       memories wait until BIST ends

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. TDO changes on
the falling edge of ``tck``. ``trst_n`` clears the TAP controller and the
instruction register directly. ``tms`` must be held high while ``trst_n``
rises. Test-Logic-Reset reached through ``tms`` keeps MBIST_CTRL. The start
word that the TAP carries to ``clk_core`` (start, background and select) has
no reset, so ``trst_n`` during a transfer leaves it as the core may take it.
The instruction register captures 0b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0x1 (after reset)
     - 32 bits, 0x1A5C0001
   * - MBIST_CTRL
     - 0x8
     - 16 bits (below); captures its last update
   * - MBIST_STATUS
     - 0x9
     - 32 bits, captured: 0 busy, 1 done, 2 all pass, 18:3 pass flag of
       macro 0 to 15
   * - MBIST_SIG
     - 0xA
     - 64 bits, captured: the signature of the macro that MBIST_CTRL selects;
       a 32-bit signature is zero-extended
   * - BYPASS
     - 0xF and every other code
     - 1 bit, captures 0

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - bits
     - field
   * - 0
     - start: an update with this bit set starts a run
   * - 1
     - background of even data bits
   * - 2
     - background of odd data bits
   * - 7:3
     - 0
   * - 11:8
     - signature select, macro 0 to 15
   * - 15:12
     - 0

Data registers shift least significant bit first.

Macros are numbered 3 x p + k for partition p, with k = 0 for the shape
memory, 1 for the multipath state and 2 for the loop-filter state, and 12 + m
for model m.

Memory BIST
-----------

A run applies March C- to all 16 macros in parallel, each over its own depth,
through their BIST ports. The elements are, with 0 the background and 1 its
complement:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations at each address
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

The background of a word has every even bit equal to MBIST_CTRL bit 1 and
every odd bit equal to bit 2. A macro passes when every read returns the
expected word. Every read's word, in order, is compacted into the macro's
signature register, which is as wide as the word and starts at 0:

``sig = (sig << 1) ^ (msb(sig) ? P : 0) ^ word``

with P = 0x1B for 64-bit words (x^64 + x^4 + x^3 + x + 1) and P = 0x00400007
for 32-bit words (x^32 + x^22 + x^2 + x + 1), following the signature analysis
of Rodzin, "Problems of functional design of self-testing VLSI", section 2.

A run overwrites every memory, so the shapes, the models and the channel
states must be loaded again before normal operation. A start while a run is
busy is ignored. A run needs ``test_mode`` low from its start to its end,
because no macro operates while ``test_mode`` is high (section Test mode): a
run in test mode writes and reads nothing, and its pass flags and signatures
mean nothing. When ``test_mode`` rises during a run, the macros' enables fall
at once and ``A_BIST_EN`` keeps its value, so the macros' rule of no
operation in the cycle before and after their port select changes still
holds, but the word that was being written as ``test_mode`` rose is
undefined. A core reset during a run, with ``test_mode`` high or low, ends it
the same way.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles, with ``clk_core`` running
     - clears the datapath, the partitions' registers, the top registers
       and counts, the merges, the model arbiter and the BIST sequencer,
       MBIST_STATUS and the signatures; memories keep their contents;
       every ``dumpN_ready`` is low from the first edge that sees the reset
       until the partition of that antenna is out of reset; a pending ring
       access becomes lost; a BIST start that is pending is dropped; a
       channel whose update the reset meets may keep each of its four state
       words from before or after that update
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - clears the ring node; ``ring_out_valid`` is low during it; the
       status seen by a collect becomes none
   * - ``trst_n``
     - 2 ``tck`` cycles
     - TAP controller to Test-Logic-Reset, instruction to IDCODE,
       MBIST_CTRL to 0; a BIST run in progress continues; a start whose
       request is up runs with its own background and select, or not at
       all
   * - ``rst_core_n`` in shift and capture
     - 5 ``clk_core`` cycles with ``scan_en`` low, then 4 cycles high
       before the next shift
     - as in normal operation, with the partitions four edges behind the
       top (below)

The core reset's assertion is taken through a synchronizer of plain flops.
Flops without asynchronous clear take the macros' enables low on a clock edge,
and the address and data flops in front of the macros are cleared one full
cycle later, so that no access is cut short and no macro input changes under
an access. Each partition retimes the top's copy of the reset through its own
flops, so all four leave reset on the same cycle, four cycles after the top's
synchronizer releases. The ring reset is asserted at once and released through a
synchronizer. The ring node takes its first word from ``ring_in`` on the third
rising edge of ``clk_ring`` that sees ``rst_ring_n`` high. A write or read
whose header is that first word is passed on not accepted. A word that arrives
earlier is dropped, valid or idle, and ``ring_out_valid`` and
``ring_out_data`` stay 0 until the first word taken leaves, two cycles later.

The first cycle after a reset's minimum length ends, plus two cycles of its
clock, a port of that domain may be used: a dump beat may be offered, a ring
packet sent, or a TAP sequence started.

A BIST start is taken when its Update-DR comes after the first rising edge
of ``clk_core`` that sees ``rst_core_n`` high, at any ratio of the clocks. The
start request crosses to ``clk_core`` through a synchronizer without reset,
which follows the request through a core reset, and the BIST sequencer arms
on the first edge after the macro enables leave reset on which the request
reads low. That edge sees the request as it was on the first edge after
``rst_core_n`` rose. A request that is already high then, because the start
came during the reset or was acknowledged before it, is acknowledged without
effect: MBIST_STATUS shows neither busy nor done, and the start must be
written to MBIST_CTRL again. The TAP carries one update at a time, so an
update written while an earlier one is still being carried waits for it. A
core reset drops only the request that is up when the reset ends, and an
update that waits behind it is carried afterwards, so a start written during
the reset runs if an earlier update was still being carried then. A start
never runs twice, and every request is
acknowledged once the core domain is out of reset, whether ``tck`` runs
meanwhile or not, so the TAP side is never left waiting. In shift and
capture the macro enables' reset follows ``rst_core_n`` directly, so the
armed flag is cleared on every edge that sees ``rst_core_n`` low, and a start
is taken when its request rises after the last edge but one that sees it
low.

In shift and capture (``test_mode`` high) the top bypasses its
synchronizers, so the ring reset and the core reset act on the top's own
flops at once: the asynchronous clears while the reset is low, and the flops
that are cleared on a clock edge (macro enables, BIST port selects and the
BIST sequencer's armed flag) on the first edge that sees it. The partitions' four retiming flops are neither
scanned nor bypassed, so a partition's core reset still acts four
``clk_core`` edges late. Its macro enables are cleared on the third edge
that sees ``rst_core_n`` low, its other flops after the fourth and its
collars' port selects on the fifth. It leaves reset four edges after the
top, and ``dumpN_ready`` stays low until then.

The tester therefore holds ``rst_core_n`` low for at least five ``clk_core``
cycles, so that the top is still held when the last partition flop is
cleared. ``scan_en`` must be low during them, because shift bypasses the
functional input through which the enables, the port selects and the armed
flag take their clear. ``rst_core_n`` must then stay high for four cycles before the next
shift, or the partitions' flops are still held in reset while their chains
shift. A shorter pulse still reaches the partitions, four edges later and
after the top has left reset, and a pulse during shift clears the top's
flops that have an asynchronous clear at once and the partitions' four
edges later. The BIST start synchronizer has no reset, and it takes its
input on every edge outside shift.

``test_mode`` selects the reset bypass and holds the macros idle, and no
constraint times it, since it is constant in every mode. It must therefore
be steady for at least one ``clk_core`` cycle before the first edge that
sees ``rst_core_n`` low in test mode, and before ``scan_en`` first rises.
None of the flops that retime the core reset in test mode (the partitions'
four) is scanned, so a shift never drives a reset.

Test mode
---------

While ``test_mode`` is high no macro operates: every enable of both ports
is held low at the macros' pins, in shift and capture alike, and
``A_BIST_EN`` follows its register. The registers that take the macros'
read data hold their value in capture, and ``scan_en`` opens their clock for
shift, so the read data never reach a register in test mode. The macros keep
their contents through a scan test.
