Top routed to GDS at 840 ps
===========================

These runs took ``dedup_top`` from its placement through the clock tree,
repair after the tree, global and detailed routing to M7, filler cells and
the GDS with the eight routed partitions merged in, then wrote its views.
You repeat the last of them from a clean checkout with::

   make finish-top views-top image-routed-top THREADS=8
   make clock-report-routed-top paths-routed-top flat-timing flat-clocks THREADS=4

The figures below come from commit ``6a3ad13`` and the partition built at
``0cd90af``. The whole top, from synthesis to GDS, takes about 6 minutes
with 8 threads, and the partition about one.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Routed top
   * - Router violations, global route overflow
     - 0
     - 0 and 0
   * - Setup WNS at SS, partitions by their views
     - 0 ps
     - +5.9 ps
   * - Hold WNS at SS and FF
     - 0 ps
     - +37.1 ps and +13.7 ps
   * - Cells of the top, fill and taps aside
     - 36,000 (ceiling)
     - 33,767 (23,311 from synthesis and scan, 4,269 timing buffers,
       2,818 hold buffers, 2,664 port buffers, 705 tree and
       design-rule buffers)
   * - ``clk_core`` insertion, latest leaf, 5% late derate
     - 590 ps
     - 583.8 ps
   * - ``clk_core`` skew after the common path, 5% derates
     - 100 ps
     - 78.5 ps
   * - Nominal leaf window
     - 505 to 560 ps
     - 512.0 to 556.0 ps
   * - Gate clock pins, latest and spread
     - 150 ps, 30 ps
     - 123.0 ps, 2.4 ps

The clock figures come from ``clock_report.tcl`` on the final database with
its extracted SPEF, the partitions' own trees taken from their view. Flat
timing of the same layout, with every partition as its routed netlist and
SPEF, gives 583.8 ps and 84.6 ps (run record Flat timing of the routed
top).

Causes and fixes
----------------

**Rails into the banks.** The first detailed route ended with 6,228
violations: 3,110 shorts each on M1 and M2, where the core rails ran 1 nm
into the obstruction of every B bank's west side, and 8 M4 spacing faults
between banks of neighbouring slices, which stood 20 nm apart. Rows and the
core grid now stop two sites (0.108 um) short of a bank's sides, the banks
of neighbouring slices stand 0.27 um apart, and the slice channel grew from
14 to 14.3 um so that its rows stay over the 14 um that a tap needs. The
die grew by 2.7 um in x.

**Repair on the global routes.** The stock flow's repair of design rules
after global routing inserted 10,202 buffers for nets that run into or over
the blocks, which the router wants to have sharper edges. No limit asks for
that. It took the top to 41,303 cells, over its ceiling, and it buffered
the long port branches of the tree, which then landed up to 90 ps late. The
step is skipped, the hook after global routing repairs timing alone, and
the tree's cells and nets are marked as not to be touched once it is
balanced.

**Estimates of the tree.** The tree was balanced with clock wires priced as
M5. Routed, the rings and the ungated branch came out 30 to 40 ps earlier
than balanced and the port branches up to 80 ps earlier, because the
estimate carried about 12% more wire capacitance than extraction reads (20%
on long nets). The balance, the repair after the tree and the clock report
now estimate wires from the platform's extraction rules, which put the same
tree within 2 ps of its extracted rings and 18 ps of its port branches. The
tree above the leaves is routed on M5 to M7.

**Ports and the other clocks.** A first sign-off of the routed top failed
its electrical and clock checks: 2,569 ports met logic with no buffer
(the stream ports ran straight into the partitions across a margin with no
rows), and ``hclk`` drove 80 registers with no tree, 167.5 ps of clock slew
at TT against 60 ps. Strips of 16 rows (4.32 um) now run along the north
and south edges, every port gets a buffer there or beside its pin, each
``clk_rxN`` a buffer at its port, and ``hclk`` a tree of its own. The die
grew to 268.4 by 418.8 um.

**Trim after routing.** Even with the rules, a branch can land up to about
5 ps off its estimate, and the rings fill 43 of the window's 55 ps. The
first top with port buffers had the earliest port leaf at 500.6 ps, and
the next one, with a repeater leading each port branch from the hub, had
``ring_south`` at 561.5 ps. A trim after detailed routing now measures each
branch on the extracted wires and swaps the threshold voltage of the pads
of a branch within 3 ps of an edge. That keeps each pad's footprint and
every wire. In the final run it changed 4 pads and moved ``ring_south`` to
512.0 to 556.0 ps and ``ring_north`` to 514.0 to 552.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - Router violations
     - 6,228
     - 0
   * - Top cells
     - 41,303
     - 33,767
   * - Ports that meet logic with no buffer
     - 2,569 (sign-off's count)
     - 2, the constant verdict bits (a count of the port nets' loads)
   * - ``clk_core`` insertion, skew
     - 667.8 ps, 206.3 ps
     - 583.8 ps, 78.5 ps
   * - Nominal leaves
     - 466.0 to 636.0 ps
     - 512.0 to 556.0 ps

Partition inputs
----------------

Before the tree the top missed hold at 2,512 stream inputs of the
partitions by up to 125 ps. The top times those inputs from the
partition's ``clk_rx`` pin, while the partition's view asked for about
101 ps of hold behind its own ``clk_rx`` tree. The partition's flow now
repairs the hold of its stream and receive scan inputs against a change at
the pin, and its routed views ask for -31 to -52 ps of hold at FF. After
the tree the top has 60 hold misses at SS before repair, none after.

Review paths
------------

``make paths-routed-top`` times the routed top at SS with its tree and
extracted wires:

* Partition to landing register: +146.1 ps, landing register to arbiter:
  +44.3 ps (review case DR-4).
* Hit OR into a bank's write enable: +134.3 ps, worst of 20 at
  ``g_slice[4].u_slice/u_bank_b/u_ram/we_in`` (DR-10).
* ``flush_busy_core`` has no path into the arbiter's registers.

Open
----

* The margins of the tree are small: 6.2 ps of insertion and 4.0 ps at
  the late edge of the window. A change of the partition's tree moves the
  port branches and needs ``make cts-top`` again.
* The trim changes threshold voltages only. A branch that lands further
  off than one pad's swap can reach would stay outside the window, and
  the clock report would fail.
* The hold of the partitions' core-side inputs (``sig_ready``, up to 34 ps
  behind the pin at SS) is met by the top's balanced tree, not by the
  partition itself.
