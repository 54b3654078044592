Integration notes
=================

These notes are for the owner of the chip's top level, who places four
copies of ``dedup_top``, one for each group of eight ports. Both levels
are routed to GDS. The port partition is signed off; the state of the
top's sign-off is in the README.

Hand-off views
--------------

Each view is written by a make target from the committed files.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - top GDS, with the partitions merged; the banks are abstracts
     - ``finish-top``
     - ``build/flow-top/views/dedup_top.gds``
   * - top abstract
     - ``views-top``
     - ``build/flow-top/views/dedup_top.lef``
   * - top timing views, one corner a session, from extracted wires
     - ``views-top``
     - ``build/flow-top/views/dedup_top_{slow,typical,fast}.lib``
   * - top netlist and SPEF
     - ``views-top``
     - ``build/flow-top/views/dedup_top.v``, ``dedup_top.spef``
   * - constraints, mode func and mode shift
     - ``views-top``
     - ``build/flow-top/views/dedup_top_func.sdc``,
       ``dedup_top_shift.sdc``
   * - partition GDS, abstract, timing views, netlist, DEF, SPEF and
       constraints of both modes
     - ``routed-views-port``
     - ``build/flow/dedup_port/routed/``

The timing views are written from an SDC without its driving cell, so
that no arc carries the driver's delay. Every switching port of the top
has a buffer of its own.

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
or its 380 ps budgets do not hold. On the routed top the leaves lie at
512.0 to 556.0 ps nominal at the slow corner (583.8 ps latest with the
5% derate), and at 233.9 to 317.8 ps with derates at the fast corner.

Every ``clk_rxN`` must run while a core reset completes, because the
core reset flushes each port's FIFO through its rx side. ``hresetn``
must be held for at least 4 ``hclk`` and 4 ``clk_core`` cycles.

Placement
---------

The outline is a rectangle of 268.4 by 418.8 um at 10 slices (run record
Top routed to GDS at 840 ps). Streams 0 to 3 enter on the north edge and
4 to 7 on the south edge, each above or below its own partition, with
their buffers in a strip of rows along that edge. The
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
20 its ``hclk`` chain. ``make scan-top-routed`` shifts a pattern through
each chain of the final netlists.
