Dhaulagiri-DEDUP interface
==========================

This page gives what you see at the engine's ports and registers, enough
to verify the engine from its pins. How the engine works inside is in the
Dhaulagiri-DEDUP specification.

Top ports
---------

All ports of ``dedup_top``. N runs from 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 840 ps
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 4 ``clk_core`` cycles
   * - ``clk_rxN``
     - in
     - 1
     -
     - port N receive clock, 3,199 ps
   * - ``rst_rxN_n``
     - in
     - 1
     - asynchronous
     - port N reset, active low, at least 4 ``clk_rxN`` cycles
   * - ``sN_axis_tvalid``
     - in
     - 1
     - ``clk_rxN``
     - beat valid
   * - ``sN_axis_tready``
     - out
     - 1
     - ``clk_rxN``
     - beat accepted when high with ``tvalid``
   * - ``sN_axis_tdata``
     - in
     - 256
     - ``clk_rxN``
     - packet bytes, lane ``k`` in bits ``8k+7:8k``
   * - ``sN_axis_tkeep``
     - in
     - 32
     - ``clk_rxN``
     - byte kept, one bit a lane
   * - ``sN_axis_tlast``
     - in
     - 1
     - ``clk_rxN``
     - last beat of a packet
   * - ``sN_axis_tuser``
     - in
     - 24
     - ``clk_rxN``
     - packet tag, taken from the first beat
   * - ``m_verdict_valid``
     - out
     - 1
     - ``clk_core``
     - verdict valid
   * - ``m_verdict_ready``
     - in
     - 1
     - ``clk_core``
     - verdict taken when high with ``valid``
   * - ``m_verdict_data``
     - out
     - 32
     - ``clk_core``
     - verdict, see below
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2,500 ps
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released synchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - per chain
     - scan chains: bit 2N is partition N's ``clk_rx`` chain, bit 2N+1
       its ``clk_core`` chain, bits 16 to 19 the top's ``clk_core``
       chains, bit 20 the top's ``hclk`` chain

The AHB-Lite slave has no ``hburst``, ``hprot`` or ``hmastlock``, which
AHB-Lite lets a slave omit.

Port timing
~~~~~~~~~~~

Budgets are given against the mean arrival of the port's clock at the
engine's registers, not against the clock pin. The verdict port's
receiver must therefore be clocked with the engine's leaf latency of
about 530 ps at the slow corner; the hand-off notes give the figure for
each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max
     - Output delay, max
   * - ``sN_axis_tvalid``, ``tdata``, ``tkeep``, ``tlast``, ``tuser``
     - 1.40 ns
     -
   * - ``sN_axis_tready``
     -
     - 1.40 ns
   * - ``m_verdict_ready``
     - 380 ps
     -
   * - ``m_verdict_valid``, ``m_verdict_data``
     -
     - 380 ps
   * - AHB-Lite inputs, ``hresetn`` included
     - 1.10 ns
     -
   * - AHB-Lite outputs
     -
     - 1.10 ns

Stream ports
------------

Each stream port is an AXI4-Stream receiver. A beat transfers on a rising
``clk_rxN`` edge with ``tvalid`` and ``tready`` both high. The source must
hold a beat until it transfers and must honour ``tready``. ``tready`` is
low while the port's rx domain is in reset or a flush is in progress. It
falls as soon as ``rst_rxN_n`` is asserted, with no clock edge, at most
0.8 ns later at the pins (slow corner), so a rising edge that comes
later than that and the source's setup takes no beat. A source that is
not reset with its port keeps the beat that it offered, and the beat
transfers when ``tready`` rises after the flush (see After a reset).

Every packet that ends with a transfer of ``tlast`` gets exactly one
verdict, unless a reset of its port or of the core domain drops it (see
Resets). The verdict of a packet carries the packet's tag and port.

Verdict port
------------

The verdict port is a valid/ready source on ``clk_core``. A verdict
transfers on a rising edge with ``m_verdict_valid`` and
``m_verdict_ready`` both high. Once valid, the verdict holds until it
transfers. ``m_verdict_ready`` may stay low for any time; the engine then
stops granting signatures and, once the port FIFOs are full, lowers
``tready``.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_verdict_data``
     - Field
     - Meaning
   * - 31
     - reserved
     - 0
   * - 30
     - reserved
     - 0
   * - 29
     - evict
     - a keep verdict whose insert overwrote a full row's way
   * - 28
     - bypass
     - the engine was disabled; the verdict is keep, without a lookup
   * - 27
     - drop
     - 1 for a duplicate, 0 to keep the packet
   * - 26:24
     - port
     - the stream port that carried the packet
   * - 23:0
     - tag
     - the packet tag

The drop bit follows the window rule of the specification (section
Window). For a duplicate of a packet whose lookup came at most
``(SLICES-2) * SLICE_PERIOD`` core cycles earlier the verdict is drop, and
for one more than ``(SLICES-1) * (SLICE_PERIOD+1) + 2`` cycles later
it is keep, eviction aside.

Latency and rate
~~~~~~~~~~~~~~~~

The engine looks up one signature every two core cycles, 595.24 million
a second at 840 ps. A verdict with no contention leaves at most eight
core cycles after its signature is landed at the top. From the pins,
``m_verdict_valid`` of an uncontended one-beat packet is high at most 3
``clk_rxN`` cycles and 15 ``clk_core`` cycles after its ``tlast``
transfer (16 where a synchronizer of the FIFO crossing samples one edge
late).

Registers
---------

The registers sit behind the AHB-Lite slave. Every access is a 32-bit
word access (``hsize`` 2). ``ID`` lives in the ``hclk`` domain, and like
the unlisted offsets it answers with no wait state. Every other register
lives in the core domain. An access to it holds ``hreadyout`` low for a
few ``hclk`` cycles (at most 16) while the bridge crosses to ``clk_core``
and back.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4444_5031
     - engine identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0007
     - bit 0 ENABLE, bit 1 STRIP_EN, bit 2 MASK_EN; other bits read 0.
       MASK_EN clears the fields of the specification's section Field
       mask; from release 1.1 these include the IPv4 type of service and
       the IPv6 traffic class, which release 1.0 hashed
   * - 0x008
     - ``SLICE_PERIOD``
     - RW
     - 0x0000_0400
     - bits 15:0, core cycles a slice; the whole written word is
       clamped, so a write below 512 sets 512 and one above 2,048 (bits
       31:16 included) sets 2,048; bits 31:16 read 0
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - bit 0 INIT_BUSY (the walker's clearing walk after a core reset),
       bits 7:4 the current slice (0 after a core reset), bits 11:8
       ``SLICES``; other bits read 0
   * - 0x010
     - ``COUNTER_CLEAR``
     - WO
     -
     - writing 1 to bit 0 clears every counter; reads 0
   * - 0x020
     - ``VERDICTS``
     - RO
     - 0
     - verdicts transferred on the verdict port
   * - 0x024
     - ``DROPS``
     - RO
     - 0
     - drop verdicts transferred
   * - 0x028
     - ``EVICTIONS``
     - RO
     - 0
     - inserts that overwrote a way of a full row
   * - 0x02C
     - ``ROLLOVERS``
     - RO
     - 0
     - advances of the current slice
   * - 0x040 + 4N
     - ``PACKETS_N``
     - RO
     - 0
     - packets that ended on stream port N (``tlast`` transferred)
   * - 0x060 + 4N
     - ``STALLS_N``
     - RO
     - 0
     - ``clk_rxN`` cycles with ``tvalid`` high and ``tready`` low

Counters are 32 bits wide and wrap. A read returns the whole counter as
it stood in one core cycle. Event counts from the stream ports reach the
counters at most four core cycles after the ``clk_rxN`` edge of the
event. A write to a read-only register, and a write or read of an
unlisted offset, completes with OKAY and no effect; an unlisted offset
reads 0. A transfer with ``hsize`` other than 2 gets an ERROR response
and has no effect.

Configuration (``CTRL`` bits 1 and 2) reaches the stream ports as a
quasi-static setting. No first beat may transfer on any port from the
write's address phase until the write completes. A packet that started
before is hashed with the old setting, and one that starts after with
the new.

Port counters through resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream port reports its events to the core domain on two toggle
lines, one for packets and one for stall cycles, which the rx side
flips at each event. The counters count the flips, so a reset of
either side changes what they see:

.. list-table::
   :header-rows: 1

   * - Reset
     - ``PACKETS_N`` and ``STALLS_N``
   * - ``rst_rxN_n``
     - Both keep their counts. The reset returns port N's lines to 0, and a
       line that stood at 1 counts one more event. A line stands at 1
       when an odd number of its events has occurred on the port since
       the port's previous rx reset, those that a core reset kept from
       the counter included. Stall cycles count again only from the
       third rising ``clk_rxN`` edge after the release (the first with
       ``test_mode`` at 1), because the port's own reset synchronizer
       holds its rx side until then.
   * - ``rst_core_n``
     - Both return to 0 and count nothing while ``rst_core_n`` is low.
       Every event at a rising ``clk_rxN`` edge after the release counts,
       an event in the last ``clk_core`` cycle before the release may or
       may not count, and earlier ones do not. The lines keep their
       levels through the reset, so a line that stands at 1 counts
       nothing at the release.

A source that holds a beat from the release of ``rst_rxN_n`` therefore
adds six stall cycles before the beat transfers (see After a reset).

After a reset
-------------

The core and rx resets are asserted asynchronously and released through a
synchronizer on the clock of each domain that uses them. ``hresetn`` acts
at the rising ``hclk`` edge that samples it low, and ``hreadyout`` is
high from that edge. The table gives, for each reset, when the first
access after its release succeeds. Edges are counted from the release of
the pin, and a port is given as its receiver samples it at each rising
edge.

.. list-table::
   :header-rows: 1

   * - Released
     - Port
     - First access
   * - ``rst_core_n``
     - AHB-Lite access to a core-domain register
     - ERROR when its address phase is sampled at the first or second
       rising ``hclk`` edge, OKAY from the third on
   * - ``rst_rxN_n``
     - ``sN_axis_tready``
     - low at the first eight rising ``clk_rxN`` edges and high at the
       ninth, so a beat held from the release transfers at the ninth
   * - ``rst_core_n``
     - ``m_verdict_valid``
     - low at the first 265 rising ``clk_core`` edges. With a signature
       landed at the hub during the clearing walk it is high at the
       266th.
   * - ``hresetn``
     - AHB-Lite access to any register
     - served from the first rising ``hclk`` edge

An access to a core-domain register gets ERROR while the register
bridge's ``hclk`` half holds its copy of the core reset, which its
synchronizer releases at the second ``hclk`` edge. An access that it
accepts then waits for the bridge's core half, which holds its
acknowledge high through its own reset, so the core clock does not
enter the bound. ``ID`` and the unlisted offsets answer OKAY throughout.

After ``rst_rxN_n`` the port's synchronizer takes two edges, and the
flush handshake of the reset takes five more: the request is held until
the acknowledge is seen, dropped, and the fall of the acknowledge is
seen through a two-flop synchronizer. ``tready``'s register rises
at the eighth edge. The bound holds when the reset lasts at least its
minimum of 4 ``clk_rxN`` cycles, the core domain is out of reset, and
the port has no other flush in progress. A core reset during that time
lengthens the flush. The core side answers the dropped request within
three ``clk_core`` cycles, which at the clock periods of this engine
leaves more than 0.6 ns before the next ``clk_rxN`` edge.

After ``rst_core_n`` the hub's synchronizer takes two edges, the
clearing walk 256, and the grant and the pipeline to the port register
seven (see Latency and rate).

The counts assume that a synchronizer takes the release at the first
edge after it. A release within the setup and hold window of that edge
can be taken one edge later, so in silicon each outcome can come one
edge later than the table gives, never earlier. You can rely on the
earlier outcome through the last edge that the table gives for it, and
on the later one from one edge after the first edge that the table
gives for it. With ``test_mode`` at 1 the synchronizers are bypassed,
and the first three rows come two edges earlier.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - duplicates from two ports landed in one slot
     - granted in round-robin order; the first is keep, the second drop
   * - duplicates in consecutive slots
     - the second is drop; forwarding makes the pipeline match the
       in-order rule
   * - a miss that evicts way ``w`` of a row, and the next lookup, in the
       next slot, of the tag that way held
     - keep, as in order: the overwritten entry no longer matches
   * - rollover against lookups in flight
     - each lookup reads and writes under the slice roles in force at
       its read; the order of verdicts is unchanged
   * - counter clear and counter event in one core cycle
     - the clear wins; the counter reads 0 afterwards
   * - AHB-Lite write to ``CTRL`` bit 0 or ``SLICE_PERIOD`` while lookups
       run (bits 1 and 2: see Registers)
     - takes effect at a slot boundary; lookups granted before it use
       the old value
   * - flush against a pop at the FIFO
     - the flush wins; an entry granted at the top before the hub sees
       the flush gets its verdict, every other queued entry is discarded
   * - an access while the core domain is in reset, or waiting when it
       asserts
     - ERROR response; core-domain registers are at their reset values
       afterwards
   * - an access in the first cycles after a reset is released
     - see After a reset
   * - a first beat offered when its port's ``rst_rxN_n`` is asserted,
       the source not reset
     - not taken at any edge while the reset is low (see Stream ports),
       then held and accepted as below; the packet gets its verdict
   * - a packet on a port in the first cycle after its ``rst_rxN_n`` is
       released
     - held until ``tready`` rises (see After a reset), then accepted;
       it gets its verdict
   * - a packet in the first cycle after ``rst_core_n`` is released
     - may be dropped if it starts before ``tready`` falls for the
       flush, which a short core reset can release before the port has
       seen it; a packet that starts after ``tready`` returns waits at
       the hub until the clearing walk ends, then gets its verdict
