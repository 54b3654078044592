Release 1.3: spare cells
========================

Release 1.3 adds groups of spare cells to both levels, so that a later
logic fix can be made in metal alone. It is an ECO on the released
layouts: the partition starts from release 1.1's routed partition and
the top from release 1.2's routed top, and every existing cell stays
where it was. Release 1.3 has release 1.1's RTL, bench and synthesized
netlists.

The layouts are those of ``366e4ee``, built from an empty build folder
with ``make eco-spare`` (its DEFs are byte-identical to those of the
first runs: partition d7b227787202, top b0fa0da8c4b4, first 12 digits
of SHA-256). The figures come from the ECO stages' logs, the own checks
of ``make spare-checks`` on those layouts in a clean clone of
``366e4ee``, and the full sign-off runs with ``--record`` of
``dedup_port_spare`` and ``dedup_top_spare``, whose rows of
``runs/signoff.csv`` are commit ``097382e``.

Plan
----

The group, the reach and the rules are given in the Dhaulagiri-DEDUP
specification, section Spare cells. A group holds nine kinds and two tie
cells, 76 sites and 1.108 um2. The kinds follow the design's own logic,
whose most used cells are ``AO32x1`` (3,456 in a partition), ``INVx1``,
``FAx1``, ``SDFHx1`` (every register), ``XOR2x2`` and ``OAI22x1``, and
99% of the partition's logic cells and 96% of the top's are RVT.

The layouts have no free site. The flow's fill step fills every gap with
the kit's fill list, which holds ``DECAPx1`` to ``DECAPx10`` beside the
fillers, so the widest run of filler alone is three sites, and every
wider gap holds a decap cell of the fill list. The stage therefore takes
runs of fill of either kind, and puts fill of the same list back where a
run is left over. No decap was placed for its own sake (the flow has no
decap step), and no tap cell or logic cell is touched.

Runs of fill long enough for the flop (25 sites) number 955 in the
partition and 11,321 in the top. No run of fill in the partition crosses
a signal wire on M1, since the partition routes signals from M2 up.

Stage
-----

``flow/eco_spares.tcl`` reads the routed database and finds the logic
cells (placed standard cells with a signal pin). It covers them greedily:
the uncovered cell of least x + y starts a group, whose centre is the run
of fill within the reach less the spread (13 um in the partition, 27 um
in the top) that covers the most uncovered cells, and each cell of the
group takes the nearest run of fill to that centre. A place is weighed
by the signal nets whose M1 or M2 metal lies over it, and one under a
clock net is taken only where no other is within four times the spread.
Each cell drops the kinds that the group brings within reach. A cell that
a group leaves short is tried once more with the group centred on it, and
a kind that no free place can bring within reach is left to the coverage
check.

The stage then takes out the fill under the groups, places them, ties
their inputs, routes the tie nets globally on M2 and M3 and in detail
with every other net's wires held as fixed shapes, except the nets that
run over a spare, gives back the held neighbours near any violation, and
fills the rows again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - logic cells
     - 19,573
     - 32,638
   * - groups, cells added
     - 36, 396
     - 55, 605
   * - fill cells taken out, put back
     - 530, 440
     - 703, 1,324
   * - tie nets, their layers
     - 72, M1 to M6 and V1 to V5
     - 110, M1 to M4 and V1 to V3
   * - nets with M1 or M2 metal over a spare, left free
     - 382
     - 92
   * - other nets that the router moved
     - 36 (34 of those, and 2 more)
     - 6 (all of those)
   * - layers where those changed
     - M1 to M5, V1 to V4
     - M2 to M4, V2 and V3
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - cells removed, resized, moved; pins and outline
     - 0, 0, 0; kept
     - 0, 0, 0; kept

A first version placed spares without regard to clock nets, and the
router moved one of the partition's leaf clock nets (``clknet_leaf_56``)
beside a group at the east edge. Its fast ``clk_core`` latency rose by
0.1 ps. The stage now keeps spares from under clock wires, and no clock
net is among the moved nets of either level.

The partition's tie nets climb to M6, the top's to M4, although their
global route lies on M2 and M3. A group spreads over about 4 um and the
tie-low net joins 18 pins, so the detailed router leaves the guides where
M2 and M3 are full. The frozen layers were set from these runs, before
the sign-off runs (section Frozen check).

Coverage
--------

``scripts/spare_coverage.tcl`` reads each final database through the
router's database interface. On release 1.2's layouts it fails at both
levels, with no spare of any kind and a share of 0%
(``make spare-coverage-1.2-port`` and ``spare-coverage-1.2-top``, which
demand that failure). On release 1.3:

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition, farthest logic cell
     - Top, farthest logic cell
   * - ``INVx1``
     - 14.013 um (``u_crc_a/_2129_``)
     - 29.538 um (``g_slice[7].u_slice/u_bank_b/hold12846``)
   * - ``BUFx2``
     - 14.634 um (``_5940_``)
     - 28.755 um (``u_landing/_1914_``)
   * - ``NAND2xp5``
     - 14.310 um (``u_crc_b/_1956_``)
     - 29.727 um (``g_slice[7].u_slice/u_bank_a/hold11393``)
   * - ``NOR2xp33``
     - 14.796 um (``_5536_``)
     - 29.187 um (``g_slice[0].u_slice/rebuffer7107``)
   * - ``AOI21xp5``
     - 14.283 um (``u_fifo/_10557_``)
     - 29.619 um (``g_slice[6].u_slice/_2310_``)
   * - ``OAI22xp5``
     - 14.364 um (``u_fifo/_10124_``)
     - 29.133 um (``u_regs/u_reg_file/u_port_event_sync/sync_q[11]$_DFF_P_``)
   * - ``AO22x1``
     - 14.634 um (``_5457_``)
     - 28.701 um (``g_slice[1].u_slice/_2216_``)
   * - ``XOR2xp5``
     - 14.121 um (``u_crc_b/_2400_``)
     - 29.079 um (``max_length7827``)
   * - ``SDFHx1``
     - 15.957 um (``hold3866``)
     - 28.647 um (``g_slice[6].u_slice/_2310_``)
   * - share of the logic's cell area
     - 1.382% (39.89 of 2,886.94 um2)
     - 1.294% (60.94 of 4,710.42 um2)
   * - verdict
     - FAIL, the flop beyond 15 um
     - PASS, every kind within 30 um

In the partition the flop's reach misses its 15 um at 16 logic cells of
the south-east corner, the input and hold buffers of the south pins. No
run of 25 sites of fill lies within 15 um of them, so no placement of
the groups can meet it without moving cells. The three placements that
were run (groups anchored on the runs that fit the flop, a group centred
on each uncovered cell, and the runs taken across M1 wiring, of which
there is none) all left these cells beyond 15 um.

Frozen check
------------

Each level's configuration freezes ports, pins, pin order, outline, the
placement of every start cell and the clock tree against its start, and
the layers that the tie nets do not use: M7 to M9, V0 and V6 to V9 in the
partition, whose tie nets use every layer that it routes on, and M5 to
M9, V0 and V4 to V9 in the top. Each group's flop counts as a change of
the clock tree, since its clock pin is tied, and is listed under
``except``. Fill is not counted by the placement item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition goal
     - Partition
     - Top goal
     - Top
   * - cells added
     - exactly 396
     - 396
     - exactly 605
     - 605
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - at most 109 (72 tie, 36 moved, 1 allowance)
     - 108
     - at most 120 (110 tie, 6 moved, 4 allowance)
     - 116
   * - frozen items unchanged
     - all
     - 15 of 15
     - all
     - 19 of 19

The goal of 109 was set from the stage's first count of 31 moved nets,
with an allowance of 6. Sign-off counted 108. The stage had compared
each net's wire length, shape count and bounding box, and five nets
whose via stacks the router had shifted along their wires kept all
three. The stage now compares every shape by layer and counts 36 moved
nets, so that both count 108, and the goal leaves an allowance of 1.

Before and after
----------------

Release 1.2's sign-off figures are those of its records (``dedup_port_eco``
at ``91ad014``, ``dedup_top_trunk`` at ``d8dac14``), and release 1.3's
those of the records at ``097382e``. The leakage of both releases comes
from the sign-off command's power check alone (``--only power``), run on
the layouts of ``366e4ee`` in a clean clone (release 1.2's top read its
partition's report from the partition's power-only run); it is the
command's figure at its power corner, SRAMs included at the top. The two
leakage differences, 0.031 uW and 0.048 uW, are the spares' own, as the
idle-power check gives them. The own checks' figures
are in section Own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition cells, fill and taps aside
     - 19,573
     - 19,969
   * - Partition standard-cell area
     - 2,886.94 um2
     - 2,926.83 um2
   * - Partition leakage
     - 2.3453 uW
     - 2.3766 uW
   * - Partition power at full load
     - 1.5393 mW
     - 1.5396 mW
   * - Partition setup at SS, TT, FF
     - 113.1, 175.5, 210.4 ps
     - 113.1, 175.5, 210.3 ps
   * - Partition hold at SS, TT, FF
     - 43.8, 29.9, 18.9 ps
     - 43.9, 29.9, 18.9 ps
   * - Partition IR drop
     - 0.10%
     - 0.10%
   * - Top cells, fill and taps aside
     - 32,638
     - 33,243
   * - Top standard-cell area
     - 4,710.42 um2
     - 4,771.36 um2
   * - Top leakage
     - 2,587.41 uW
     - 2,587.46 uW
   * - Engine power at full load
     - 181.164 mW
     - 181.167 mW
   * - Top setup at SS, TT, FF, mode func
     - 47.0, 161.6, 218.7 ps
     - 45.7, 161.6, 218.7 ps
   * - Top hold at SS, TT, FF, mode func
     - 38.4, 23.4, 13.3 ps
     - 38.4, 23.4, 13.3 ps
   * - Top IR drop
     - 0.60%
     - 0.60%
   * - Idle power against full load, engine (own check)
     - 13.8%
     - 13.8%, the spares' 0.30 uW of leakage counted
   * - ``clk_core`` insertion and skew, SS; FF (own check)
     - 581.4 and 76.4 ps; 318.7 and 50.7 ps
     - 581.4 and 76.4 ps; 318.7 and 50.7 ps

The top's worst setup path is release 1.2's, from the input
``m_verdict_ready`` to ``u_output/count[0]``, whose launch reference the
constraints take at the register nearest the mean arrival of
``clk_core``. Its slack fell by 1.3 ps at SS in sign-off and by 0.8 ps
in flat timing. In both the whole change is that reference. In flat
timing it arrives 0.8 ps later (section Own checks). In sign-off the
register nearest the mean arrival is another one: release 1.2's top
takes ``u_regs/u_bridge_core/held_read_data[0]``, whose clock arrives at
574.0 ps, and release 1.3's takes ``g_slice[5].u_slice/row_q[44]`` at
575.2 ps. Each cell's delay on the data path and each arrival on the
capture clock is the same in the two reports to 0.1 ps; the reports
round to 0.1 ps, so the reference's 1.2 ps and the slack's 1.3 ps
agree. The excerpt below is from
``setup.rpt`` of mode func at SS, in the sign-off run of
``dedup_top_trunk`` in ``make signoff-1.2`` (clean clone of ``76a4e26``)
and the recorded run of ``dedup_top_spare`` (``097382e``)::

   release 1.2:  0.5740 ^ u_regs/u_bridge_core/held_read_data[0]$_DFFE_PP_/CLK
                 0.9540 ^ input external delay
                 1.2224   data arrival time      0.0470   slack (MET)
   release 1.3:  0.5752 ^ g_slice[5].u_slice/row_q[44]$_DFFE_PP_/CLK
                 0.9552 ^ input external delay
                 1.2237   data arrival time      0.0457   slack (MET)

Which change of the layout moved that choice was not traced: neither run
prints the mean, and the only nets that sign-off counts as rerouted are
the 110 tie nets and the six moved nets (section Frozen check). The trunk's first
buffer drives 6.2370 fF in release 1.3 against 6.2367 fF, so the clock
nets' loads did move slightly. Mode shift has at least 3.8 ns of setup
slack at both levels and the same hold slacks as mode func.

Equivalence and the spare flops
-------------------------------

Sign-off's equivalence matched every register of the layout against the
synthesized netlist and passed at both levels, although the spare flops
have no counterpart there. A spare flop drives nothing, so no output and
no register's next state depends on it. Synthesis and equivalence were
not changed for the spares, and no entry of either configuration names
them outside ``[frozen]``.

Own checks
----------

Flat timing, the flat clock report, the scan tracer and idle power
treated the spare flops as unclocked registers or as scan flops on no
chain. Each now counts a register apart only where a tie cell holds its
clock pin (the scan tracer: all of ``CLK``, ``D``, ``SE`` and ``SI``),
and still fails on any other, which new tests show. Idle power sets such
a register's outputs still and gives the spares' leakage.

``make spare-checks`` ran in a clean clone of ``366e4ee``, whose flow
and scripts are those of ``097382e``, and every item passed but the
partition's coverage (section Coverage). Release 1.2's column is ``make
trunk-checks`` at ``d8dac14``.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.2
     - Release 1.3
   * - Flat setup, mode func, SS, TT, FF
     - 47.3, 161.4, 218.5 ps
     - 46.5, 161.1, 218.3 ps
   * - Flat hold, mode func, SS, TT, FF
     - 39.2, 23.9, 14.2 ps
     - 39.2, 23.9, 14.2 ps
   * - Gate enables, flat, mode func: setup at SS, hold at FF
     - 120.4 ps, 270.3 ps
     - 120.4 ps, 270.3 ps
   * - ``clk_core`` insertion and skew, SS and FF
     - 581.4 and 76.4 ps; 318.7 and 50.7 ps
     - 581.4 and 76.4 ps; 318.7 and 50.7 ps
   * - Leaf window at SS
     - 511.6 to 553.7 ps
     - 511.6 to 553.7 ps
   * - Regional gates, latest and spread, SS and FF
     - 122.9 and 2.5 ps; 67.7 and 2.5 ps
     - 122.9 and 2.5 ps; 67.7 and 2.5 ps
   * - ``clk_rx`` insertion and skew, worst of 8, SS and FF
     - 265.3 and 56.6 ps; 146.3 and 40.0 ps
     - 265.3 and 56.6 ps; 146.3 and 40.0 ps
   * - Idle power against full load, engine
     - 13.8% (53.99 and 7.44 mW)
     - 13.8% (53.99 and 7.44 mW)
   * - Spares' leakage at TT
     - none
     - 0.0319 uW a partition, 0.0487 uW in the top, 0.30 uW in the engine
   * - SLVT share, partition and top
     - 0.1%, 0.8%
     - 0.1%, 0.8%
   * - Scan shift, partition and top chains
     - 2 of 2, 21 of 21
     - 2 of 2, 21 of 21; 36 spare flops a partition and 343 in all set apart
   * - Hand-off constraints read back
     - 6 of 6
     - 6 of 6
   * - Four-state run from reset
     - every control output known
     - every control output known
   * - Spare coverage, partition and top
     - both fail, no spare
     - partition fails (flop at 15.957 um), top passes

Flat setup at SS fell by 0.8 ps, on the same path as in release 1.2,
from the input ``m_verdict_ready`` to ``u_output/count[0]``. Its data
path and its capture clock are the same to 0.1 ps in both releases
(``make trunk-check-flat-timing`` at ``459cbb9`` against ``make
spare-checks``). The input's budget is set against the register whose
clock arrives nearest the mean ``clk_core`` arrival, which the
constraints choose on each layout, and that reference arrives at
573.8 ps in release 1.3 against 573.0 ps in release 1.2. The sign-off
slacks of both levels are given in the table above.

Release run
-----------

Release 1.3 is commit ``4195176``. Its release run is ``make signoff``
from a clean clone of that commit, with an empty build folder, the
release bars and 14 threads::

   git clone <repository> main && cd main
   make THREADS=14 SIGNOFF_FLAGS=--release signoff

It rebuilt release 1.0's partition and top, release 1.1's ECO, release
1.2's trunk ECO and both spare ECOs with their views, ran the sign-off
command with ``--release`` on ``dedup_port_spare`` (SIGNOFF PASS, 29
checks, 10 minutes) and ``dedup_top_spare`` (SIGNOFF PASS, 31 checks,
55 minutes, most of it in the timing audit at SS), and ran ``make
spare-checks``. Every own check passed but ``spare-coverage-port``
(section Coverage), so the target ended with an error after 95 minutes.
The routed DEFs are byte-identical to those of the recorded runs.

Not checked
-----------

* A spare's use in a fix was not tried. A fix in metal alone will
  reroute its nets and take its inputs off the tie nets.
* The partition's flop misses its reach at 16 cells (section Coverage).
