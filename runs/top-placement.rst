Top placement at 840 ps
=======================

This run closed the placed timing of ``dedup_top`` at the slow corner (SS,
0.63 V, 100 C). Clocks are ideal. Scan flops, clock gates, 5% derates and
each clock's setup uncertainty are in. The inputs are commit ``f3bd84a``
with uncommitted changes to ``flow/dedup_port/views.tcl``,
``flow/dedup_top/config.mk``, ``flow/dedup_top/top.mk``,
``flow/dedup_top/floorplan.tcl`` (comments only),
``flow/dedup_top/report_timing.tcl`` and ``constraints/dedup_top.sdc``, and
with the new hooks ``flow/dedup_top/repair_timing.tcl`` and
``flow/dedup_top/release_guides.tcl``. The partition was not placed again.
Its placed database is the one that ``make place-port`` wrote at
``a9ad167``, and every run used a copy of it that make's ``-o`` kept from
being rebuilt, with ``make views-port place-top THREADS=8``.

Result
------

Every path group meets at placement, and so do the paths behind DR-4 and
DR-10.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a9ad167``
     - This run
   * - ``clk_core`` WNS, TNS, failing endpoints
     - -67.4 ps, -11,337.1 ps, 281
     - +72.6 ps, 0, 0
   * - ``path delay`` WNS, TNS, failing endpoints
     - -167.7 ps, -9,293.2 ps, 237
     - +84.8 ps, 0, 0
   * - ``asynchronous`` WNS
     - +457.6 ps
     - +515.1 ps
   * - ``hclk`` and ``clk_rx0`` to ``clk_rx7`` WNS
     - +892.8 ps, +769.3 ps
     - +885.5 ps, +769.3 ps
   * - partition to landing registers (DR-4)
     - -67.4 ps
     - +150.4 ps
   * - landing registers to arbiter (DR-4)
     - -59.9 ps
     - +107.0 ps
   * - hit OR to a bank's ``we_in``, worst of 20 (DR-10)
     - +1.3 ps
     - +178.4 ps
   * - cells and taps
     - 4,524 um2
     - 4,591 um2
   * - SLVT share of standard cells
     - 6.4%
     - 2.9%

The SLVT share at ``a9ad167`` comes from a repeat of that run, whose WNS
came within 1 ps of the first. The summary of this run
(``build/flow-top/timing``) reads::

   place-top: clk_core      WNS     72.6 ps  TNS       0.0 ps  failing 0
   place-top: path delay    WNS     84.8 ps  TNS       0.0 ps  failing 0
   place-top: worst partition to landing slack 150.4 ps, from u_port7/sig_valid to u_landing/landed_data[643]$_DFFE_PP_/D
   place-top: worst landing to arbiter slack 107.0 ps, to u_arbiter/granted_data[83]$_DFFE_PP_/D
   place-top: worst hit OR to write enable slack 178.4 ps, to g_slice[4].u_slice/u_bank_b/u_ram/we_in

The worst ``clk_core`` path now runs from ``m_verdict_ready`` (380 ps
outside) into ``u_output/port_data[11]``. No net breaks a slew, capacitance
or fanout limit. The crossings keep their bounds with room to spare: event
toggles into ``u_port_event_sync/meta_q`` at +142.8 ps, bus to core at
+126.0 ps, core to receive at +190.2 ps and core to bus at +593.6 ps.

Causes and fixes
----------------

**Partition view.** The slow view gave ``sig_valid`` two ``rising_edge``
arcs from ``clk_core``. The one with an ``sdf_cond`` holds the early times
and the other the late ones, 404 to 704 ps, while the partition times the
path at 200 ps. The core scan chain ends on ``u_core_side/sig_valid``, and
stitching joins ``scan_out_core`` straight to that flop's QN, which also
feeds ``sig_valid``'s output inverter. A table can follow only its own
pin's load, so the model writer times ``sig_valid`` with ``scan_out_core``
unloaded for the early arc and at its 46 fF limit for the late one. Timing
the placed partition with 40 to 46 fF on ``scan_out_core`` gave the same
404 ps, and a buffer on ``scan_out_core`` in a trial session took the late
arc to 131 ps. Views written from the SDC's clocks alone, with the test
inputs held by case analysis, or with propagated clocks all kept the second
arc, which rules out the SDC, the free ``scan_en`` and the missing tree.
The writer reads a capacitance limit only for the whole
design, so the view step now finds the outputs that share a net with the
partition's logic (``scan_out_core`` and ``scan_out_rx``). It writes the
model with a 12 fF limit and gives every other output its plain limit back.
Arc by arc, only the paths through the shared nets changed. A first try
put the 12 fF limit on every output, and the top then broke it on each
``s_axis_tready``, which drives a top port straight across the edge margin
with 20 to 25 fF.

.. list-table::
   :header-rows: 1

   * - View
     - ``sig_valid`` late arc into 0.34 fF, before
     - after
     - ``clk_core`` minimum period, before
     - after
   * - slow
     - 404.3 ps
     - 206.7 ps
     - 840.0 ps
     - 701.6 ps
   * - typical
     - 267.7 ps
     - 135.5 ps
     - 546.7 ps
     - 474.6 ps
   * - fast
     - 187.1 ps
     - 94.2 ps
     - 379.8 ps
     - 351.8 ps

The top loads the scan outputs with 2.5 to 7.6 fF, under the new limit. The
chain's tail moves with placement. A later placement of the partition ended
the chain on ``sig_data[55]``, whose late arc went from 426 to 219 ps with
this step. A buffer of its own at each scan output of the partition removes
the sharing, and the view is then written once, as before.

**Flow-only bounds.** The flow leaves ``test_mode`` free, so each reset
synchronizer's test bypass takes ``rst_core_n`` straight into the
synchronous resets, and the 840 ps release bound fell on those paths
(-167.7 ps into ``u_regs/u_reg_file/g_port[7].u_packets/count[27]``).
Sign-off holds ``test_mode`` at 0 in mode func, and the shift mode gives the
bypass the 10 ns test period. The flow now bounds ``rst_core_n`` to register
data pins at 10 ns and keeps 840 ps to the synchronizers' clear pins and to
the partitions' ``rst_core_n``, where sign-off applies it. ``scan_en`` and
``test_mode`` were held to 840 ps only to get a buffer tree (-162.2 ps into
``u_port_event_sync/sync_q`` SE pins). They change between shift and capture
and now have one test period. Design-rule repair still builds the
``scan_en`` tree, whose worst SE slew is 126 ps and latest SE arrival
1.47 ns. The bus-to-core crossing kept its bound. Held read data missed it
by 68.8 ps at ``a9ad167`` (``u_ahb_slave/core_address`` into
``u_bridge_core/held_read_data``) and now meets after repair.

**Landing registers to arbiter.** The cause was placement. The landing
registers were not drawn toward their partitions, because all 2,206 of
their cells stayed in the hub box (x 96.9 to 144.9 um, y 189.0 to 221.1
um). At ``a9ad167`` the path ran from ``u_landing/landed[1]`` through
seven cells of round-robin select, two buffers on the 39- and 53-load
grant nets and five cells of the data select into ``granted_data[3]``,
arriving at 834 ps. Synthesis moved the select logic to the top level
(``_2400_`` and its neighbours), so it was not in the hub box, and neither
are repair buffers. Detailed placement keeps such cells out of a box, and
it pushed them to its edges (``_2425_`` at x 146.0, ``_2400_`` at y
221.1), so the path ran about 250 um inside a box of 48 by 32 um. On one
netlist of this work, repair left +42.6 ps and legalization against the
box took it to -47.6 ps, with cells moved up to 55.7 um. With the boxes
removed before legalization the same netlist ended at +52.8 ps, with moves
of 16.7 um at most. The boxes now steer global placement only. The logic
depth of 13 cells fits the cycle. The final worst path arrives at 678 ps,
of which the grant's fan-out over the 88 data bits takes 155 ps, and no
RTL change is needed.

**Repair at placement.** The stock flow repairs only design rules before
the tree. A hook after that repair runs setup repair on the placed wires,
and detailed placement then legalizes its cells. In this run it took the
worst slack from +22.9 to +66.1 ps. It resized 3,083 cells, swapped pins on
59 and rebuilt 61 cones of logic.

Runs
----

Each row changes one thing against this run, to show what each fix is
worth on the final netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` WNS
     - ``path delay`` WNS
     - Partition to landing
     - Landing to arbiter
     - Hit OR to ``we_in``
   * - this run
     - +72.6 ps
     - +84.8 ps
     - +150.4 ps
     - +107.0 ps
     - +178.4 ps
   * - view as at ``a9ad167``
     - +29.4 ps
     - +94.3 ps
     - +29.4 ps
     - +97.3 ps
     - +241.1 ps
   * - SDC as at ``a9ad167``
     - +68.2 ps
     - +103.8 ps
     - +153.8 ps
     - +85.4 ps
     - +177.1 ps
   * - no repair at placement
     - +25.6 ps
     - +53.4 ps
     - +25.6 ps
     - +94.6 ps
     - +172.5 ps
   * - boxes kept through legalization
     - +67.5 ps
     - +84.9 ps
     - +149.4 ps
     - +77.5 ps
     - +179.0 ps

Repair runs on several threads and does not repeat exactly. Two runs of
the same inputs ended at +60.7 and +72.6 ps, so differences under about
12 ps are noise. With the old SDC, repair started from -99.4 ps and
resized 11,313 cells and added 1,160 buffers for the test-only paths,
against 3,083 cells and no buffers with the new one. On the final netlist
the boxes still moved cells up to 49.2 um, but none of them was on a
critical path.

Not checked
-----------

- Hold was not repaired, because the clocks are ideal. The worst hold slack
  is +3.3 ps (``u_bridge_hclk/settle_q[0]``), against +21.3 ps at
  ``a9ad167``.
- Clock trees, insertion and skew (DR-2, DR-3) are not modelled. The
  landing paths must keep up to 100 ps of skew out of their 107 and 150 ps.
- Only the slow corner was timed. The typical and fast views were written
  but not used.
- No sign-off ran on this layout, and the placed top was not compared with
  its RTL. Repair rebuilt 61 cones, which will lengthen that comparison.
- The partition's own timing was not repeated, since its layout did not
  change.
- The timer counts 5,268 unconstrained endpoints (scan enables and the
  partitions' scan, test and reset pins), the same with the old SDC.
