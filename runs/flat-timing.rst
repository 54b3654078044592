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

Typical corner and clock figures in every mode
----------------------------------------------

This run added the typical corner to flat timing and measured the clock
figures at SS and FF in both modes, on the routed top of ``6a3ad13`` and
the routed partition of ``0cd90af``, with the scripts of ``edc68b1``,
which added these sessions. The same sessions on the release layouts are
in runs/release-1.0.rst. You repeat it with::

   make flat-timing FLAT=build/flat-c THREADS=2
   make flat-clocks FLAT=build/flat-c THREADS=2

``flat-timing`` now runs six sessions, one for each of the slow, typical and
fast corners in modes func and shift. The typical session reads the TT
views of the standard cells and the only view of the banks, with the same
SPEF and derates as the other corners, as sign-off does. ``flat-clocks``
runs four sessions and writes one report for each corner and mode, as
``build/flat-c/clocks/CORNER_MODE/clock_report.txt``. With 2 threads and
one session at a time, the six timing sessions took 2 min 33 s and the four
clock sessions 1 min 45 s.

The sessions read these files, given by the first 12 digits of their
SHA-256. The partition's two files are the same as the copies in
``build/flat/inputs``, and the four sessions of the earlier run give the
same figures as above to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Input
     - SHA-256
   * - ``build/flow-top/routed/dedup_top.v``
     - ``c34ba666a315``
   * - ``build/flow-top/routed/dedup_top.spef``
     - ``21ad982be26c``
   * - ``6_final.v`` of ``dedup_port``
     - ``fbe802118637``
   * - ``build/flow/dedup_port/routed/dedup_port.spef``
     - ``d994765720c1``

Timing at each corner
~~~~~~~~~~~~~~~~~~~~~

Every session passed with no failing endpoint, so TNS is 0 in every group,
and every level had 0 unannotated drivers of loaded nets. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Worst setup group
     - Hold WNS
     - Worst hold group
   * - slow func
     - 5.4
     - clk_core
     - 37.1
     - clk_core
   * - slow shift
     - 4,667.3
     - clk_rx5
     - 37.1
     - clk_core
   * - typical func
     - 134.6
     - clk_core
     - 24.1
     - clk_core
   * - typical shift
     - 5,087.4
     - clk_rx2 to clk_rx6
     - 24.1
     - clk_core
   * - fast func
     - 202.5
     - clk_core
     - 13.7
     - clk_core
   * - fast shift
     - 5,321.2
     - clk_rx2 to clk_rx6
     - 13.7
     - clk_core

At the typical corner the worst setup path in mode func runs from the input
``m_verdict_ready`` to ``u_output/count[3]``, and the worst hold path in
both modes from ``g_slice[8].u_slice/forward_q`` to
``g_slice[8].u_slice/merged_q[0]``. Hold at TT lies between SS and FF, as
it does for every group (``clk_rx`` 34.3 ps, ``hclk`` 26.7 ps).

Clock figures
~~~~~~~~~~~~~

The figures carry the 5% derates of the constraints, except the leaf
window, which is nominal. The limits come from
``flow/dedup_top/clock_limits.tcl``, and those of the receive clocks from
``mk/flat.mk``. All figures are in ps, and every judged figure passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - slow func
     - slow shift
     - fast func
     - fast shift
   * - clk_core insertion, latest of 6,145 leaves
     - 590
     - 583.8
     - 583.8
     - 317.8
     - 317.8
   * - clk_core skew after the common path
     - 100
     - 84.6
     - 84.6
     - 52.2
     - 52.2
   * - gate clock pins, latest of 11
     - 150
     - 123.0
     - 123.0
     - 67.8
     - 67.8
   * - gate clock pins, spread
     - 30
     - 2.4
     - 2.4
     - 2.5
     - 2.5
   * - nominal leaf window
     - 505 to 560 at SS
     - 505.5 to 556.0
     - 505.5 to 556.0
     - 269.9 to 302.7, not judged
     - 269.9 to 302.7, not judged
   * - clk_rxN insertion, worst copy
     - 350
     - 258.0
     - 258.0
     - 140.2
     - 140.2
   * - clk_rxN skew, worst copy
     - 80
     - 40.5
     - 40.5
     - 25.3
     - 25.3
   * - gate enable setup slack, worst of 11
     - at least 0 in mode func
     - 144.0
     - 9,304.0, not judged
     - 475.0
     - 9,635.0, not judged
   * - gate enable hold slack, worst of 11
     - at least 0 in mode func
     - 516.9
     - 516.9, not judged
     - 263.7
     - 263.7, not judged

These pins decide the figures in every session:

* The latest ``clk_core`` leaf is ``g_slice[5].u_slice/merged_q[119]``. The
  earliest is ``u_port6/u_core_side/sig_data[79]`` at SS and
  ``u_port6/u_core_side/u_sync_flush_req/meta_q`` at FF. The common path
  ends at ``clk_core_trunk10380/Y``, with 18.9 ps of pessimism removed at SS
  and 9.1 ps at FF.
* The latest gate clock pin is that of ``u_hub/g_port[7].u_gate_port`` and
  the earliest that of ``u_hub/u_gate_ring_north``.
* The worst receive clock is ``clk_rx7``, whose latest leaf is
  ``u_port7/u_sync_core_flush_req/meta_q`` at SS and
  ``u_port7/u_fifo/entries[4][5]`` at FF.
* The worst enable setup path runs from ``u_hub/ring_north_enable`` to
  ``u_hub/u_gate_ring_north``. The worst hold path ends at
  ``u_hub/g_port[4].u_gate_port`` at SS and ``u_hub/g_port[7].u_gate_port``
  at FF, each from its own ``port_enable`` flop.

Note that the earliest leaf at SS clears the 505 ps floor by only 0.5 ps.
It is a partition flop, which flat timing counts on its own wires. The
top's own report gives 512.0 ps there, because it counts each partition's
tree by one figure from its view.

How the new figures are judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf window is measured with the derates removed, over the same leaves
as the insertion. Its limits are a budget at the slow corner, from which
the derated insertion and skew limits were derived. At FF every delay is
about half as long, so the whole window moves early and its lower edge
would fail without any fault in the tree. The window is therefore given
without a verdict at FF, and the insertion and skew that it serves are
judged there with their derates.

Each of the eleven gate enables is judged for setup and hold, in mode func
at both corners. The script reads the full report of the worst path into
each enable in every path group. An enable fails if any such path lies
outside the ``clk_core`` group, lacks a launch and a capture edge of
``clk_core``, or is captured on any edge but the next one for setup and
the same one for hold. A ``set_max_delay``, a multicycle path or a clock
other than ``clk_core`` is caught this way, and an enable with no timed
path fails outright.

In mode shift ``test_mode`` drives the test pin of every gate high, so each
gate passes the clock whatever its enable. The rising clock arc of the gate
cell has no condition on its enable or test pin, so every clock figure is
the same in both modes to 0.1 ps. The timer still checks the enables
against the 10 ns shift clock, through the cell's unconditioned setup and
hold arcs. Those slacks decide nothing, so the report gives them without a
verdict, and no exception check is made on them in that mode.

Failing inputs
~~~~~~~~~~~~~~

``tests/test_flat_clocks.py`` runs ``flat-clocks`` on a small design of its
own, with two partition copies, two gates and one bank, and
``tests/test_flat_timing.py`` now also runs the typical session. Neither
needs the build folder. Each of these cases fails the rule with the
message given:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Session
     - Result
   * - a limits file without ``limit(window_min)``
     - slow func
     - ``sets no limit(window_min)``
   * - ``limit(window_max)`` below the latest leaf
     - slow func
     - ``nominal leaf window, latest`` FAIL
   * - the same limits file
     - fast func
     - passes, with the window not judged
   * - ``limit(insertion)`` and ``limit(gate_arrival)`` of 5 ps
     - fast func and fast shift
     - both figures FAIL
   * - a 60 ps ``clk_core`` period
     - slow func
     - each enable's setup FAIL
   * - the same period in mode shift
     - slow shift
     - passes, with negative enable slack not judged
   * - ``set_multicycle_path 2 -setup`` or ``set_max_delay`` on one enable
     - slow func
     - ``so an exception bounds it``, on that enable only
   * - ``set_false_path`` to one enable
     - slow func
     - ``has no timed max path``
   * - an output delay of 990 ps
     - typical func
     - ``negative slack in`` one group check

On the routed layout, the two runs below used the same partition files as
the table of inputs, through ``FLAT_PORT_NETLIST`` and ``FLAT_PORT_SPEF``
pointed at the copies in ``build/flat/inputs``, with ``FLAT=build/flat-c/bad``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Session
     - Result
   * - ``FLAT_func_SDC`` with ``set_multicycle_path 2 -setup`` and ``1
       -hold`` added to ``u_hub/u_gate_lookup/u_icg/ENA``
     - slow func
     - ``FAIL: u_hub/u_gate_lookup/u_icg/ENA setup path from
       u_hub/lookup_enable$_SDFF_PP1_, group clk_core, clk_core at 0.0 ps
       to clk_core at 1680.0 ps, so an exception bounds it``
   * - ``FLAT_CLOCK_LIMITS`` with ``limit(window_min)`` at 510
     - slow shift
     - ``nominal leaf window, earliest 505.5 ps floor 510.0 ps FAIL``
   * - the same limits file
     - fast func
     - PASS, with the window at 269.9 to 302.7 ps not judged

What was not checked
~~~~~~~~~~~~~~~~~~~~

* A false path that removes some of the paths into an enable, while
  another one stays timed, is not seen by the exception check.
* The clock figures are not measured at the typical corner.
* The top's own clock report (``make clock-report-routed-top``) still
  measures the slow corner in mode func only.
