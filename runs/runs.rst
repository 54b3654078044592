Layout runs
===========

Each row is one run of the layout flow, as far as the stage that it
reached. Setup WNS and TNS are read at the slow corner and hold WNS at the
fast corner, from the flow's report of that stage. Sign-off figures, where a
sign-off ran, follow in brackets. Overflow is the excess over the adjusted
capacity that global routing left, DRC count is the router's violations
after detailed routing, and area is the cell area that the flow reports at
global route. A dash marks a figure that the run did not reach or that was
not kept. A commit with a star had the uncommitted flow changes of its run
record on top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area
   * - ``dedup_port``, committed placement
     - ``f3bd84a*``
     - global route
     - 135.4 ps
     - 0
     - -
     - 95 tracks
     - -
     - 2,850 um2
   * - ``dedup_port``, placement density 0.60
     - ``f3bd84a*``
     - global route
     - -
     - -
     - -
     - 119 tracks
     - -
     - 2,851 um2
   * - ``dedup_port``, layer adjustment 0.15
     - ``f3bd84a*``
     - global route
     - -
     - -
     - -
     - 34 tracks
     - -
     - 2,849 um2
   * - ``dedup_port``, routability target 0.85
     - ``f3bd84a*``
     - global route
     - -
     - -
     - -
     - 16 tracks
     - -
     - 2,849 um2
   * - ``dedup_port``, routability target 0.75
     - ``f3bd84a*``
     - GDS
     - 125.3 ps
     - 0
     - 12.5 ps
     - 0
     - 0
     - 2,852 um2
   * - ``dedup_port``, hold margin 20 ps
     - ``f3bd84a*``
     - GDS, timing sign-off
     - 126.4 ps (127.9 ps)
     - 0 (0)
     - 18.1 ps (17.6 ps)
     - 0
     - 0
     - -
   * - ``dedup_port``, scan output buffers
     - ``f3bd84a*``
     - GDS, full sign-off
     - 122.5 ps (129.5 ps)
     - 0 (0)
     - 18.8 ps (19.0 ps)
     - 0
     - 0
     - 2,900 um2
   * - ``dedup_top``, placement with repair
     - ``f3bd84a*``
     - detailed placement
     - 72.6 ps
     - 0
     - -
     - -
     - -
     - 4,591 um2 with taps
   * - ``dedup_top``, ``clk_core`` tree, no repair
     - ``bcdfa8f*``
     - clock tree
     - -36.3 ps
     - -46.8 ps
     - -125.1 ps
     - -
     - -
     - -
   * - ``dedup_port``, stream inputs repaired against the pin
     - ``0cd90af``
     - GDS, full sign-off
     - 123.4 ps (126.6 ps)
     - 0 (0)
     - 19.4 ps (19.2 ps)
     - 0
     - 0
     - 3,074 um2 at sign-off
   * - ``dedup_top``, first route
     - ``cc7b8c7*``
     - GDS
     - 19.4 ps
     - 0
     - -9.7 ps
     - 0
     - 6,228
     - -
   * - ``dedup_top``, banks apart, rows short of the banks
     - ``cc7b8c7*``
     - GDS
     - 32.5 ps
     - 0
     - 9.9 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, tree held, upper tree on M5 to M7
     - ``cc7b8c7*``
     - GDS
     - 27.8 ps
     - 0
     - 13.3 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, no design-rule repair on global routes
     - ``cc7b8c7*``
     - GDS
     - 20.7 ps
     - 0
     - 3.2 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, wires estimated by the extraction rules
     - ``a04db76``
     - GDS
     - 12.5 ps
     - 0
     - 14.4 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, port strips and port buffers
     - ``a04db76*``
     - GDS
     - 8.0 ps
     - 0
     - 14.8 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, lead repeaters on the port branches
     - ``a04db76*``
     - GDS
     - 15.2 ps
     - 0
     - 12.0 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, trim of the tree after routing
     - ``a04db76*``
     - GDS
     - 18.3 ps
     - 0
     - 10.4 ps
     - 0
     - 0
     - -
   * - ``dedup_top``, ``hclk`` tree and receive clock buffers
     - ``6a3ad13``
     - GDS, full sign-off
     - 5.9 ps (6.8 ps)
     - 0 (0)
     - 13.7 ps (13.5 ps)
     - 0
     - 0
     - 4,817 um2 at sign-off
   * - ``dedup_port``, gate at the pin, early branch for the stream
       input register, delay cells in hold repair
     - ``52d4be7``
     - GDS, full sign-off
     - 111.6 ps (113.1 ps)
     - 0 (0)
     - 18.9 ps (18.9 ps)
     - 0
     - 0
     - 2,886 um2 at sign-off
   * - ``dedup_top`` and ``dedup_port``, bench runs for the review and
       the survivors
     - ``910433d``
     - bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``dedup_top``, trim as an ECO stage, hold repair keeping 30 ps of
       setup, on the partition of ``52d4be7``
     - ``7905804``
     - GDS, full sign-off
     - 44.5 ps (47.0 ps)
     - 0 (0)
     - 14.2 ps (13.3 ps)
     - 0
     - 0
     - 4,710 um2 at sign-off
   * - ``dedup_top``, trunk routed again with ``clk_trunk`` at M6's
       0.032 um and 0.064 um spacing, on release 1.1's top
     - ``d8dac14``
     - GDS, full sign-off
     - 44.5 ps (47.0 ps)
     - 0 (0)
     - 14.2 ps (13.3 ps)
     - -
     - 0
     - 4,710 um2 at sign-off
   * - ``dedup_top``, trial of ``clk_trunk`` at 0.160 um and 0.096 um
       spacing, on release 1.1's top
     - ``d8dac14``
     - GDS, clock report
     - 44.2 ps
     - 0
     - 14.2 ps
     - -
     - 0
     - -

   * - ``dedup_port``, 36 spare groups added in the place of fill, on
       release 1.1's partition
     - ``097382e``
     - GDS, full sign-off
     - 111.6 ps (113.1 ps)
     - 0 (0)
     - 18.9 ps (18.9 ps)
     - -
     - 0
     - 2,927 um2 at sign-off
   * - ``dedup_top``, 55 spare groups added in the place of fill, on
       release 1.2's top
     - ``097382e``
     - GDS, full sign-off
     - 44.5 ps (45.7 ps)
     - 0 (0)
     - 14.2 ps (13.3 ps)
     - -
     - 0
     - 4,771 um2 at sign-off
   * - ``dedup_port``, ``tready`` gated by a spare AO22 in metal alone, on
       release 1.3's partition
     - ``d329f5f``
     - GDS, full sign-off
     - 111.6 ps (113.1 ps)
     - 0 (0)
     - 18.9 ps (18.9 ps)
     - -
     - 0
     - 2,927 um2 at sign-off
   * - ``dedup_top``, release 1.3's layout finished with release 1.4's
       partition
     - ``d329f5f``
     - GDS, full sign-off
     - 44.5 ps (45.7 ps)
     - 0 (0)
     - 14.2 ps (13.3 ps)
     - -
     - 0
     - 4,771 um2 at sign-off

The runs of the partition's first route are described in the run record
*First route of the port partition*, the top's in *Top placement at 840
ps*, *Top clock tree* and *Top routed to GDS at 840 ps*. The rebuilt
partition of ``52d4be7`` is described in *Hold repair at the partition's
stream inputs*, the top of ``7905804`` in *Top clock trim and verdict
path*, the bench runs of ``910433d`` in *Bench runs for the review and the
survivors*, the trunk runs of ``d8dac14`` in *Release 1.2: the clock
trunk's rule*, the spare runs of ``097382e`` in *Release 1.3: spare
cells*, and the runs of ``d329f5f`` in *Release 1.4: tready in the rx
reset*. The top's runs
from ``a04db76*`` were built in a second build folder
(``TOP_BUILD=build/flow-top2``).
