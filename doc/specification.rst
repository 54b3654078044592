Dhaulagiri-DEDUP specification
==============================

Dhaulagiri-DEDUP removes duplicate packets for one group of eight 50GbE
ports of a visibility packet broker. The broker taps the same traffic at
several points, so one packet can reach the broker more than once. Each
port's receive stream arrives as a copy on AXI4-Stream. The engine hashes
every packet into a 64-bit signature, looks the signature up in a window
of recently seen signatures, and returns a verdict for the packet's tag:
keep for the first copy, drop for a copy seen within the window. The
broker carries four engines, one per group of eight ports.

The engine is built in ASAP7 at a 1.19 GHz core clock. It has two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Clocks
     - Contents
   * - ``dedup_port``
     - 8, ``u_port0`` to ``u_port7``
     - ``clk_rx``, ``clk_core``
     - input register, VLAN strip, field mask, two CRC-32 units, length,
       16-entry signature FIFO (write side on ``clk_rx``, read side on
       ``clk_core``), ``clk_rx`` clock gate
   * - ``dedup_top``
     - 1
     - ``clk_core``, ``clk_rx0`` to ``clk_rx7``, ``hclk``
     - clock hub and regional gates, landing registers, arbiter, lookup
       pipeline, window of ``SLICES`` slices in ``2*SLICES`` SRAM banks,
       walker, slice timer, verdict output, AHB-Lite slave, register
       bridge, configuration and counters

``SLICES`` is a parameter of ``dedup_top``, accepted from 6 to 10. It is
10, so the top holds 20 banks. The first plan gave the engine about
210,000 placed cells, and 10 slices, the most accepted, came nearest it
(206,767 cells routed). Hold repair at the partitions' stream inputs then
shrank by about 1,400 cells a partition (run record Hold repair at the
partition's stream inputs), and the planned size is now about 190,000
placed cells: eight partitions of about 19,600 and a top of about 32,600.
Ports and registers are listed in the Dhaulagiri-DEDUP interface
specification.

Normal operation
----------------

A packet is accepted beat by beat on its port. At ``tlast`` the partition
writes the packet's signature and tag into its signature FIFO. The core
side of the FIFO presents one entry at a time on ``sig_valid`` and
``sig_data``. The top lands each presented entry in a landing register,
grants one landed entry every two core cycles in round-robin order, and
looks its signature up in every live slice of the window. A port alone is
granted at most one signature every four core cycles (297.6 million a
second, against the 74.4 million minimum-size packets a second of a 50GbE
port). A signature that is found gives a drop verdict. A signature that
is not found gives a keep verdict and is written into the current slice.
The verdict leaves on ``m_verdict_*``.

Verdicts leave in the order in which their signatures were granted. Two
packets from different ports have no defined order between them. Two
packets of one port get their verdicts in the order in which they ended
on the port.

Packet signature
----------------

Beats and bytes
~~~~~~~~~~~~~~~

Each packet is a frame from its destination address on, without the FCS.
An FCS would be hashed in frames of up to 256 bytes, and it differs
between copies that differ in tags or masked fields.

Byte lane ``k`` of a beat is ``tdata[8k+7:8k]``, and byte ``k`` of beat
``b`` of a packet sits at position ``32b+k`` of the raw stream. A byte
whose ``tkeep`` bit is 0 is replaced by zero before any other step. The
source is expected to send every beat but the last with all 32 bytes
kept and the last with bytes kept from lane 0 upward (a packed stream).
Other ``tkeep`` patterns are hashed by the same rules and do not upset
the engine.

The packet tag is ``tuser`` of the packet's first beat.

The raw length ``R`` is the number of kept bytes, summed over all beats.

VLAN strip
~~~~~~~~~~

With ``CTRL.STRIP_EN`` set, the partition removes up to two VLAN tags.
Positions 12 and 13 (position 12 is the high byte) hold the first type
field. If it is 0x8100, 0x88A8 or 0x9100, the four bytes at positions 12
to 15 are a tag, and positions 16 and 17 are checked the same way for a
second tag at positions 16 to 19. The strip count ``s`` is 0, 4 or 8
bytes. The stripped stream is the raw stream with those ``s`` bytes
removed: stripped position ``j`` holds raw position ``j`` for ``j < 12``
and raw position ``j + s`` otherwise. Positions past the end of the raw
stream read as zero. With ``STRIP_EN`` clear, ``s`` is 0.

The stripped length is ``L = R - s``, limited to the range 0 to 65,535.

Field mask
~~~~~~~~~~

With ``CTRL.MASK_EN`` set, the partition clears the bits that differ
between tap points, at stripped positions. A routed hop changes the time
to live or hop limit and the IPv4 header checksum, and a router that
re-marks DSCP or sets ECN changes the IPv4 type of service or the IPv6
traffic class:

.. list-table::
   :header-rows: 1

   * - Type field at stripped positions 12 and 13
     - Cleared bits
     - Field
   * - 0x0800 (IPv4)
     - position 15, bits 7 to 0
     - type of service (DSCP and ECN)
   * - 0x0800 (IPv4)
     - positions 22, 24 and 25, bits 7 to 0
     - time to live, header checksum
   * - 0x86DD (IPv6)
     - position 14 bits 3 to 0, position 15 bits 7 to 4
     - traffic class
   * - 0x86DD (IPv6)
     - position 21, bits 7 to 0
     - hop limit

The type field is read after the VLAN strip, so the same positions are
cleared at every strip count (0, 4 or 8 bytes). These cases follow from
the rules above and are decided so:

* a type field other than 0x0800 and 0x86DD clears nothing, also one
  that a strip left in place because ``STRIP_EN`` is clear (a tagged frame
  then has 0x8100 at positions 12 and 13);
* a packet too short to hold a cleared position has nothing there to
  clear, since positions past the end of the raw stream read as zero;
  a packet too short to hold the type field reads it as zero and clears
  nothing;
* a byte whose ``tkeep`` bit is 0 was zero before the mask, so clearing
  it changes nothing, and the type field is read after that step too;
* the IPv6 flow label (position 15 bits 3 to 0, positions 16 and 17), the
  version and every other bit are hashed as they are.

With ``MASK_EN`` clear nothing is cleared.

Release 1.0 cleared only the time to live, the header checksum and the
hop limit: two copies that differed in DSCP, ECN or the traffic class
got two keep verdicts. Release 1.1 adds the type of service and traffic
class rows; nothing else of the engine changed.

Hash
~~~~

The hashed message is the first ``B`` stripped beats (``32*B`` bytes,
positions 0 upward), followed by two bytes of the stripped length, ``L``
bits 15 to 8 first. ``B`` is the number of raw beats, at most 8, less
one where the packet has at most 8 beats and its last beat keeps no byte
in lane ``s`` or above (for a last beat with no kept byte this always
holds). For a packed stream ``B`` is ``min(8, ceil(L / 32))``, so a
tagged and an untagged copy hash alike even where the tags take the raw
frame into another beat. Bytes after stripped position 255 are counted
in ``L`` but not hashed.

Two CRCs run over the message, both in the common reflected form (bytes
fed least significant bit first, register preset to all ones, result
inverted):

.. list-table::
   :header-rows: 1

   * - Field
     - Polynomial
     - Check value of the ASCII string "123456789"
   * - ``crc_a``
     - CRC-32, 0x04C11DB7 (reflected 0xEDB88320)
     - 0xCBF43926
   * - ``crc_b``
     - CRC-32C, 0x1EDC6F41 (reflected 0x82F63B78)
     - 0xE3069283

The signature is ``S[63:0] = {crc_a, crc_b}``. The partition passes
``{tag[23:0], S[63:0]}`` to the top as ``sig_data[87:0]``.

Window
------

Index and stored tag
~~~~~~~~~~~~~~~~~~~~

The low nine signature bits form the index. ``S[8]`` selects the bank of
each slice (0 for bank A, 1 for bank B) and ``S[7:0]`` selects the row.
The other 55 bits are folded into the 32-bit stored tag::

   T = S[40:9] ^ {9'b0, S[63:41]}

An all-zero entry marks an empty way, so a folded tag of zero is replaced
by 0x0000_0001 before the compare and before the write. This costs one
more pair of colliding signatures in 2^32 and keeps a packet whose fold
is zero from matching every empty way.

A bank row holds four ways of 32 bits, way ``w`` in row bits
``[32w+31:32w]``.

Slices and rollover
~~~~~~~~~~~~~~~~~~~

The window is a ring of ``SLICES`` slices of two banks each. One slice is
current, the next one in the ring (the current slice plus one, modulo
``SLICES``) is retiring, and the other ``SLICES - 2`` together with the
current one are live. A lookup reads the row that the index selects in
every live slice and compares ``T`` with its ``4*(SLICES-1)`` entries.
The retiring slice is being cleared by the walker and is never read by a
lookup.

The slice timer counts core cycles. It starts counting at the release of
``rst_core_n``, during the clearing walk. When its count reaches
``SLICE_PERIOD``, or already stands above a lower value just written, and
the walker has finished, the current pointer advances at the next slot
boundary: the cleared retiring slice becomes current, and the oldest live
slice becomes retiring. The timer restarts and the walker clears the new
retiring slice, both banks, one row of each per core cycle, in 256
cycles. ``SLICE_PERIOD`` is at least 512, so the walker always finishes
first and rollovers come every ``SLICE_PERIOD`` cycles, rounded up to a
whole slot.

A signature keeps the write target that it read under, so a rollover
between its read and its write cannot move the write.

Lookup rule
~~~~~~~~~~~

Lookups behave as if done one at a time in grant order, each seeing every
write of the lookups granted before it. A lookup hits if ``T`` equals an
entry of its row in a live slice. On a hit the verdict is drop and
nothing is written. On a miss the verdict is keep and ``T`` is written
into the current slice's row, in the lowest empty way. If all four ways
are full, the way that ``T[1:0]`` selects is overwritten, the verdict
carries the evict flag, and ``EVICTIONS`` counts it.

The pipeline reads a row before the previous lookup's write has reached
it. The previous write is therefore forwarded: its tag counts as a hit
for the next lookup of the same bank and row, the way that it overwrote
is ignored in that lookup's compare, and the next write merges into the
forwarded row. The result equals the in-order rule above.

Window length
~~~~~~~~~~~~~

A duplicate is dropped if its lookup comes at most ``(SLICES-2) *
SLICE_PERIOD`` core cycles after the first copy's lookup, unless the
first copy's entry was evicted. A duplicate that comes more than
``(SLICES-1) * (SLICE_PERIOD+1) + 2`` cycles after it is kept, the one
cycle a period allowing for the wait for a slot boundary. Between the
two, the verdict depends on where the first copy fell in its slice.

.. list-table::
   :header-rows: 1

   * - ``SLICE_PERIOD`` (cycles)
     - Guaranteed window at 10 slices
     - Longest window at 10 slices
     - Evicted inserts at full load
   * - 512 (minimum)
     - 3.44 us
     - 3.88 us
     - 0.04%
   * - 1,024 (default)
     - 6.88 us
     - 7.75 us
     - 0.4%
   * - 2,048 (maximum)
     - 13.8 us
     - 15.5 us
     - 3.7%

At full load every second core cycle brings a signature, so one slice
takes ``SLICE_PERIOD / 2`` inserts into 2,048 ways, one per row on
average at the default. The evicted share is the mean number of inserts
past four in a row, for Poisson arrivals and an even hash, over the mean
number of inserts a row. Writes to ``SLICE_PERIOD`` are limited to the
range 512 to 2,048 because the loss grows fast above it (20% at 4,096).

Disabled engine
~~~~~~~~~~~~~~~

With ``CTRL.ENABLE`` clear, every granted signature gets a keep verdict
with the bypass flag, without a lookup or a write. The window keeps its
contents, and the slice timer and walker keep running.

Lookup pipeline
---------------

A slot is two core cycles. Every live bank is read in the slot's first
cycle and the current bank is written in its second, so each
single-port bank sees at most one read and one write per slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - L
     - t0
     - landing registers take each partition's ``sig_valid`` and
       ``sig_data``; the signature enters the arbiter here
   * - S0
     - t1
     - round-robin grant over the landed entries into the arbiter
       register; the granted landing register is cleared and its
       ``sig_ready`` raised
   * - S1
     - t2
     - index and tag registers, one copy per ring half; bank roles
       already registered at each bank
   * - S2
     - t3
     - the selected bank of each live slice samples its read
   * - S3
     - t4
     - read data registered in the slice's channel
   * - S4
     - t5
     - compare of four ways per slice, free way, row held for the merge;
       the previous slot's write is forwarded here
   * - S5
     - t6
     - hit is the OR of the slice hits and the forwarded write; on a miss
       the current bank samples the merged row; verdict registered
   * - V
     - t7
     - the port register drives ``m_verdict_valid``, bypassing the empty
       verdict FIFO; the verdict leaves at t8 if ``m_verdict_ready`` is
       high

After a core reset the round-robin pointer is at port 0. A grant goes to the first landed port at or after the pointer, and the pointer then moves to the port after the one granted. A grant needs a
free verdict FIFO entry for every lookup in flight, so ``m_verdict_ready``
held low stops the arbiter, never the pipeline. The verdict FIFO holds 8
verdicts.

While a write is pending, slots keep their phase. An idle pipeline starts
a slot on either edge, since no write can collide. An uncontended verdict
therefore leaves at most eight core cycles after its signature is landed,
which is the latency limit of the engine.

After a core reset, the walker clears every bank (256 cycles) before the
arbiter grants. Signatures landed during that walk wait in their landing
registers.

Partition data path
-------------------

The partition runs on ``clk_rx`` (3,199 ps at 312.5 MHz + 100 ppm). The
input register takes one beat per cycle. The strip unit realigns each
beat by 0, 4 or 8 bytes with a carry register between beats. The mask
unit zeroes the masked positions. Each CRC unit folds one 32-byte beat
per cycle into its register, and a final stage folds in the two length
bytes. Beats after the eighth are counted, not hashed. A one-beat packet
every cycle is accepted while the FIFO has room.

``s_axis_tready`` leaves a register through an AND gate with the
synchronized rx reset, so that it falls as soon as ``rst_rx_n`` is
asserted. An edge at which the input register is already in reset then
takes no beat. The register is high only while the free FIFO
entries that the rx side sees exceed the signatures accepted but not yet
written plus one, which reserves about 6 of the 16 entries for the rx
pipeline and leaves 10 to cover the pointer's round trip. The source must
honour ``tready``. Eight ports at the minimum-size line rate offer 595.2
million packets a second at nominal frequency and up to 60,000 a second
more at +100 ppm, against 595.24 million lookups a second, so the FIFOs
can fill over about 2 ms of such traffic and ``tready`` then falls about
once in 10,000 packets on each port. ``STALLS_N`` counts the cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in mode func
     - Setup uncertainty
     - Insertion delay
     - Skew
   * - ``clk_core``
     - 840 ps
     - 25 ps
     - at most 590 ps to every flop and macro pin, partitions included
     - 100 ps
   * - ``clk_rx0`` to ``clk_rx7``
     - 3,199 ps
     - 95 ps
     - at most 350 ps
     - 80 ps per partition
   * - ``hclk``
     - 2,500 ps
     - 75 ps
     -
     -

Hold uncertainty is 10 ps on every clock. The ten clocks are mutually
asynchronous. In mode shift every clock runs at 10 ns with ``scan_en``
and ``test_mode`` at 1, every clock gate is forced on through its test
pin, and every reset synchronizer is bypassed.

Timing holds at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold also at the fast corner. The fakeram banks have a
typical view only, so their delays carry 10% of variation.

Clock trunk and gates
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the west edge and runs east along
the spine's middle channel, on M6 at double width and spacing, to the
clock hub at the spine's centre. The hub holds eleven regional gates
side by side: ring half north (the first ``(SLICES+1)/2`` slices), ring
half south (the rest), lookup, and the core side of ``port0`` to ``port7``. Only the
gates are early. Every flop that needs an ungated clock (the gates'
enable flops, the ``core_wake`` and flush synchronizers, the landing
registers, the slice timer, the walker's control and the register block)
hangs on an ungated branch from the hub that is balanced into the same
leaf window as the gated regions.

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner
     - Value
   * - pin to gate clock pins
     - about 120 ps, at most 150 ps, gates within 30 ps of one another
   * - nominal leaf window, partitions' own trees included
     - 505 to 560 ps
   * - latest leaf with 5% late derate
     - 588 ps, against the 590 ps limit
   * - spread with 5% early and late derates, less 12 ps of common path
     - 96 ps, against the 100 ps limit
   * - a partition's own tree from its ``clk_core`` pin
     - at most 150 ps, so its pin is reached at 355 to 410 ps

A gate stays on while any work or handshake of its region is pending, and
each term is set one edge before the region needs the clock:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable terms (any)
   * - port N core side
     - synchronized ``core_wake``, synchronized ``flush_req_rx``,
       ``flush_busy_core``, ``sig_valid``, a pending ``sig_ready``, core
       reset
   * - lookup
     - any landed entry or raised ``sig_valid``, any stage valid, a
       non-empty verdict FIFO, ``m_verdict_valid``, core reset
   * - ring half north or south
     - lookup occupancy, the walker in that half (the init walk included),
       core reset
   * - ``clk_rx`` at each partition's pin
     - raw ``s_axis_tvalid``, the rx pipeline busy or ``tready`` low, the
       FIFO not empty as the rx side sees it, the synchronized core flush
       request, a flush in progress on the rx side, rx reset (asserted
       asynchronously)

Test mode forces every gate on. The enable flops at the hub run on the
ungated core branch. The path from a leaf to an enable flop has a whole
cycle, and the enable reaches its gate, whose clock is about 400 ps
earlier, with about 150 ps to spare at the slow corner. Every enable is
met in mode func with no timing exception.

The ``clk_rx`` gate's latch takes the OR of its terms with no enable
flop. The synchronizers of the core side's flush request and of the rx
reset run on the ungated ``clk_rx`` ahead of the gate, and every term but
the rx reset changes only after a ``clk_rx`` edge. The reset term rises
as soon as ``rst_rxN_n`` is asserted, because the reset synchronizer is
cleared asynchronously, so an assertion just before a rising edge can
shorten that ``clk_rx`` pulse. This is harmless, because the gate is
closed only while the port is idle. The flops that it clocks then hold
their values, or get at least four full edges of the reset after the
short one.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean arrival of its clock at the registers
(see the interface page for the top's ports). The partition's budgets
are split from the top's:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget outside the partition
     - Derivation
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - 1.45 ns
     - the top's 1.40 ns and up to 50 ps across the edge channel;
       ``tready`` leaves a register through one gate, so its 1.40 ns at
       the top leaves about 1.5 ns of slack
   * - ``sig_valid``, ``sig_data``, ``flush_busy_core`` outputs
     - 500 ps
     - about 150 ps of buffered wire across the 170 um to the hub's
       landing register, 25 ps of setup and up to 100 ps of skew, leaving
       315 ps for the output flop and its route to the pin
   * - ``sig_ready`` input
     - 340 ps
     - about 60 ps of clock to output at the hub and 150 ps of wire, plus
       the skew
   * - ``core_wake``, ``flush_req_rx``, ``evt_*`` outputs
     - 540 ps of the 840 ps crossing bound
     - the partition keeps 300 ps from its flop to the pin
   * - ``cfg_*`` inputs
     - one core period
     - the rest of a receive period, 2,359 ps, is left for the strip and
       mask logic behind them
   * - ``rst_rx_n`` to ``s_axis_tready``
     - 1.45 ns after an arc of 600 ps
     - the top holds the arc to 800 ps between its pins, and 200 ps of
       that is left for the reset's and ``tready``'s wires at the top

Inputs are driven by a BUFx4 cell. Outputs carry 10 fF at the top and
5 fF at a partition's pins.

Resets
------

The core and rx domains each have an active-low reset, asserted
asynchronously and released through a ``reset_sync`` in every region that
uses it. Logic uses the synchronizer's output as a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. Each reset must be
held for at least 4 cycles of its clock, and ``hresetn`` also for at
least 4 ``clk_core`` cycles, so that the core half of the register bridge
sees it. A core reset flushes every FIFO through its port's rx side, so
every ``clk_rxN`` must run while it completes. Outside a core reset a
``clk_rxN`` may stop and restart at any time. Its port goes on where it
stopped, and the other ports are not affected.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_rxN_n``
     - Partition N drops the packet in progress and flushes its FIFO, so
       its queued signatures get no verdict. A signature already granted
       at the top still gets its verdict. The rest of the engine goes on.
       The source is expected to be reset with the port, so the first beat
       after the flush starts a new packet. A source that is not reset and
       holds a first beat through the reset has it taken after the flush.
   * - ``rst_core_n``
     - The lookup, the verdict output, every partition's core side, the
       configuration and the counters reset, and every FIFO is flushed.
       Each partition's rx side drops the packet in progress (it accepts
       the packet's remaining beats once ``tready`` returns and discards
       them up to ``tlast``). ``m_verdict_valid`` is low from the first
       rising ``clk_core`` edge after the assertion, and a verdict valid
       at that edge may still transfer there. The walker clears the
       window before lookups resume.
   * - ``hresetn``
     - Only the AHB-Lite slave and its half of the register bridge reset.
       Configuration and counters keep their values. A write whose data
       phase the reset cuts may or may not take effect.

FIFO flush
~~~~~~~~~~

A flush is a four-phase handshake of levels between the two sides of a
signature FIFO, each level carried by a ``sync_2ff``.

#. The side in reset raises its flush request. It keeps its own pointer
   until the acknowledge arrives, because a pointer cleared early would
   show the other side old entries as new.
#. The other side sees the request, stops presenting entries, clears its
   pointer, its pointer synchronizer and its output register, and at the
   top the port's landing register. It then raises the acknowledge.
#. The requesting side sees the acknowledge, clears its own pointer, and
   one cycle later drops the request.
#. The other side sees the request fall and drops the acknowledge. The
   requesting side sees the acknowledge fall and resumes.

``s_axis_tready`` and ``sig_valid`` stay low from the start of a flush
until both levels have fallen. The request of either side also opens the
other side's clock gate (see Clock trunk and gates). A ``sig_ready``
that arrives while the core side is flushing is ignored.

A signature that the hub has landed but not granted when it sees
``flush_busy_core`` is discarded. One granted before that gets its
verdict.

Register bridge
~~~~~~~~~~~~~~~

``hresetn`` is released synchronously to ``hclk`` by AHB-Lite, so the
slave uses it directly as a synchronous reset and is ready at the first
edge after release. An access to a core-domain register crosses to
``clk_core`` by a request and acknowledge pair and gets an ERROR response
while the bridge's ``hclk`` half holds the core domain in reset, that is
from the assertion of ``rst_core_n`` to the second rising ``hclk`` edge
after its release (Dhaulagiri-DEDUP interface, section After a reset).
An access that is waiting when the core reset asserts also ends in
ERROR. The core reset returns every
core-domain register to its reset value, so whether such a write reached
the register before the reset makes no difference after it. The bridge's
handshake state is cleared in both halves by either reset.

Floorplan
---------

The outline is a rectangle with the SRAM spine in the middle. Partitions
0 to 3 stand in a row above the spine and 4 to 7 below it, west to east,
with plain channels of at most 12 um between them. Streams 0 to 3 enter
on the north edge and 4 to 7 on the south edge. The verdict and AHB-Lite
ports sit on the east edge and ``clk_core`` at the middle of the west
edge. Each partition's AXI4-Stream pins face the die edge, and its
``sig_*``, ``core_wake``, flush, configuration, event and ``clk_core``
pins face the spine.

The spine has two rows of slices: the north row is ring half north
(slices 0 to 4 at 10 slices), the south row ring half south (slices 5
to 9). A slice
is bank A mirrored about Y, a 14 um slice channel, and bank B, so both
banks' pins face the slice's own logic. The north row is also flipped
about X to bring the banks' clock, enable and address pins next to the
middle channel. The middle channel between the rows holds the trunk, the
hub, the landing registers, the arbiter and the pipeline. The register
block, AHB-Lite slave, bridge and verdict output sit at its east end.

The hit OR into the current bank's write enable crosses up to 300 um.
It is registered at S5 and built in LVT, and its budget is the whole
840 ps cycle less 25 ps of uncertainty and the bank's setup.

Partitions start at 58% utilization and route to M6, with supply pins on
M6. The top routes to M7. The top's grid joins the partitions' M6 straps
from M7 and the banks' M4 rails from M5, and rises to an M9 mesh. The 3%
static IR-drop limit is shared out as 1.0% in the partition and 2.0% at
the top, with 5 mW counted for each SRAM macro. At most 25% of cells are
SLVT.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix can be
made in metal alone once the base layers are committed. A group holds
one cell of each kind below and its own two tie cells. The kinds are
the functions that this design's logic is made of, at the least drive
and in RVT, which 99% of the partition's logic cells and 96% of the
top's are. The flop is the scan flop that every register of the design
uses.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Sites
     - Inputs tied
     - Use in a fix
   * - inverter
     - ``INVx1``
     - 3
     - low
     - polarity, a short delay
   * - buffer
     - ``BUFx2``
     - 5
     - low
     - a long net, a hold delay
   * - NAND
     - ``NAND2xp5``
     - 4
     - high
     - an enable, a qualifier
   * - NOR
     - ``NOR2xp33``
     - 4
     - low
     - an enable, a qualifier
   * - AOI
     - ``AOI21xp5``
     - 5
     - low
     - a set or clear term
   * - OAI
     - ``OAI22xp5``
     - 6
     - high
     - a two-way condition
   * - select
     - ``AO22x1``
     - 9
     - low
     - a two-input select, as the field mask's ``AO32`` gates
   * - XOR
     - ``XOR2xp5``
     - 9
     - low
     - CRC and tag compare
   * - flop
     - ``SDFHx1``
     - 25
     - low (``D``, ``SE``, ``SI``, ``CLK``)
     - a new register or a pipeline stage
   * - ties
     - ``TIEHIx1``, ``TIELOx1``
     - 3 each
     - none
     - the constants of the group

All cells are of the ``_ASAP7_75t_R`` library. A group takes 76 sites
(4.104 um of row) and 1.108 um2. Every input is tied through the group's
own tie cell, never straight to a rail, and every output is left open.
The flop's clock, data, scan enable and scan input are held low, so it
never toggles. It is in no scan chain and is no sink of a clock tree.
Each instance is named ``spare_G_CELL``, with ``G`` the group number
and ``CELL`` the cell name without its library suffix (``spare_12_NAND2xp5``),
and the tie nets ``spare_G_tie_high`` and ``spare_G_tie_low``.

Every logic cell must have a spare of each kind within 15 um in a
partition and within 30 um at the top, measured between cell centres as
``|dx| + |dy|``. The spares of a level must take at least 1% of its logic's
standard-cell area. A logic cell is a placed standard cell with a signal
pin. Fill, taps and the blocks are not logic cells.

Spares go only where fill stood. The flow's fill step fills the rows
from the kit's fill list, which holds filler and decap cells, so every
``DECAP`` cell of the layout is fill (class ``CORE SPACER``, named
``FILLER_*``), and none is placed for its own sake. A spare never lies
where a signal wire of another net runs on M1. The flop needs a run of
25 sites of fill, and the partition has 955 such runs.

The count follows from the placed logic. The logic cell with the least
x + y among those that still lack a spare of some kind starts a group.
The group's centre is the run of fill, among those long enough for the
flop and within 13 um (partition) or 27 um (top) of that cell, that
reaches the most such cells, and each cell of the group takes the
nearest free place to the centre. The 2 um and 3 um kept back from the
reach cover the spread of a group about its centre. Groups are added
until every cell is covered, or no free place of some kind is in reach
of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Logic area
     - Groups
     - Spares and ties
     - Spare area
   * - partition
     - 19,573
     - 2,886.9 um2
     - 36
     - 396
     - 39.9 um2 (1.38%)
   * - top
     - 32,638
     - 4,710.4 um2
     - 55
     - 605
     - 60.9 um2 (1.29%)

Coverage alone sets both counts above the 1% share. In the partition's
south-east corner, where the input and hold buffers of the south pins
stand, 16 logic cells have no run of 25 sites of fill within 15 um, so
the flop's reach is not met there. The other eight kinds reach every
logic cell of both levels.

Test
----

Scan chains never cross a clock domain. Each partition has one
``clk_rx`` chain and one ``clk_core`` chain; the top has four
``clk_core`` chains and one ``hclk`` chain. Each chain has its own
``scan_in`` and ``scan_out`` bit. No chain ends on a synchronizer's first
stage, and the reset synchronizers, which have asynchronous clears, stay
off the chains.
