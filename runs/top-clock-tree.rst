Top clock tree at 840 ps
========================

This run built the ``clk_core`` tree of ``dedup_top`` on the placed top and
balanced it at the slow corner (SS, 0.63 V, 100 C). You repeat it with::

   make cts-top THREADS=6
   make clock-report-top THREADS=6

The inputs are commit ``bcdfa8f`` with uncommitted changes to
``flow/dedup_top/top.mk`` and the new files ``flow/dedup_top/cts.tcl``,
``flow/dedup_top/cts_balance.tcl``, ``flow/dedup_top/clock_leaves.tcl``,
``flow/dedup_top/clock_limits.tcl``, ``scripts/clock_report.tcl`` and
``tools/trunk_layers.tcl``. The first call of ``make cts-top`` placed the
top again, because the partition's scan stitching script had changed in the
working tree. That script is the one committed in ``01a3e19``, so the
placement matches that commit. The partition's own tree comes from its
clock-tree view (``build/flow/dedup_port/routed/dedup_port_slow.lib``,
written at 08:01), which the stage copies beside the tree.

Structure
---------

``clk_core`` enters at the middle of the west edge (y = 205.1 um) and runs
east along the middle channel through three ``BUFx12f`` repeaters to the
hub at (120.8, 204.9) um. The trunk nets carry the rule ``clk_trunk``
(double width and spacing on M6) and are held to M6. The eleven gates stand
side by side on one row at the hub, from x = 115.2 to 126.5 um, and the
last repeater drives them and the root of the ungated branch.

Each gate drives its own branch:

* The lookup and ring gates and the ungated root drive trees that the tree
  builder made on those nets alone (``-clk_nets``).
* The 20 banks are taken off the ring nets before the tree is built. Each
  is then hung two levels above its nearest leaf buffer, through a
  ``BUFx8`` in the slice channel beside its clock pin.
* Each port gate drives two repeaters, one at the edge of the middle
  channel and one in the spine gap, ahead of ``u_portN/clk_core``.

The branches are balanced in a second session. The tree's own buffers on
the four levels below each root are resized where that narrows the branch.
Buffers (``BUFx2`` in RVT, LVT and SLVT) are then added at each root, and
at each bank, while the margin to both edges of the leaf window grows, and
the last one is resized to trim.

A partition's leaves count its own tree from the view, 53.3 ps at the slew
of its pin. A view without clock latency would count the 150 ps budget
instead, and the report says which one it used.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Limit
     - This run
   * - gate clock pins, latest, 5% late derate
     - 150 ps
     - 134.5 ps
   * - spread of the gate clock pins
     - 30 ps
     - 4.3 ps
   * - nominal leaf window, partitions' own trees included
     - 505 to 560 ps
     - 510.5 to 554.2 ps
   * - latest leaf, 5% late derate
     - 590 ps
     - 581.9 ps
   * - skew after the common path, 5% derates
     - 100 ps
     - 77.9 ps
   * - gate enable setup slack, worst of 11, mode func
     - 0 ps
     - +122.5 ps (``g_port[4]``)

Every figure passes. The common path ends at the last trunk repeater, whose
early and late arrivals differ by 19.0 ps, and that much is taken off
the skew.

Before and after
----------------

The first tree used four trunk repeaters, hung the banks straight on the
nearest leaf nets, padded with delay cells (``HB4xp67``) and balanced in
the session that built the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - This run
   * - gate clock pins, nominal
     - 149.2 to 150.0 ps
     - 124.0 to 128.0 ps
   * - leaves, nominal
     - 472.3 to 588.0 ps
     - 510.5 to 554.2 ps
   * - banks, nominal
     - up to 588.8 ps
     - 519.4 to 545.6 ps
   * - branches outside the window
     - 2 of 12
     - 0 of 12

Causes and fixes
----------------

**Banks on leaf nets.** A bank's clock pin on a leaf net slowed the edge to
156 ps at the bank and to 140 ps at the flops on the same net, and the
banks landed up to 30 ps after the ring's flops. Each bank now takes a net
two levels up through a buffer of its own, and is padded into the window on
its own.

**Delay cells.** The ``HB4xp67`` pad takes 99 ps for a falling edge and 72
ps for a rising one. With it, the early and late arrivals of a ring no
longer fitted the 55 ps window together. Pads are plain buffers now.

**Early and late arrivals.** Without any derate, the early arrival of a
leaf trails the late one by about 6% of the insertion delay, which is
about 30 ps at the leaves. A branch is therefore placed by its margin to
both edges of the window, and the ring trees are narrowed first by resizing
their own buffers, which brought the rings from about 50 ps to about 40 ps
(``ring_north`` 515.0 to 554.2 ps, ``ring_south`` 510.5 to 551.9 ps).

**Legalizing the pads.** Pads are stacked at their driver. Legalized all at
the end, they made the rings 3 ps later than measured, which pushed
``ring_north`` to 561.3 ps. Each pad that stays is now legalized at once.

**Timing in the building session.** The same tree timed about 3 ps earlier
in the session that built it than when read back. Balancing now runs in a
session of its own on the saved tree, and the report reads the saved tree
again.

Timing after the tree
---------------------

No repair ran after the tree. Slack at SS in mode func, from the clock
report:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - ``clk_core``
     - -8.8 ps, -8.8 ps (1 end)
     - -54.4 ps, -297.5 ps (22 ends)
   * - all groups
     - -36.3 ps, -46.8 ps
     - -125.1 ps, -291,558.8 ps (2,586 ends)

The worst setup path (-36.3 ps) is the event crossing from ``u_port4``
into ``u_regs/u_reg_file/u_port_event_sync/meta_q[4]``, under its 840 ps
bound. It does not depend on the top's tree, since the bound ignores clock
latency. The partition's clock-tree view gives ``evt_packet`` 375 ps after
``clk_rx``, because its own ``clk_rx`` tree is now counted in that arc. In ``clk_core``
only ``u_output/port_data[9]`` misses, because the 5% derates on the
branches that launch and capture do not share cost about 40 ps.

Nearly all the hold misses are the stream inputs of the partitions: 2,512
of the 2,586 ends, at down to -125.1 ps, where the view asks 101 ps of hold
behind its own ``clk_rx`` tree and the inputs have a minimum delay of 0.
``clk_core`` misses hold by up to 54.4 ps from ``m_verdict_ready`` into
``u_regs/u_reg_file/verdict_q``, whose input delay counts from the mean
leaf, and by up to 39.3 ps on scan inputs between ring flops.

Failing input
-------------

The report fails, as it must, on the placed database, which has no tree::

   make clock-report-top THREADS=6 CLOCK_ODB=build/flow-top/results/asap7/dedup_top/base/3_place.odb

It finds no common path and gives, among 16 failures, a latest leaf of
11,291.6 ps and gate clock pins at 4,012.5 ps, and make stops with an
error. With a copy of the limits whose skew bound is 70 ps
(``CLOCK_LIMITS=...``), the same tree fails on its 77.9 ps of skew alone.

Open
----

* No setup or hold repair ran after the tree, and the fast corner was not
  timed.
* The tree is estimated from placement. Routing, and the M6 layers of the
  trunk in the router, are not done, and the early edge of the window has
  5.5 ps to spare.
* The partition's own tree is 53.3 ps in its present view. If it grows
  toward the 150 ps budget, the port branches move later by the difference
  and ``make cts-top`` must run again, which reads the view anew.
* ``hclk`` and ``clk_rx0`` to ``clk_rx7`` have no tree at the top.
* Clock slew and the equivalence of the netlist with the tree were not
  checked, and no sign-off ran on ``4_cts.def``.
