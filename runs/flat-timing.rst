Flat timing of the routed top
=============================

This run timed ``dedup_top`` flat, with all eight copies of ``dedup_port``
(``u_port0`` to ``u_port7``) read from the partition's routed netlist and
SPEF instead of its Liberty views. Each copy takes the partition's SPEF
under its own instance path, and the top takes the SPEF of its routed
database. The linked design has 206,795 cells and 25,121 register clock
pins. You repeat it with::

   make flat-timing THREADS=4
   make flat-clocks THREADS=4

``flat-timing`` runs one session for each corner and mode (slow and fast,
func and shift) and writes a summary by path group and the worst five setup
and hold paths of each session under ``build/flat/CORNER_MODE/``.
``flat-clocks`` measures the clock figures at the slow corner in mode func
and writes ``build/flat/clocks/clock_report.txt``. Each session took about
17 s with 4 threads, and the four timing sessions took 37 s with ``make -j2``.

The figures below come from the top routed at commit ``6a3ad13``, with
the partition routed at ``0cd90af``. The flat sessions read
``build/flow-top/routed/dedup_top.v`` and ``.spef``, and the partition's
``6_final.v`` and ``routed/dedup_port.spef``.

What each session checks
------------------------

A session stops with a line that begins with ``flat: FAIL`` and a non-zero
exit in any of these cases:

* An input is not set or cannot be read.
* A SPEF names another design in its header.
* A copy of the partition has no cells of its own after linking, which
  happens when it is linked from a Liberty view.
* More than 5 drivers of loaded nets have no parasitics in one level (the
  top or one copy). Drivers whose net has no load are counted apart.
* The timer gives a warning while it first times the design, or inside a
  report.
* A register clock pin has no clock arrival.
* The log tells of a constraint that matches nothing.
* A line of a report cannot be read, or the groups' WNS and TNS disagree
  with the timer's totals.
* Any path group has negative setup or hold slack.

Every session found 23,409 drivers without parasitics, and none of them
has a load. They are 2,926 unused carry outputs (``CON``) of full adders in
each copy and one at the top, whose nets have no wires.

Results
-------

Timing at each corner and mode, in ps. No endpoint fails, so TNS is 0 in
every group. The last column gives the top's own report of the same
layout, which times the partitions by their views.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Worst setup group
     - Hold WNS
     - Worst hold group
     - Top with views, setup and hold
   * - slow func
     - 5.4
     - clk_core
     - 37.1
     - clk_core
     - 5.9 and 37.1
   * - slow shift
     - 4,667.3
     - clk_rx
     - 37.1
     - clk_core
     - not reported
   * - fast func
     - 202.5
     - clk_core
     - 13.7
     - clk_core
     - 202.3 and 13.7
   * - fast shift
     - 5,321.2
     - clk_rx
     - 13.7
     - clk_core
     - not reported

Slow func by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS
     - Hold WNS
     - Endpoints
   * - clk_core
     - 5.4
     - 37.1
     - 14,947
   * - clk_rx0 to clk_rx7
     - 466.3 to 466.7
     - 56.7
     - 4,715 each
   * - hclk
     - 914.7
     - 45.3
     - 191
   * - asynchronous
     - 514.1
     - none
     - 36
   * - path delay
     - 124.0
     - none
     - 968

The eleven regional gates' enables, which no exception covers, have a worst
setup slack of 144.0 ps at SS (``u_gate_ring_north``) and a worst hold
slack of 263.7 ps at FF (``g_port[7]``).

Clock figures at the slow corner in mode func, with the 5% derates of the
constraints. The limits come from ``flow/dedup_top/clock_limits.tcl``,
except those of the receive clocks, which that file does not set and which
``mk/flat.mk`` gives as 350 and 80 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
   * - clk_core insertion, latest of 6,145 leaves
     - 590
     - 583.8
   * - clk_core skew after the common path
     - 100
     - 84.6
   * - clk_core at the top's 5,149 flops and 20 banks
     -
     - 486.4 to 583.8
   * - clk_core at the 976 partition flops
     -
     - 480.2 to 582.1
   * - gate clock pins, latest of 11
     - 150
     - 123.0
   * - gate clock pins, spread
     - 30
     - 2.4
   * - clk_rxN insertion, worst copy
     - 350
     - 258.0
   * - clk_rxN skew, worst copy
     - 80
     - 40.5

The common path of ``clk_core`` ends at the last trunk repeater, and its
18.9 ps of pessimism is taken off the skew. Each ``clk_rxN`` passes a
buffer at its port and branches inside its partition, so 6.3 ps is taken
off there. The flat skew (84.6 ps) is wider than the top's own report
(78.5 ps), which counts each partition's tree by one figure from its view.

Before the fixes of the run record Top routed to GDS at 840 ps, the same
scripts gave 667.0 ps of insertion and 205.5 ps of skew, from repair
buffers on the port branches.

Failing inputs
--------------

Each line below is one command with a bad input, run on copies of an
earlier routed top (before the final fixes) with ``FLAT=build/flat/demo``,
and the FAIL line that it printed. Every
command exited with status 2. The bad files were written to
``/tmp/flatexp/bad``. The half SPEF keeps the first 10,993 of the
partition's 21,986 nets, the held SDC adds ``set_case_analysis 0 [get_ports
clk_rx0]`` to the func constraints, and the tighter limits set
``limit(rx_skew)`` to 40 and ``limit(gate_spread)`` to 2.

.. list-table::
   :header-rows: 1

   * - Bad input
     - FAIL line
   * - ``FLAT_TOP_SPEF=build/flat/inputs/dedup_port.spef``
     - ``flat: FAIL build/flat/inputs/dedup_port.spef is the SPEF of
       dedup_port, not of dedup_top``
   * - ``FLAT_PORT_SPEF=`` the half SPEF
     - ``flat: FAIL slow/func, 10991 drivers of loaded nets in u_port0 have
       no parasitics, limit 5`` (and one line for each other copy)
   * - ``FLAT_PORT_NETLIST=build/flow/dedup_port/routed/dedup_port.v``, a
       file that the flow did not write then
     - ``flat: FAIL missing input build/flow/dedup_port/routed/dedup_port.v``
   * - ``FLAT_func_SDC=`` the held SDC
     - ``flat: FAIL slow/func, no clock arrives at 2362 of 25121 register
       clock pins, u_port0/u_crc_a/done_q[0]$_DFFE_PP_/CLK the first``
   * - ``FLAT_CLOCK_LIMITS=`` the tighter limits
     - ``flat: FAIL, 10 clock figures outside their limits``, with
       ``clk_rx0 skew after the common path 42.9 ps limit 40.0 ps FAIL``
   * - ``FLAT_CLOCK_LIMITS=`` the limits without ``limit(skew)``
     - ``flat: FAIL /tmp/flatexp/bad/clock_limits_noskew.tcl sets no
       limit(skew)``
   * - ``FLAT_TOP_SPEF=`` the partition's SPEF, for ``flat-clocks``
     - ``flat: FAIL build/flat/inputs/dedup_port.spef is the SPEF of
       dedup_port, not of dedup_top``

``tests/test_flat_timing.py`` repeats the checks on a small two-copy design
of its own, without the build folder.

Open points
-----------

* ``clock_limits.tcl`` has no limits for the receive clocks. You can add
  ``limit(rx_insertion)`` and ``limit(rx_skew)`` there, and the script then
  takes them from the file.
* The annotation report leaves out nets that pass through a partition's
  port. Such a net without parasitics is caught only by the timer's warning.
* No session had a removal check (the resets are false paths for hold), and
  the gated clock group was empty in both modes. The gates' enable checks
  are counted in the clk_core group, and reported apart above.
* The typical corner was not timed, and the clock figures were not measured
  at the fast corner or in mode shift.
* The TNS cross-check assumes that no failing endpoint is in two groups.
  Where one is, the session fails with the two totals.
