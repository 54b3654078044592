Release 1.2: the clock trunk's rule
===================================

Release 1.2 makes the ``clk_core`` trunk and its routing rule agree. The
three trunk nets between the clock pin and the hub carry the rule
``clk_trunk``. In releases 1.0 and 1.1 the rule asked for 0.064 um on M6
at 0.064 um spacing, and the routed top drew the trunk 0.032 um wide. The
fix is a metal-only ECO on release 1.1's routed top. Release 1.2 has
release 1.1's RTL, bench, netlists and partition.

The figures below come from commit ``d8dac14``: the ECO stage of ``make
eco-trunk``, the trial of ``make trunk-wide-trial``, the own checks of
``make trunk-checks``, and the full sign-off run with ``--record`` of
``dedup_top_trunk`` that wrote its rows of ``runs/signoff.csv``. That run
read a layout made a few minutes before ``d8dac14`` from sources that
differ from it in comments only, and the ECO stage at ``d8dac14`` wrote
the same database again byte for byte. Release 1.1's figures are those of
its record at ``91ad014``, except the trunk report's (section Before and
after).

Cause
-----

The rule sat on the three nets from the tree onwards, and the router
honoured its spacing but not its width. ``make trunk-trace`` reads each
stage's database of release 1.0's top, whose routed layout release 1.1
kept. After the tree and at global route each net carries the rule with
its guides on M1 to M6, and from detailed routing to the final database
every M6 shape of the trunk is 0.032 um wide:

.. code-block:: text

   4_cts.odb
     clk_core: rule clk_trunk, M6 0.064 wide at 0.064 spacing, no guides, no wire
   5_1_grt.odb
     clk_core: rule clk_trunk, M6 0.064 wide at 0.064 spacing, guides on M1, M2, M3, M4, M5, M6, no wire
   5_2_route.odb
     clk_core: rule clk_trunk, M6 0.064 wide at 0.064 spacing, guides on M1, M2, M3, M4, M5, M6
       M6 from x 0.044 to 37.900, y 209.408 to 209.440, 0.032 wide
       via VIA56 at (37.884, 209.424), 0.046 by 0.054 um
       via VIA56 at (0.060, 209.424), 0.046 by 0.054 um
     clk_core_trunk9417: rule clk_trunk, M6 0.064 wide at 0.064 spacing, guides on M1, M2, M3, M4, M5, M6
       M6 from x 38.780 to 75.628, y 209.280 to 209.312, 0.032 wide
     clk_core_trunk9418: rule clk_trunk, M6 0.064 wide at 0.064 spacing, guides on M1, M2, M3, M4, M5, M6
       M6 from x 76.508 to 113.596, y 209.280 to 209.312, 0.032 wide

The final DEF writes each of these runs as ``TAPER``, a wire at the
layer's width on a net with a rule. The router said why when it routed
the top (its messages are kept in ``tools/``): it draws no M6 wire of a
width that the layer's table of widths lacks, and it wrote 111 um of the
three nets as taper. M6 takes no 0.064 um wire. The ASAP7 design rule
manual (section M6-M7 design rules, rules M6.W.3 and M6.W.4) allows no
width that is an even multiple of the 0.032 um minimum or that spans an
even number of tracks, the technology LEF's width table for M6 lists
0.032, 0.160, 0.288, 0.416 and 0.544 um, and the flow's DRC deck checks
M6.W.3. The trunk report read the drawn width right: it gives the lesser
side of each routed shape, which was 0.032 um. The spacing was met, since
the nearest M6 wires lie two tracks off, 0.096 um from the trunk's edge.

The rule therefore cannot be drawn as written. The plan's double width
has to become either the layer's own width or the next one that M6
takes, 0.160 um.

The trial at 0.160 um
---------------------

``make trunk-wide-trial`` ran the ECO stage with the rule at 0.160 um and
0.096 um spacing, so that the nearest wire keeps to the third track off,
as the kit's 0.072 um for a wide wire puts it too. The spacing displaced
four neighbours (``u_arbiter/_0150_``, ``net2906``, ``net8468`` and
``net8949``), which the router took up and routed again with the trunk.
The kit wants the cut under a wide M6 wire as wide as the metal, and M6
to be a plain rectangle, so the stage joined each run to M5 by a bar via
of the LEF's 0.160 um cut class, which the LEF defines no via for. A
first version that stepped each run down to 0.032 um over its vias left
six rect-only violations, and one that let the wide run reach the west
edge at the clock pin drew the router's warning for metal near the die's
edge. The final trial routed with no violation, no antenna fault and no wiring
fault, and changed no cell and no other net.

The wider wire is slower, since its capacitance loads the repeaters and
the pin's driving cell by more than its lower resistance saves on runs of
37 um. ``make trunk-check-clock-report-routed-top`` on the trial's layout
failed:

.. code-block:: text

   clock: insertion, latest leaf, 5% late derate          594.5 ps  limit  590.0 ps  FAIL
   clock: skew after common path, 5% derates               76.4 ps  limit  100.0 ps  PASS
   clock: gate clock pins, latest, 5% late derate         136.0 ps  limit  150.0 ps  PASS
   clock: nominal leaf window, earliest                   525.1 ps  floor  505.0 ps  PASS
   clock: nominal leaf window, latest                     566.2 ps  limit  560.0 ps  FAIL
   clock: FAIL, 2 figures outside their limits

The latest leaf came 13.1 ps later at SS, and the window's edges 13.5 and
12.5 ps. Under the hand-off constraints, which drive the pin with a
transition instead of the sign-off constraints' ``BUFx4``, the trunk
report gives 6.0 ps more at the hub. No metal-only change can take that
back: the cells stay, the trunk's delay is set by its repeaters' load, and
the tree below the hub was balanced into the window by its cells. A
longer wire on the hub net would only add delay.

The fix
-------

Release 1.2 keeps the trunk at the layer's 0.032 um and gives the rule
0.064 um spacing, double the layer's. ``make eco-trunk`` reads release
1.1's routed top (``build/eco/flow-top/results/asap7/dedup_top/base/
5_route.odb``), sets the rule in the database, lists the neighbours that
its spacing displaces (none), takes up the three trunk nets and routes
them again with the router counting metal near the die's edge, with
every other wire in place. It then fails on any change of a cell, a pin,
the outline or another net's wires:

.. code-block:: text

   eco-trunk: clk_trunk on M6 was 64 nm wide at 64 nm spacing
   eco-trunk: clk_trunk on M6 is now 32 nm wide at 64 nm spacing
   eco-trunk: 0 neighbours displaced:
   eco-trunk: cells changed 0, nets rerouted 3 (3 trunk, 0 displaced, 0 other)
   eco-trunk: router violations 0, antenna violations 0, wiring faults 0, pins kept 1, outline kept 1

The router now writes the trunk at the rule's width, not as taper, and
the runs start up to 0.19 um further east at the first repeaters. The
trunk check of ``make trunk-width`` passes on release 1.2's DEF and fails
on release 1.1's, whose rule asks for 0.064 um:

.. code-block:: text

   trunk_width: net                    run um    wide um  narrow um  spacing um  nearest
   trunk_width: clk_core               37.870     37.870      0.000       0.480  net4029
   trunk_width: clk_core_trunk9417     36.670     36.670      0.000       0.096  net8468
   trunk_width: clk_core_trunk9418     37.054     37.054      0.000       0.096  net8468
   trunk_width: PASS 3 nets on rule clk_trunk are 0.032 um wide on M6, nearest metal 0.096 um away against 0.064 um

   release 1.1:
   trunk_width: FAIL 3 faults on rule clk_trunk (narrow metal)

The rule allows no taper on M6, so the check's taper at each pin is 0 um.
The narrow wire from the repeaters' pins up to M6 lies on M1 to M5.

Sign-off
--------

``signoff/dedup_top_trunk.toml`` includes the top's locked limits, reads
release 1.1's partition views and verdict, and freezes the top against
release 1.1's routed DEF. It keeps ports, netlist, clock tree, placement,
base layers, pins, pin order and outline, and the wires and vias of M7 to
M9 and V0 and V6 to V9, which the trunk nets do not use. The goals were
set before the run: no cell added, removed, resized or moved, and at most
five nets rerouted, the three trunk nets and two more for neighbours that
the router might move.

The run with ``--record`` ended SIGNOFF PASS on 30 checks in 42 minutes
(antenna, rebuilt, faults and record not applicable). The frozen check
found no change on any of its 16 items, and the goals read:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 140 s
   PASS  goals        7 of 7 items passed, 0 s
     cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
     cells_moved 0 (at most 0), nets_rerouted 3 (at most 5)
   SIGNOFF PASS dedup_top_trunk: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check of ``make trunk-checks`` passed on the same layout in
4 minutes: the hand-off read-back of all six constraint files on release
1.2's views, the clock report, flat timing and flat clocks, scan shift at
both levels, the SLVT share, idle power, the four-state run, the rule's
trace and both trunk checks.

Before and after
----------------

The trunk's arrivals and lengths are the trunk report's (hand-off
constraints of mode func), at each repeater's output, late, run at
``d8dac14`` on each layout: ``make eco-check-trunk-report`` for release
1.1 (its report equals release 1.0's in the integration notes), ``make
trunk-check-trunk-report`` for release 1.2, and the same with
``TRUNK=build/trunk-wide TRUNK_WIDTH=0.160 TRUNK_SPACING=0.096`` for the
trial. The clock figures are the clock report's and ``make
flat-clocks``'s, with the sign-off constraints. The other figures of
release 1.1 are its record at ``91ad014``, and those of release 1.2 come
from ``d8dac14``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Trial at 0.160 um
   * - Trunk at the three repeaters, SS
     - 35.5, 65.1, 106.1 ps
     - 35.5, 65.1, 106.1 ps
     - 39.2, 71.3, 112.1 ps
   * - Trunk at the three repeaters, FF
     - 18.4, 35.1, 57.1 ps
     - 18.4, 35.1, 57.1 ps
     - 18.8, 35.7, 56.3 ps
   * - Trunk M6 length, drawn width
     - 111.7 um at 0.032 um (taper)
     - 111.4 um at 0.032 um
     - 110.7 um at 0.160 um
   * - ``clk_core`` insertion and skew, SS
     - 581.4 ps, 76.4 ps
     - 581.4 ps, 76.4 ps
     - 594.5 ps, 76.4 ps
   * - ``clk_core`` insertion and skew, FF
     - 318.7 ps, 50.7 ps
     - 318.7 ps, 50.7 ps
     - not run
   * - Leaf window, SS
     - 511.6 to 553.7 ps
     - 511.6 to 553.7 ps
     - 525.1 to 566.2 ps
   * - Regional gates, latest and spread, SS
     - 122.9 ps, 2.5 ps
     - 122.9 ps, 2.5 ps
     - 136.0 ps, 2.5 ps
   * - Top setup slack, SS, TT, FF
     - 47.0, 161.6, 218.7 ps
     - 47.0, 161.6, 218.7 ps
     - not run
   * - Top hold slack, SS, TT, FF
     - 38.4, 23.4, 13.3 ps
     - 38.4, 23.4, 13.3 ps
     - not run
   * - Flat setup and hold, mode func, SS
     - 47.3 ps, 39.2 ps
     - 47.3 ps, 39.2 ps
     - not run
   * - Static IR drop, top
     - 0.60%
     - 0.60%
     - not run
   * - Idle power against full load
     - 13.8%
     - 13.8% (53.99 mW, 7.44 mW)
     - not run

The trial's SS figures come from its clock report, and its routed timing
at the slow corner gave 44.2 ps of setup, against 44.5 ps on release 1.2,
with the same hold.

Release run
-----------

Release 1.2 is commit ``d7be253``. Its release run is ``make signoff``
from a clean clone of that commit, with an empty build folder, the
release bars and 14 threads::

   git clone <repository> main && cd main
   make THREADS=14 SIGNOFF_FLAGS=--release signoff

It rebuilt release 1.0's partition and top, release 1.1's ECO and copy of
the top and release 1.2's trunk ECO, ran the sign-off command with
``--release`` on ``dedup_port_eco``, ``dedup_top_eco`` and
``dedup_top_trunk``, and ran the own checks of ``make eco-checks`` and
``make trunk-checks``. It passed in 111 minutes, and the routed DEFs are
byte-identical to those of the recorded runs: release 1.0's partition
827339038ee8, release 1.1's partition 3e4b60d27191 and top 31b8c20e9b22,
and release 1.2's top 7a7fba22cf62 (first 12 digits of SHA-256).

.. code-block:: text

   signoff-1.1: signoff-port-eco passed
   signoff-1.1: signoff-top-eco passed
   signoff-1.1: eco-checks passed
   signoff: signoff-1.1 passed
   signoff: signoff-top-trunk passed
   signoff: trunk-checks passed
   signoff: releases 1.1 and 1.2 signed off, and every own check passed

   SIGNOFF PASS dedup_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dedup_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dedup_top_trunk: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff-1.0 SIGNOFF_FLAGS=--release`` then ran in the same clone,
on release 1.0's layouts, and passed in 61 minutes with every own check
of release 1.0:

.. code-block:: text

   SIGNOFF PASS dedup_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-1.0: both levels of release 1.0 signed off, and every own check passed

What was not done
-----------------

* The plan's double width is not drawn. Release 1.2 keeps the layer's
  width, for the reasons above, and only the spacing is doubled.
* The bar via of the trial is the block's own, built from the LEF's cut
  class. The deck does not check that a cut is as wide as its M6
  (V5.M6.AUX.2 is a rule that stock blocks break), nor rule M6.AUX.4, so
  neither was seen to pass on the trial. Release 1.2 uses neither.
* The trunk check counts no M6 metal inside the partitions or banks as a
  neighbour. The trunk runs in the middle channel, away from both.
* The trial was not signed off, since its own clock check failed.
