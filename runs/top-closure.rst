Top clock trim and verdict path
===============================

These runs rebuilt ``dedup_top`` from synthesis to its final database
twice, once with the top's flow as committed and once with the flow of ``7905804``,
both around the partition's routed views written by the flow of commit
``52d4be7``. The partition itself was not rebuilt: make got ``-o`` for its
four views and its GDS. You repeat the second run with::

   make TOP_BUILD=build/flow-top-p THREADS=4 finish-top
   make TOP_BUILD=build/flow-top-p THREADS=4 clock-report-routed-top paths-routed-top
   make TOP_BUILD=build/flow-top-p THREADS=4 image-routed-top \
     TOP_ROUTED_IMAGE=build/flow-top-p/dedup_top_routed.png

A build from the floorplan to the final database took about 5 minutes
with 4 threads, of which the trim takes about 20 seconds.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Committed flow
     - ``7905804``
     - Make target
   * - ``clk_core`` insertion, latest leaf, 5% late derate
     - 590 ps
     - 582.4 ps
     - 581.4 ps
     - ``clock-report-routed-top``
   * - ``clk_core`` skew after the common path, 5% derates
     - 100 ps
     - 77.3 ps
     - 76.4 ps
     - ``clock-report-routed-top``
   * - Nominal leaf window
     - 505 to 560 ps
     - 511.7 to 554.7 ps
     - 511.6 to 553.7 ps
     - ``clock-report-routed-top``
   * - Gate clock pins, latest and spread
     - 150 ps, 30 ps
     - 122.9 ps, 2.5 ps
     - 122.9 ps, 2.5 ps
     - ``clock-report-routed-top``
   * - Middle of each branch's leaves, off the window's centre (532.5 ps)
     - none
     - -6.5 to +9.0 ps
     - -0.2 to +0.8 ps
     - ``finish-top`` (trim's lines)
   * - ``clk_core`` setup WNS at SS
     - 0 ps
     - +38.2 ps
     - +47.3 ps
     - ``paths-routed-top``
   * - Setup WNS at SS after hold repair behind the tree
     - none
     - +3.6 ps
     - +33.7 ps
     - ``finish-top`` (``repair-top`` line)
   * - Hold WNS at SS and FF
     - 0 ps
     - +39.0 ps, +14.1 ps
     - +39.2 ps, +14.2 ps
     - ``finish-top``
   * - Router violations after routing and after the trim
     - 0
     - 0
     - 0 and 0
     - ``finish-top``

Every clock figure passes in both runs. The top has 32,638 cells, fill and
taps aside, against 32,603 before and the ceiling of 36,000 (a count of
the final database, which no make target prints).

The committed flow's figures differ from the run record *Top routed to GDS
at 840 ps* because the partition changed since. The report of
``paths-routed-top`` on that layout gives +9.5 ps on ``m_verdict_ready`` to
``u_output/count[3]``, where sign-off read 6.8 ps.

Clock trim
----------

The balance places each branch by the smaller of its two margins to the
leaf window, which for a branch of given width peaks at the window's
centre. It works from wire estimates, and the routed branches land a few ps
off. The committed trim then swapped the threshold voltage of a branch's
pads only where its margin was under 3 ps, and only while that margin grew.
In the committed run it moved ``ring_north`` and ``ungated`` and left the
port branches up to 9 ps off the centre::

   route-top: ring_north leaves 517.2 to 557.7 ps before, 511.7 to 551.9 ps after, margin 6.7 ps
   route-top: port3 leaves 531.0 to 552.1 ps, margin 7.9 ps, left as it is
   route-top: port2 leaves 515.0 to 537.1 ps, margin 10.0 ps, left as it is

A branch whose pads are all RVT already cannot be made later that way, and
no swap narrows a branch.

The trim is now a stage of its own (``eco-top``, from ``5_3_fillcell.odb``
to ``5_route.odb``). It measures each branch on the extracted wires and
moves every branch more than ``ECO_TOLERANCE`` (1 ps) off the centre back
toward it. For each such branch it takes one pad change at a time, the one
that comes closest to the centre, a threshold voltage swap where that is
enough and otherwise another size (``BUFx2`` to ``BUFx6f``). A branch that
stays early beyond its pads' reach gets one pad more at its root. Swaps of
threshold voltage keep footprint and wires. Resized and added pads are
placed with every other cell locked, their nets' wires are destroyed and
routed again incrementally, the fillers go back, and the top is extracted
and measured again, for at most ``ECO_ROUNDS`` (3) rounds::

   eco-top: round 1, port3      leaves 536.3 to 557.4 ps, +14.4 ps off the centre
   eco-top: round 1, ungated    leaves 520.3 to 560.4 ps, +7.9 ps off the centre
   eco-top: round 1, 13 pads resized, 0 added, 25 nets routed again
   eco-top: round 2, 2 pads resized, 0 added, 4 nets routed again
   eco-top: round 3, port3      leaves 522.7 to 542.8 ps, +0.3 ps off the centre
   eco-top: round 3, ungated    leaves 513.2 to 552.3 ps, +0.3 ps off the centre
   eco-top: router violations 0

A resized pad lands up to 4 ps from its estimate once routed (``port6``
here), which the next round corrects. To see the stage reach further, its
script was run by hand on the same routed database with a copy of the
limits whose window is 565 to 620 ps, 60 ps later. It resized 61 pads and
added 3 in the first round, and after three rounds every branch lay within
0.7 ps of the new centre, with no router violation and no wiring fault.

The leaves' margins stay near 6 ps because the rings are 38 to 42 ps wide
and the window 55 ps. In a timing session of the committed run's routed
database, 24 to 34 ps of that width was the gap between the early and late
arrival at each leaf, and 11 to 12 ps the spread of the leaves. Centring the rings gives about 6.5 ps at each edge, and the port
branches, 21 ps wide, about 16 ps.

Verdict path
------------

In the committed run the worst path went from ``m_verdict_ready`` to
``u_output/port_data[1]``. The input is launched at the reference register's
late arrival (570.9 ps) and captured at the flop's early one (496.1 ps), so
the 5% derates and the early-late gap take 75 ps of the cycle. After the
380 ps budget, the uncertainty and the setup time, 319 ps remain from the
pin, and the path used 281 ps of them in nine cells. A hold buffer on the
D pin took 31.9 ps and wire 13.8 ps. The verdict output's cells were
spread from 17 to 77 um south of the pins. In the signed-off layout the
worst path, to ``count[3]``, had 3.4 ps of wire and 52.5 ps of hold
buffers among its 13 cells.

The cause is hold repair. ``m_verdict_ready`` also needs about 105 ps of
minimum delay at SS for hold, against the same reference, and hold repair
behind the tree put its buffers on the D pins that the long and short paths
share, until setup slack was gone::

   repair-top: after setup repair: slow setup 32.7 ps (TNS 0.0), hold -41.0 ps (TNS -251.9, 35 ends); ...
   repair-top: after hold repair: slow setup 3.6 ps (TNS 0.0), hold 40.3 ps (TNS 0.0, 0 ends); ...

Hold repair behind the tree and on the global routes now keeps 30 ps of
setup slack (``TOP_HOLD_SETUP_MARGIN``), so that its cells go on the short
branches where those exist. Behind the tree the worst setup slack then
stays at 33.7 ps with hold met at both corners, and the routed path is::

   paths-routed-top: clk_core      WNS     47.3 ps  TNS       0.0 ps  failing 0

The worst endpoint is now ``u_output/count[0]``, 263 ps from the pin in ten
cells, with 2.5 ps of wire. Its two hold buffers (70.2 ps) stand on its D
pin, as far as the 30 ps margin allows.

Two floorplans with a box for the verdict output at its pins were built
with the same repair and trim, and both were worse:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - ``clk_core`` setup WNS
     - Landing to arbiter
     - Insertion
     - Leaf window
   * - One box for the register block and verdict output (``7905804``)
     - +47.3 ps
     - +86.6 ps
     - 581.4 ps
     - 511.6 to 553.7 ps
   * - Verdict box at its pins, register block and AHB-Lite pins north of it
     - +27.6 ps
     - +31.7 ps
     - 584.9 ps
     - 509.4 to 557.0 ps
   * - Verdict box inside the box of the register block
     - +36.5 ps
     - +81.9 ps
     - 580.6 ps
     - 512.3 to 553.0 ps

In the first, the verdict output sat within 32 um of its pins, but its
worst path ran through a select net of 42 loads and two hold buffers
(92 ps). The floorplan is therefore left as it was.

Open
----

* Sign-off was not run on these layouts, since its configuration reads
  ``build/flow-top``. The setup figures come from ``paths-routed-top`` at
  SS only, and hold at FF from ``finish-top``.
* The trim times the slow corner alone. It moved branches by up to 14 ps
  here and does not check hold at FF afterwards, which ``finish-top``
  reads as +14.2 ps.
* ``count[0]`` is held to its slack by its hold buffers. More setup margin
  on the verdict input would need shallower logic from ``m_verdict_ready``
  or another budget, neither of which this work changed.
* Each floorplan variant was built once. Repair's outcome moves the worst
  paths by 10 to 20 ps between placements, so the comparison above rests
  on single runs.
