Integration notes
=================

These notes are for the owner of the chip's top level, who places four
copies of ``dedup_top``, one for each group of eight ports. The engine
is not signed off yet: the port partition is, the top is not routed.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
     - State
   * - partition GDS, abstract and timing views
     - ``finish-port``, ``routed-views-port``
     - ``build/flow/dedup_port/routed/dedup_port.gds``, ``.lef``,
       ``dedup_port_{slow,typical,fast}.lib``, ``.def``, ``.spef``
     - routed and signed off (SIGNOFF PASS); the timing views use
       placement-based wire estimates, not the extracted parasitics
   * - partition placement views
     - ``views-port``
     - ``build/flow/dedup_port/dedup_port.lef``,
       ``dedup_port_{slow,typical,fast}.lib``
     - from the placed partition, for the top's synthesis and placement
   * - top netlist
     - ``synth-top``
     - ``build/flow/dedup_top/synth/dedup_top.v``
     - synthesized, partitions as blocks
   * - constraints, mode func and mode shift
     -
     - ``constraints/dedup_top.sdc``, ``constraints/dedup_top_shift.sdc``
     - final form; the port budgets follow the clock tree
   * - GDS, top LEF and Liberty, SPEF
     -
     -
     - open: no routed top yet

Read each timing view in a session with that corner alone. With several
corners loaded, the fast view takes the slow corner's clock-to-output and
hides hold misses.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the west edge, and the trunk plan
is in the specification (section Clock trunk and gates). The ten clocks
are asynchronous to one another and need no balancing between them.

Every port budget counts from the mean arrival of its clock at the
engine's registers, not from the clock pin. The verdict port's receiver
must therefore be clocked with the engine's ``clk_core`` leaf latency,
planned at 505 to 560 ps at the slow corner, or its 380 ps budgets do
not hold. The measured latency at each corner comes with the routed top.

Every ``clk_rxN`` must run while a core reset completes, because the
core reset flushes each port's FIFO through its rx side. ``hresetn``
must be held for at least 4 ``hclk`` and 4 ``clk_core`` cycles.

Placement
---------

The outline is a rectangle of about 266 by 410 um at 10 slices (run
record Top placement at 840 ps). Streams 0 to 3 enter on the north edge
and 4 to 7 on the south edge, each above or below its own partition. The
verdict and AHB-Lite ports are on the east edge. The top routes to M7
and its grid rises to an M9 mesh; feed it at the chip's bumps, not at
every strap. The engine's share of static IR drop is 3%, 1.0% in the
partitions and 2.0% in the top, counting 5 mW for each SRAM bank.

Test
----

In mode shift, ``scan_en`` and ``test_mode`` are 1 and every clock runs
at 10 ns. The 21 chains have their own ``scan_in`` and ``scan_out``
bits: bit 2N is partition N's ``clk_rx`` chain, bit 2N+1 its
``clk_core`` chain, bits 16 to 19 the top's ``clk_core`` chains and bit
20 its ``hclk`` chain. ``make scan-top`` shifts a pattern through each.
