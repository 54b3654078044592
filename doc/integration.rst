Integration notes
=================

``dedup_top`` is one duplicate-removal engine for a group of eight ports.
The chip places four copies of it, each with its own clocks, resets,
verdict port and AHB-Lite slave. Both levels are routed to GDS and
signed off. Release 1.4 is commit ``b4a87bb``, whose sign-off with the
release bars ended SIGNOFF PASS for the partition (``dedup_port_fix``,
29 checks) and for the top (``dedup_top_fix``, 31 checks). It drops
each port's ``tready`` as soon as its rx reset is asserted, through one
spare cell of release 1.3 connected in metal alone, and adds a bound on
the new arc from ``rst_rxN_n`` to ``sN_axis_tready``. Release 1.3 (commit ``4195176``) added spare cells
to both levels, release 1.2 (commit ``d7be253``) routed the ``clk_core``
trunk again with its rule, and release 1.1 (commit ``45f61c9``) changed
the field mask inside the partition. These notes give you what you need
to place and time the copies from the views alone.

The figures come from the top layout of ``7905804`` on the partition of
``52d4be7``, timed with the hand-off constraints of ``68042ae``, which is
release 1.0, except where a section says otherwise. The top's layout and
constraints are the same in release 1.1, release 1.2 moves the timing
views of the top by at most 0.02 ps, and release 1.3 moves the hand-off
constraints by at most 0.9 ps. Release 1.4 leaves every one of those
figures as it was and adds the arc of section Resets. Each figure names
the make target that gives it.

Release 1.4
-----------

Release 1.4 gates each port's ``tready`` with the port's synchronized rx
reset, so that ``sN_axis_tready`` falls as soon as ``rst_rxN_n`` is
asserted and no beat is taken at an edge where the input register is
already in reset (run record Release 1.4: tready in the rx reset). The
gate is the spare ``spare_27_AO22x1`` of the partition, connected in
metal on release 1.3's routed partition. Every cell, fill and tap stays
as it was, and the top's own layout is release 1.3's. Against release
1.3:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - partition GDS, routed DEF, SPEF and netlist
     - the spare's inputs taken off its tie-low net onto the registered
       ready and the reset term, its output into ``tready``'s output
       buffer, and those four nets routed again on M1 to M6
   * - partition timing views
     - written again, with new arcs from ``rst_rx_n`` and ``test_mode`` to
       ``s_axis_tready``
   * - top GDS
     - merges the new partition GDS
   * - top timing views
     - written again, with the new partition views inside and an arc from
       each ``rst_rxN_n`` to its ``sN_axis_tready``
   * - hand-off constraints of mode func
     - eight bounds added, from each ``rst_rxN_n`` to its
       ``sN_axis_tready`` (section Resets); every other line as in
       release 1.3
   * - partition and top abstracts, top DEF, netlist and SPEF, hand-off
       constraints of mode shift, partition constraints of mode shift
     - byte-identical to release 1.3's

``make eco-fix`` writes release 1.4's set to ``build/fix/flow-top/views/``
and ``build/fix/flow/dedup_port/routed/`` under the same names as the
release 1.0 files in the table below.

Release 1.3
-----------

Release 1.3 adds groups of spare cells in the place of fill at both
levels (section Spare cells, and run record Release 1.3: spare cells).
Every other cell stays where it was, and nothing changed at the pins.
Against release 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - partition and top GDS, routed DEF, SPEF and netlist
     - 396 spare and tie cells in the partition and 605 in the top, the
       tie nets, fill taken out under the spares, and the few nets that
       the tie nets moved (36 in the partition, 6 in the top)
   * - partition and top abstracts
     - byte-identical to release 1.2's
   * - partition timing views
     - written again from the changed layout; the area grows by the
       spares' 39.89 um2 to 2,926.83 um2
   * - top timing views
     - written again, with the new partition views inside
   * - hand-off constraints
     - the six files move by at most 0.9 ps, in the budgets of the
       verdict port and the core scan bits at FF, which follow the top's
       leaf window as the hand-off step times it with the partition's new
       views: the register nearest the mean ``clk_core`` arrival, against
       which the budgets are set, is another one at FF; the read-back
       passes on all six
   * - partition constraints of both modes
     - byte-identical to release 1.2's

The spares add 0.30 uW of leakage at TT to the engine, and idle power
stays at 13.8% of full load. ``make eco-spare`` writes release 1.3's set
to ``build/spare/flow-top/views/`` and ``build/spare/flow/dedup_port/routed/``
under the same names as the release 1.0 files in the table below.

Spare cells
-----------

Each level carries groups of spare cells for a fix in metal alone.
A group holds one inverter (``INVx1``), buffer (``BUFx2``), NAND
(``NAND2xp5``), NOR (``NOR2xp33``), AOI (``AOI21xp5``), OAI
(``OAI22xp5``), select (``AO22x1``), XOR (``XOR2xp5``) and scan flop
(``SDFHx1``), all RVT, and a ``TIEHIx1`` and a ``TIELOx1`` (Dhaulagiri-DEDUP
specification, section Spare cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Where
   * - partition
     - 36
     - 396, 39.89 um2
     - over the whole core, closer together in the south-east corner
   * - top
     - 55
     - 605, 60.94 um2
     - the middle channel, every slice channel, the hub, the register
       block at the east end, and the pin rows at the north and south
       edges

Every instance is named ``spare_G_CELL`` (``spare_7_XOR2xp5``), and the
tie nets ``spare_G_tie_high`` and ``spare_G_tie_low``. The lists
``doc/dedup_port_spares.tsv`` and ``doc/dedup_top_spares.tsv`` give each
instance's group, cell, place and orientation, and the pictures
``doc/img/dedup_port_spares.png`` and ``doc/img/dedup_top_spares.png``
(``make image-spare``) show them in red, with the tie nets in blue.
Every logic cell of the top has a spare of each kind within 30 um. In
the partition every kind lies within 15 um of every logic cell except
the flop, which lies up to 15.96 um from 16 cells of the south-east
corner. Release 1.4 uses one spare, ``spare_27_AO22x1``, so group 27
has no free select cell. The lists still give every cell as placed.

To use a spare, take the inputs that the fix needs off the group's tie
net, route the new nets to them and from the spare's output, and leave
the other inputs tied. The flop's clock, data, scan enable and scan
input are tied low, so a new register takes its clock from the nearest
leaf net of its domain and ties its scan enable low, or stitches it
into a chain. Such a change touches the wiring of M1 to M6 and V1 to V5
in a partition and of M1 to M7 and V1 to V6 in the top. The cells, fill
and taps, and so the base layers, stay as they are.

Release 1.2
-----------

Release 1.2 gives the trunk's rule ``clk_trunk`` the width that M6 can
take and routes the three trunk nets again with it (section Clock trunk
and gates, and run record Release 1.2: the clock trunk's rule). No cell
was added, removed, resized or moved, and no other net's wires changed.
Nothing changed at the pins. Against release 1.1:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - top GDS, routed DEF and SPEF
     - the trunk's wires on M1 to M6 between the clock pin and the hub,
       and the rule ``clk_trunk`` in the DEF (M6 0.032 um wide at
       0.064 um spacing, where it read 0.064 um at 0.064 um)
   * - top timing views
     - values moved by at most 0.02 ps at SS, TT and FF
   * - hand-off constraints
     - three files differ in one hold budget by 0.1 ps: the verdict
       outputs' at SS in both modes, and ``m_verdict_ready``'s in mode
       func at TT, where rise and fall now share one value; the other
       three files are byte-identical
   * - top abstract, top netlist, partition views
     - byte-identical to release 1.1's

``make eco-trunk`` writes release 1.2's set to ``build/trunk/flow-top/views/``
under the same names as the release 1.0 files in the table below. The
partition's files are release 1.1's in ``build/eco/flow/dedup_port/routed/``.

Release 1.1
-----------

Release 1.1 changes the field mask inside the partition
(Dhaulagiri-DEDUP specification, section Field mask). It was made as an
ECO on release 1.0's routed partition (run record Release 1.1: the field
mask ECO), and nothing changed at the pins. The abstracts of both levels,
the top's netlist, DEF and SPEF and the six hand-off constraint files
are byte-identical to release 1.0's. These changed:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - partition GDS, and the top GDS that merges it
     - 62 cells added and 45 removed in the mask unit, their nets routed
       again; every other cell in its place
   * - partition timing views
     - written from the changed layout; the setup and hold checks of
       ``s_axis_tkeep`` rise by up to 61.3 ps at SS, because release 1.0's
       views left out paths through a full adder's carry to sum arc
   * - top timing views
     - the partition's new views inside, and the checks of
       ``m_verdict_ready`` raised by up to 4.3 ps at SS for the same
       reason, so that its setup on the view lies within 0.2 ps of the
       routed top at SS, TT and FF, where release 1.0's view gave 3.0 ps
       more at SS

``make eco-top`` writes release 1.1's set to ``build/eco/flow-top/views/``
and ``build/eco/flow/dedup_port/routed/``, under the same names as the
release 1.0 files in the table below. ``make handoff-readback`` with the
release 1.1 settings (it runs in ``make signoff``) passed on all six
hand-off files with release 1.1's views.

Hand-off views
--------------

Each view is written by a make target from the committed files.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - top GDS with the partitions merged in and the banks as abstracts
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
   * - hand-off constraints, one file a mode and corner
     - ``handoff-sdc``, which ``views-top`` runs
     - ``build/flow-top/views/dedup_top_{func,shift}_{slow,typical,fast}.sdc``
   * - clock trunk report at SS and FF
     - ``trunk-report``
     - ``build/flow-top/handoff/trunk_{slow,fast}.txt``
   * - partition GDS, abstract, timing views, netlist, DEF, SPEF and
       constraints of both modes
     - ``routed-views-port``
     - ``build/flow/dedup_port/routed/``

``make handoff-readback`` reads every hand-off SDC back with the abstract
and one corner's timing view alone, as you will, and reports the worst
slack of each port group. It is described under Constraints.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Timing view
     - Conditions of the view
   * - SS (slow)
     - ``dedup_top_slow.lib``
     - 0.63 V, 100 C
   * - TT (typical)
     - ``dedup_top_typical.lib``
     - 0.70 V, 25 C
   * - FF (fast)
     - ``dedup_top_fast.lib``
     - 0.77 V, 0 C

Read each view in a session with that corner alone, together with the SDC
of the same corner. With several corners loaded, the fast view takes the
slow corner's clock-to-output and hides hold misses. The views carry the
engine's own clock trees, so you propagate the clocks from the copy's
pins. The SDCs set no derate. The chip must apply its own OCV derates to
the block's arcs (section Derates on the views).

Constraints
-----------

Sign-off counts every port budget from the mean arrival of the port's
clock at the engine's registers, through a procedure of the sign-off
command, which the hand-off does not need. ``make handoff-sdc`` times the routed top
with the sign-off constraints of each mode and corner, and writes the
result as a plain SDC with every budget turned into a number at the pin,
counted from the clock at the copy's own clock pin. The files hold no
``source``, read no environment and set case analysis without condition.
Mode shift has files of its own.

Each file states at its head the latency behind the clock pin that its
numbers assume. An input's number is its budget plus that latency plus
the delay of the ``BUFx4`` driver that sign-off puts on every input, and
0.5 ps more on each side for the transition that stands in the driver's
place (behind a ramp the wire from the pin was up to 0.3 ps faster than
behind the driver). An output's number is its budget less the latency. The late latency serves
an input's setup and an output's hold, the early one an input's hold and
an output's setup. Both include sign-off's derates.

.. list-table:: Latency behind the clock pin that the budgets assume, late and early, in ps (``make handoff-sdc``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 564.0, 479.3
     - 398.6, 340.0
     - 304.2, 261.2
   * - ``hclk``
     - 100.7, 85.6
     - 69.4, 59.3
     - 51.8, 44.4
   * - ``clk_rxN``
     - -1.6 to -1.4, -2.1 to -1.8
     - -1.0 to -0.9, -1.3 to -1.1
     - -0.8 to -0.7, -1.0 to -0.9

The receive registers all lie inside the partitions, so sign-off finds
none of its own behind ``clk_rxN`` and counts the stream budgets from the
clock's source. That lies ahead of the pin by the driver's delay, hence
the small negative latency. The latencies are the same in mode shift.

.. list-table:: Budgets of the sign-off constraints, max and min, in ps
   :header-rows: 1

   * - Ports
     - Clock
     - Mode func
     - Mode shift
   * - ``sN_axis_*`` inputs, ``scan_in[2N]``
     - ``clk_rxN``
     - 1,400 and 0
     - 4,000 and 0
   * - ``sN_axis_tready``, ``scan_out[2N]``
     - ``clk_rxN``
     - 1,400 and 0
     - 4,000 and 0
   * - ``m_verdict_ready``
     - ``clk_core``
     - 380 and 0
     - 4,000 and 0
   * - ``m_verdict_valid``, ``m_verdict_data``
     - ``clk_core``
     - 380 and 0
     - 4,000 and 0
   * - ``scan_in`` and ``scan_out`` bits 1 to 15 odd, 16 to 19
     - ``clk_core``
     - 340 and 0 in, 380 and 0 out
     - 4,000 and 0
   * - AHB-Lite inputs, ``hresetn`` included, and ``scan_in[20]``
     - ``hclk``
     - 1,100 and 0
     - 4,000 and 0
   * - AHB-Lite outputs and ``scan_out[20]``
     - ``hclk``
     - 1,100 and 0
     - 4,000 and 0

Each exception of the sign-off constraints is carried over with its
reason written above it. These are the resets' bounds, the crossings
between the receive, core and bus clocks, and the case analysis of
``scan_en`` and ``test_mode`` (0 in mode func, 1 in mode shift). The
writer stops on an exception it has no reason for. The resets and test
controls have no budget, but they keep the transition that sign-off
assumed at their pins. Five ports are left unconstrained, as at sign-off,
because no path runs through them: ``haddr[0]``, ``haddr[1]`` and
``htrans[0]`` are not read, and ``m_verdict_data[30]`` and ``[31]`` are
tied low.

Each SDC is checked twice:

* ``handoff-sdc`` reads it back on the routed top, with sign-off's
  derates, and compares every port's setup and hold slack with sign-off.
  It fails, and removes the SDC, where any port has more than 0.05 ps
  more slack than at sign-off, which covers the rounding of the numbers
  to 0.1 ps.
* ``handoff-readback`` reads it with the abstract and one timing view
  alone. It fails on any warning while the file is read (a name that
  matches nothing, say), on a port that is neither timed, held by case
  analysis nor listed as unconstrained, on a listed port that is timed, on
  an abstract and view that disagree on a pin, and on negative slack.

Every port passed both checks in all six files, and no port has more
slack than at sign-off. On the routed top the
hand-off is more pessimistic than sign-off by up to 20.0 ps at SS
(13.1 ps at TT and 9.6 ps at FF) at the core outputs. That is the clock
reconvergence credit that sign-off takes between the engine's launch and
its reference register, which your receiver does not share. The AHB-Lite
inputs lose 1.8 to 18.7 ps at SS, most of it because one number serves
ports whose drivers take 1.0 to 12.5 ps. The resets lose 3.9 to 9.5 ps,
the other inputs 0.2 to 4.9 ps.

Derates on the views
~~~~~~~~~~~~~~~~~~~~

The views are written under the sign-off constraints, which set 5% early
and late derates on cells and nets and 10% on the banks. As measured
below, the writer folds those derates into the timing checks at the
inputs, but writes the clock-to-output arcs at nominal delay. The chip
must apply its own OCV derates to the block's arcs. Set them on cell and
net delays (``set_timing_derate -cell_delay`` and ``-net_delay``). A
derate given without a type, as sign-off gives it, does the same and
leaves the checks alone. Do not derate the views' timing checks
(``-cell_check``), because that counts the engine's derates twice. At SS
it made the ``clk_core`` input holds 17.6 to 21.7 ps optimistic.

The views were compared with the routed top under the same SDC, with
sign-off's derates on both. On the views, the two lines
``set_timing_derate -early 0.95`` and ``set_timing_derate -late 1.05``
were appended to each hand-off SDC, leaving out the lines on the banks,
whose library a view session does not read. Each file was then read back
by ``scripts/handoff_readback.tcl`` on the abstract and the view of its
corner, with the inputs that ``make handoff-readback`` passes, and
compared port by port with the routed top's slack that ``make
handoff-sdc`` keeps in ``build/flow-top/handoff/*/handoff_slack.txt``.
This was run by hand for all six files. ``make handoff-readback`` itself
reads the views without derates, so at SS its figures at the outputs lie
12.3 to 39.8 ps above those below. Its figures at the inputs are the same
as with derates, which shows that the input checks already carry them.

.. list-table:: Worst slack of the port groups in mode func, setup and hold in ps, on the routed top (``make handoff-sdc``) and on the views with sign-off's derates
   :header-rows: 1

   * - Group
     - SS, routed top
     - SS, views
     - FF, routed top
     - FF, views
   * - ``clk_core`` inputs
     - 46.1, 46.3
     - 49.1, 46.7
     - 217.8, 23.9
     - 217.9, 24.0
   * - ``clk_core`` outputs
     - 75.4, 66.9
     - 75.2, 66.1
     - 262.3, 32.3
     - 262.2, 31.7
   * - ``clk_rxN`` inputs, worst of 8
     - 744.5, 82.0
     - 744.6, 82.0
     - 1,253.7, 27.4
     - 1,253.8, 27.4
   * - ``clk_rxN`` outputs, worst of 8
     - 1,078.4, 461.3
     - 1,077.5, 460.9
     - 1,398.6, 230.5
     - 1,398.4, 230.3
   * - ``hclk`` inputs
     - 598.1, 37.4
     - 883.7, 37.4
     - 719.6, 12.6
     - 979.2, 12.6
   * - ``hclk`` outputs
     - 1,063.2, 123.9
     - 1,062.9, 123.8
     - 1,207.3, 53.3
     - 1,207.3, 53.3
   * - ``rst_core_n`` and ``rst_rxN_n``, setup only
     - 211.8
     - 437.1
     - 553.1
     - 635.9

Port by port, the views with derates differ from the routed top as
follows, at SS unless stated:

.. list-table:: Views less routed top, per port, in ps
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
     - Verdict
   * - ``clk_core`` outputs
     - -0.7 to 0.0
     - -1.0 to -0.4
     - pessimistic
   * - ``clk_rxN`` outputs
     - -0.9 to -0.2
     - -0.4 to -0.1
     - pessimistic
   * - ``hclk`` outputs
     - -0.4 to -0.1
     - -0.2 to 0.0
     - pessimistic
   * - ``clk_rxN`` inputs
     - 0.0 to +0.2
     - 0.0
     - agree
   * - ``hclk`` inputs, ``hresetn`` aside
     - -0.3 to +1.3
     - 0.0
     - agree
   * - ``clk_core`` inputs
     - -0.2 to +3.0 (+0.4 at TT, +0.1 at FF)
     - +0.3
     - optimistic at ``m_verdict_ready``
   * - ``rst_rxN_n``
     - +37.3 to +37.5 (+19.3 to +19.4 at FF)
     - none
     - optimistic
   * - ``hresetn`` into the core half of the bridge
     - +482.1
     - none
     - optimistic
   * - ``rst_core_n``
     - +225.2 (+82.8 at FF)
     - none
     - optimistic

Mode shift gives the same differences, except at ``rst_core_n``
(+330.6 ps), and has no bound on ``hresetn`` into the core. Apart from
``m_verdict_ready``, the ports with a budget agree within
1.3 ps, and the views are on the pessimistic side at every output. The
3.0 ps at ``m_verdict_ready`` is a path that the view writer leaves out,
through the carry to sum arc of a full adder into ``u_output/count[0]``.
Release 1.1's views time those checks again (section Release 1.1), and
its view gives ``m_verdict_ready`` 45.4 ps at SS against the routed top's
45.6 ps.

The resets are bounded by ``set_max_delay -ignore_clock_latency``, which
the routed top counts from the pin to the synchronizer or to the
partition's reset pin, with no clock latency. A view holds only a check
against the copy's clock pin, and the writer has already taken the
clock's latency behind that pin off the check, where the bound cannot
restore it. The view thus credits that latency to the reset. At
``rst_rxN_n`` this is the early arrival at the partition's ``clk_rx`` pin
(37.2 to 37.5 ps at SS, 19.3 to 19.4 ps at FF). At ``hresetn`` it is the
early arrival at the core half's synchronizer (482.2 ps), so the view
reports 1,080.2 ps on that bound where the routed top has 598.1 ps. The
view's worst for the port is then its ``hclk`` path, which agrees with
the routed top. At ``rst_core_n`` the view reports 588.2 ps on its
``clk_core`` ends against 211.8 ps at ``u_port7``, and 437.1 ps on its
``hclk`` end against 644.5 ps at the bus half's reset synchronizer. That
second, pessimistic difference was not traced. Take the slack of the
resets and of ``hresetn`` from the routed top, not from the views.

Clock trunk and gates
---------------------

``make trunk-report`` times the routed top with the hand-off SDC of mode
func at SS and FF and writes the trunk as it was built. Every arrival in
it lies behind the clock's own pin and includes sign-off's derates.

.. list-table::
   :widths: 50 50

   * - .. image:: img/dedup_top_routed.png
          :width: 320
          :alt: The routed top
     - .. image:: img/dedup_top_clock.png
          :width: 320
          :alt: The clock trees of the routed top

The routed top (``make image-routed-top``) and its clock trees (``make
image-clock-top``), both from the routed DEF. Red is the ``clk_core``
trunk and orange the hub net. Yellow are the eight port branches, cyan
and blue the two ring halves, green the lookup branch, magenta the ungated
branch and violet ``hclk``. Light green marks the ``clk_rxN`` buffers at
their pins. Grey wires are the nets into the leaves, dark green boxes the
leaf flops, white boxes the gates, repeaters and pads, and grey blocks the
partitions and banks.

``clk_core`` enters on M4 at the middle of the west edge, at (0.042,
209.436) um. Three ``BUFx12f`` repeaters carry it east along the middle
channel to the hub, on M6 at the layer's width of 0.032 um, 111.4 um in
all. The trunk nets carry the rule ``clk_trunk``, which keeps other metal
on M6 at least 0.064 um away, twice the layer's spacing. The nearest M6
wire lies 0.096 um off (``make trunk-width``).

The plan gives the trunk double width, but M6 takes no 0.064 um wire. The
kit allows only odd multiples of 0.032 um that span an odd number of
tracks (0.032, 0.160, 0.288 um and up), and the router drew release 1.0's
0.064 um rule at 0.032 um. The least wider width, 0.160 um, was drawn as a
trial (``make trunk-wide-trial``). Its extra capacitance made the trunk
13.1 ps slower at SS under the sign-off constraints, so the latest leaf
reached 594.5 ps, over the 590 ps limit. Release 1.2 therefore keeps the
layer's width, and the layout now agrees with the rule (run record
Release 1.2: the clock trunk's rule). The report gives, with arrivals at
each repeater's output, late and early:

.. code-block:: text

   clk_core trunk, 3 repeaters from the pin to the hub
     net                  rule       rule width, space routed um by layer (drawn width um)
     clk_core             clk_trunk  M6 0.032, 0.064   M6 37.8 (0.032)
     clk_core_trunk9417   clk_trunk  M6 0.032, 0.064   M6 36.6 (0.032)
     clk_core_trunk9418   clk_trunk  M6 0.032, 0.064   M6 37.0 (0.032)
     repeater             cell                   place um                 SS late, early    FF late, early
     clk_core_trunk9842   BUFx12f_ASAP7_75t_R    (37.854, 209.250)   MX      35.5, 30.7        18.4, 16.1
     clk_core_trunk9843   BUFx12f_ASAP7_75t_R    (75.600, 209.250)   MX      65.1, 56.5        35.1, 30.7
     clk_core_trunk9844   BUFx12f_ASAP7_75t_R    (113.562, 209.250)  MX     106.1, 89.0        57.1, 48.8

The last repeater drives the eleven gates, which stand side by side on
one row from x = 116.370 to 126.630 um, and the root of the ungated
branch. The gates' clock pins lie 108.7 to 111.2 ps behind the pin at SS
and 60.0 to 62.6 ps at FF, 2.5 ps apart at both corners.

Each branch at SS, in ps:

.. code-block:: text

   branch        pads     pins  gate late, early          own tree            leaves gate to leaves
   ring_north       8     1505       108.7, 90.7                 -    477.8 to 567.6 387.1 to 458.9
   ring_south       8     1505       109.1, 90.9                 -    476.2 to 569.7 385.3 to 460.6
   lookup           8      582       109.5, 91.2                 -    479.2 to 565.6 388.0 to 456.0
   port0            9        1       109.9, 91.4        48.0, 42.5    481.0 to 558.9 389.6 to 449.0
   port1            9        1       110.3, 91.7        48.0, 42.6    481.2 to 559.8 389.6 to 449.6
   port2            9        1       110.5, 91.8        47.9, 42.5    480.4 to 558.9 388.6 to 448.4
   port3            7        1       110.7, 91.9        48.1, 42.7    481.6 to 558.3 389.7 to 447.5
   port4            8        1       110.9, 92.1        48.1, 42.7    481.2 to 559.7 389.1 to 448.7
   port5            9        1       111.1, 92.1        48.0, 42.6    480.5 to 558.7 388.3 to 447.6
   port6            8        1       111.1, 92.2        48.0, 42.6    481.2 to 558.9 389.0 to 447.7
   port7            7        1       111.2, 92.2        47.9, 42.5    480.6 to 558.9 388.4 to 447.8
   ungated          8     1577       111.1, 92.2                 -    477.7 to 568.2 385.5 to 457.1
   all leaves from 476.2 to 569.7 ps

And at FF:

.. code-block:: text

   branch        pads     pins  gate late, early          own tree            leaves gate to leaves
   ring_north       8     1505        60.0, 50.7                 -    258.6 to 313.6 207.9 to 253.5
   ring_south       8     1505        60.4, 51.0                 -    255.3 to 310.4 204.3 to 249.9
   lookup           8      582        60.9, 51.3                 -    263.7 to 310.2 212.4 to 249.2
   port0            9        1        61.3, 51.5        27.4, 23.4    262.9 to 304.1 211.4 to 242.9
   port1            9        1        61.7, 51.8        27.4, 23.4    258.8 to 299.9 207.0 to 238.2
   port2            9        1        61.9, 51.9        27.4, 23.4    260.1 to 301.4 208.1 to 239.5
   port3            7        1        62.2, 52.1        27.5, 23.5    259.8 to 300.4 207.7 to 238.2
   port4            8        1        62.3, 52.2        27.5, 23.5    261.8 to 303.3 209.5 to 241.0
   port5            9        1        62.5, 52.3        27.4, 23.4    260.6 to 302.0 208.3 to 239.5
   port6            8        1        62.5, 52.4        27.4, 23.4    261.1 to 302.4 208.7 to 239.8
   port7            7        1        62.6, 52.4        27.5, 23.4    255.3 to 296.1 202.9 to 233.6
   ungated          8     1577        62.5, 52.4                 -    257.1 to 305.5 204.8 to 243.0
   all leaves from 255.3 to 313.6 ps

A port branch ends at its partition's ``clk_core`` pin, behind which the
partition's own tree (max and min, from the partition's view at the pin's
slew, with the 5% derates) adds to the leaves. Each port branch runs from
a repeater at the hub along the middle channel, to one at the channel's
edge and one in the spine gap beside the partition's pin. At SS:

.. code-block:: text

   partition lead                edge                pin                 partition pin           late    early
   u_port0  (119.070, 210.330)  (34.452, 223.560)   (34.452, 318.600)   (34.428, 321.612)      508.5    440.6
   u_port4  (123.498, 208.980)  (34.452, 195.480)   (34.452, 100.170)   (34.428, 97.158)       509.2    440.7

Each ``clk_rxN`` enters on M5 above or below its partition, at x =
44.940, 109.260, 173.676 and 237.996 um. A ``BUFx4`` at the pin drives
the partition's ``clk_rx`` pin, 43.1 to 43.4 ps behind the clock pin at
SS and 22.2 to 22.3 ps at FF. The partition's receive gate stands at that
pin and starts its own tree, which adds 171.3 to 209.4 ps at SS and 87.4
to 117.4 ps at FF. ``hclk`` enters on M4 on the east edge at y = 214.188
um and drives a tree of 7 buffers to the 80 bus registers, 85.5 to
101.1 ps behind the pin at SS and 44.1 to 52.7 ps at FF.

What the chip supplies
~~~~~~~~~~~~~~~~~~~~~~

Drive each clock pin with a transition between the least and the most
that the SDC of the corner sets on it, since the latencies above hold for
those edges.

.. list-table:: Transition at the clock pins, least to most, in ps (``make handoff-sdc``)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 28.4 to 33.7
     - 19.0 to 22.4
     - 14.3 to 16.5
   * - ``hclk``
     - 16.5 to 17.8
     - 11.0 to 11.6
     - 7.9 to 8.5
   * - ``clk_rxN``
     - 13.5 to 15.8
     - 9.1 to 10.1
     - 6.7 to 7.1

The verdict port's budgets hold only if your tree clocks the verdict
receiver with the engine's own leaf latency, counted from the copy's
``clk_core`` pin. The trunk report gives the window from the ports' slack
under the hand-off SDC. A later receiver costs ``m_verdict_ready`` its
setup and the verdict outputs their hold, an earlier one the outputs'
setup and ``m_verdict_ready`` its hold.

.. list-table:: Where the chip's tree must clock the outside register, behind the copy's clock pin, in ps (``make trunk-report``)
   :header-rows: 1

   * - Interface
     - SS, earliest to latest
     - FF, earliest to latest
   * - verdict receiver, ``clk_core``
     - 433.0 to 610.1
     - 237.3 to 336.5
   * - AHB-Lite master, ``hclk``
     - 48.2 to 224.5
     - 31.8 to 105.1
   * - stream source N, ``clk_rxN``, every stream
     - -83.9 to 492.7
     - -28.3 to 247.3

At SS the verdict receiver may lie 46.3 ps ahead of the early latency
that the budgets assume and 46.1 ps behind the late one, which is the
hold and the setup slack of ``m_verdict_ready``. Balance each receiver to
its own copy's pin. The four copies may be reached at different times,
since no path of the hand-off runs between copies. Paths of your own
between copies see the difference of their pin arrivals in full.

Placement
---------

The outline is 268.434 by 418.770 um. The abstract blocks every layer
from M1 to M9 over the whole outline, so nothing of the chip routes over
a copy. The block's rows stand 2 um inside the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, four
       ``scan_in`` and four ``scan_out`` bits of the top's core chains,
       all within y = 193.452 to 225.228 um
   * - east
     - M4
     - ``hclk``, verdict port, AHB-Lite slave and the scan bits of the
       top's bus chain, within y = 109.452 to 230.508 um
   * - north
     - M5
     - streams 0 to 3 with their clocks, resets and partition scan bits,
       each on 30.7 um of edge from x = 28.044, 92.364, 156.780 and
       221.100 um
   * - south
     - M5
     - streams 4 to 7, likewise

Place a copy in orientation N, FN, FS or S. A quarter turn would run
every layer of the block across its direction in the kit. A mirror about
the Y axis (FN) brings ``clk_core`` to the east edge and the verdict,
AHB-Lite and ``hclk`` pins to the west edge, and reverses the order of the
streams along their edges. A mirror about the X axis (FS) swaps the
stream edges, so streams 0 to 3 leave on the south edge, while
``clk_core`` stays on the west edge at 209.334 um from the bottom. The
timing does not change with the orientation. If you take ``clk_core``
from a spine between two columns of copies, mirror one column about Y.

The pins lie on the top's M4 and M5 tracks, 12 nm above a multiple of the
48 nm pitch. The outline is 5,592.375 pitches wide and 8,724.375 high, so
in a mirrored copy the pins lie 6 nm above a multiple. Offset a mirrored
copy's origin by 6 nm against an unmirrored one to keep both on your
tracks.

The block needs no halo of its own. Keep your cells, rails and straps at
least 0.27 um (one row) from the outline, as the top does around each
partition, and keep M5 free above and below the north and south pin runs
and M4 free beside the east and west pins, so that each pin is reached
straight on its own layer.

Power
-----

The top's grid rises to an M9 mesh, and its supply pins are the mesh's
stripes. There are 24 ``VDD`` and 25 ``VSS`` stripes on M9, 1.6 um wide
at a 10.8 um pitch, each from y = 2.151 to 416.619 um. Connect the chip
to every stripe from above, at your bumps. Sign-off's IR check fed both
nets along every stripe.

.. list-table::
   :header-rows: 1

   * - Figure, one copy
     - Value
     - Run
   * - static IR drop, share of the 3% limit
     - 2.0% in the top, 1.0% in each partition
     - the sign-off configuration
   * - static IR drop measured in the top
     - 0.60% on ``VDD``, 0.53% on ``VSS``
     - sign-off of ``dedup_top``
   * - static IR drop measured in a partition
     - 0.100% on ``VDD``, 0.092% on ``VSS``
     - sign-off of ``dedup_port``
   * - power over the workload at TT, full load
     - 181.1 mW, of it 166.7 mW in the banks and partitions
     - sign-off of ``dedup_top``
   * - standard cells at full load and idle
     - 54.04 mW and 7.44 mW (13.8%)
     - ``make idle-power-routed``
   * - banks at full load and idle
     - 66.80 mW and 18.83 mW
     - ``make idle-power-routed``
   * - SLVT share of the standard cells
     - 0.8% in the top, 0.1% in a partition
     - ``make slvt``

The drop that your grid adds before the stripes counts against your own
share, not the engine's. Four copies draw 725 mW at full load by the
sign-off figure.

Resets
------

Each reset is asserted asynchronously and released through synchronizers
inside the engine. Hold each for at least 4 cycles of its clock, and
``hresetn`` also for at least 4 ``clk_core`` cycles. Every ``clk_rxN``
must run while a core reset completes, because the core reset flushes
each port's FIFO through its rx side. Outside a core reset a ``clk_rxN``
may stop and restart at any time. Its port goes on where it stopped, and
the other ports are not affected. A port's reset may come alone, and the
rest of the engine goes on (Dhaulagiri-DEDUP specification, section
Resets).

Sign-off bounds the release of ``rst_core_n`` to one ``clk_core`` period
(840 ps), that of each ``rst_rxN_n`` to one ``clk_rxN`` period
(3,199 ps), and that of ``hresetn`` into the core half of the bridge to
1,940 ps. The hand-off SDCs take the delay of sign-off's input driver off
the first two, since they give the pin a transition in its place.

.. list-table:: Reset bounds of the hand-off SDCs of mode func, in ps (``make handoff-sdc``)
   :header-rows: 1

   * - Port
     - SS
     - TT
     - FF
   * - ``rst_core_n``
     - 831.6
     - 834.9
     - 836.4
   * - ``rst_rxN_n``
     - 3,196.8
     - 3,197.6
     - 3,197.9
   * - ``hresetn``, into the core half
     - 1,940
     - 1,940
     - 1,940

Each ``rst_rxN_n`` also drops its ``sN_axis_tready`` with no clock edge,
and the mode func constraints bound that arc to 800 ps between the pins,
with the 1.40 ns output budget outside (2,200 ps in the sign-off
constraints, 2,197.8 to 2,199.2 ps in the hand-off SDCs after the
driver's delay). The partition's timing view gives the arc of its
test-mode bypass, because the timer does not follow the synchronizer's
clear. ``make reset-arc`` times the functional arc flat through the
clear, at SS with derates: 596.8 ps at most between the top's pins, of
which 525.1 ps lie inside the partition, against its 600 ps.

In mode shift one bound covers every reset, 9,991.6 ps at SS. No hold is
checked on any reset. Time these bounds on the routed top's figures, since
the views overstate them (Derates on the views).

Test
----

In mode shift, ``scan_en`` and ``test_mode`` are 1 and every clock runs
at 10 ns. Test mode forces every clock gate on and lets the raw resets
drive the logic past their synchronizers. The tester drives and strobes
every port at 40% of the period, which the shift SDCs give as 4,000 ps.
No chain crosses a clock domain. ``make scan-top-routed`` shifts a
pattern through each chain of the final netlists, and it passed on all
21. ``make scan-port-routed`` passed on both chains of the partition.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
     - Clock
     - Flops
   * - ``scan_in[2N]``, ``scan_out[2N]``
     - partition N, receive side
     - ``clk_rxN``
     - 2,360
   * - ``scan_in[2N+1]``, ``scan_out[2N+1]``
     - partition N, core side
     - ``clk_core``
     - 120
   * - ``scan_in[16]`` to ``[19]``
     - the top's core chains
     - ``clk_core``
     - 1,287, 1,287, 1,287, 1,286
   * - ``scan_in[20]``, ``scan_out[20]``
     - the top's bus chain
     - ``hclk``
     - 78

Known weaknesses
----------------

The Dhaulagiri-DEDUP release notes list the open weaknesses of each
release. These concern you:

* The margins are small. Sign-off of the top found 47.0 ps of setup at
  SS and 13.3 ps of hold at FF. Flat timing across both levels finds
  47.3 ps of setup, from ``m_verdict_ready`` into ``u_output/count[0]``,
  and 14.2 ps of hold (``make flat-timing``). The latest ``clk_core``
  leaf is 8.6 ps under the 590 ps insertion limit, and the leaf window
  (511.6 to 553.7 ps) lies 6.6 ps and 6.3 ps inside its edges (``make
  flat-clocks``). The verdict receiver's window above follows from the
  first.
* The hold of the partitions' core-side inputs is met by the top's
  balanced tree rather than by the partition.
* The tree's trim after routing times the slow corner alone and does not
  check hold at FF afterwards. On this layout hold at FF keeps the
  14.2 ps above.
* The views overstate the slack of the reset bounds and of ``hresetn``
  into the core, and their clock-to-output arcs carry no derate (see
  Derates on the views).
* The trunk is drawn at M6's own width with double spacing, not at the
  double width that the plan gives, which M6 does not take, and the least
  wider width breaks the insertion limit (see Clock trunk and gates).
* In each partition's south-east corner, 16 logic cells have no spare
  flop within 15 um, the nearest lying 15.96 um away (see Spare cells).
