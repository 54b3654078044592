Release 1.4: tready in the rx reset
===================================

A stream port took a beat at the first ``clk_rx`` edge of its own reset
and lost it. ``s_axis_tready`` was a register whose synchronous reset
comes from the rx reset synchronizer. The synchronizer's output falls
with ``rst_rx_n``, but the register takes its reset value only at the
next edge, and the transfer completes on that same edge, where the input
register is already in reset. The packet got no verdict and
``PACKETS_N`` did not count it.

Release 1.4 drives the pin with the registered ready ANDed with the
synchronizer's output (``rtl/dedup_port.sv``, in ``eco/release-1.4.patch``).
The registered ready still serves the logic inside the partition, so no
register's next state changed. The layouts are those of ``f89b455``,
built from release 1.3's with ``make eco-fix``.

The bench
---------

The bench's check of ``tready`` during an rx reset allowed the first
edge of the reset. It now demands ``tready`` low at every edge with the
reset low. ``test=rst_rx`` adds a case for each port: an idle port, a
one-beat packet offered between two edges, ``rst_rx_n`` asserted 1 ns
later before the next edge, the source not reset, the reset held for six
cycles. The case checks ``tready`` at each edge in reset, that the beat
transfers at the ninth edge after the release, that it gets its verdict,
and the counters.

With release 1.3's RTL the bench fails at both levels (the sign-off
command's ``design`` and ``bench`` checks on a copy with the old RTL and
the new bench)::

   FAIL  bench        12 of 16 items passed, 88 s
         fail run/test=rst_rx: BENCH FAIL: s0_axis_tready is 1 at edge 1 of its rx reset,
         so a waiting beat transfers and is lost
         fail run/test=rst_core: BENCH FAIL: s5_axis_tready is 1 during its rx reset
         fail run/test=rst_walk: BENCH FAIL: s0_axis_tready is 1 during its rx reset
         fail run/test=test_mode: BENCH FAIL: s0_axis_tready is 1 during its rx reset

The top failed the same four runs (20 of 24 items). The last three come
from the tighter check alone: their rx resets also fall between edges,
and release 1.3's ``tready`` is still high at the first. With release
1.4's RTL every run passes at both levels.

The metal-only change
---------------------

``flow/dedup_port/eco_metal.tcl`` reads release 1.3's routed partition
and sources ``flow/dedup_port/fix_edits.tcl``. The edits take the spare
``AO22x1`` nearest the output buffer of ``s_axis_tready`` and the
drivers of the registered ready and of the reset term, which is group
27's (``spare_27_AO22x1``, at 25.326, 65.070 um). Its inputs ``A1`` and
``A2`` leave the group's tie-low net for the ready (``net333``) and the
synchronizer's output after its test-mode bypass (``_2296_``), and its
output drives the output buffer ``output335``. ``B1`` and ``B2`` stay
tied low. The stage routes the four nets whose pins changed with every
other net's wires held, and fails if any cell changed master, place or
status, if the pins or outline changed, or if the router, the antenna
check or the electrical limits leave a fault. The holding and routing,
and the notes of cells, wires, pins and outline, are the procedures of
``flow/eco_common.tcl``, which the ECO stages of releases 1.1 to 1.3 use
too. After they moved there, every stage of the chain was run again and
every routed DEF came out byte-identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again, their layers
     - 4 (``net333``, ``_2296_``, ``fix_tready``, ``spare_27_tie_low``),
       M1 to M6 and V1 to V5
   * - other nets that the router moved
     - 0
   * - router violations, antenna violations
     - 0, 0
   * - worst setup and hold at SS, FF, flow's timing
     - 111.6 and 44.7 ps, 209.8 and 18.9 ps, as in release 1.3

The same edits on release 1.1's patched synthesized netlist, which takes
a new ``AND2x2`` there since it has no spares, give the netlist that
sign-off compares the layout with. The stage proves the layout and that
netlist equal to the synthesis of release 1.4's RTL, with ``scan_en``
at 0::

   eco-port: layout: Verdict: EQUIVALENT
   eco-port: synth: Verdict: EQUIVALENT

The picture ``doc/img/dedup_port_fix.png`` (``make image-fix``) shows
the used spare in white, the other spares in red and the four nets in
green. The registered ready and the output buffer lie about 60 um apart,
at the north of the logic and at the south pins, and that wire was there
before the change.

.. image:: ../doc/img/dedup_port_fix.png
   :width: 320
   :alt: The routed partition with the spares in red, the used AO22 in white and the four rerouted nets in green

The reset's arc to tready
-------------------------

The new arc runs from ``rst_rx_n`` through the synchronizer's clear to
its ``QN``, the test-mode bypass gates and the spare to the pin. The
timer does not follow a flop's clear by default, so in mode func, with
``test_mode`` at 0, sign-off finds no path from ``rst_rx_n`` to
``s_axis_tready``. A first version of the partition's added constraint
bounded that arc in mode func as well, and sign-off's exceptions check
failed it as matching no path. The bound now serves the flow only, where
``test_mode`` is free and the bypass takes the pin through the same
gates (``constraints/dedup_port_fix.sdc``). At the top the partition's
timing view carries the bypass arc, so sign-off times the top's eight
bounds of 800 ps (``constraints/dedup_top_fix.sdc``) on the view.

``scripts/reset_arc.tcl`` (``make reset-arc``) times the functional arc
with the clear arcs turned on, mode func at SS with sign-off's derates,
on the routed partition and on the flat top with every partition's own
netlist. On release 1.3's levels it fails with no path (``make
reset-arc-1.3``, which demands that failure).

Sign-off
--------

Full sign-off runs with ``--record`` on the layouts of ``f89b455``, whose
rows of ``runs/signoff.csv`` are commit ``d329f5f``, and ``make
fix-checks`` on the same layouts. A first run of ``dedup_top_fix`` had
its functional mode after mode shift, since the mode had moved into a
file of its own, and failed the crossings and power checks, which take
the first mode as the functional one. The mode order was mended
(``0e15705``) and the run repeated. A first run of ``dedup_port_fix``
was stopped once its exceptions check had failed on the partition's
bound in mode func (section The reset's arc to tready).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``dedup_port`` sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - ``dedup_top`` sign-off
     - PASS, 30 checks
     - PASS, 30 checks
   * - partition setup at SS, TT, FF
     - 113.1, 175.5, 210.3 ps
     - 113.1, 175.5, 210.3 ps
   * - partition hold at SS, TT, FF
     - 43.9, 29.9, 18.9 ps
     - 43.9, 29.9, 18.9 ps
   * - top setup at SS, TT, FF, mode func
     - 45.7, 161.6, 218.7 ps
     - 45.7, 161.6, 218.7 ps
   * - top hold at SS, TT, FF, mode func
     - 38.4, 23.4, 13.3 ps
     - 38.4, 23.4, 13.3 ps
   * - IR drop, partition and top
     - 0.10%, 0.60%
     - 0.10%, 0.60%
   * - partition wire, power at full load
     - 134,926 um, 1.53956 mW
     - 134,941 um, 1.53961 mW
   * - top exceptions, excepted endpoints
     - 25, 2,412
     - 26, 2,452
   * - reset's arc to ``tready``, flat at SS: top pins, partition
     - no arc
     - 596.8 ps, 525.1 ps
   * - the same arc through the partition's view, as sign-off times it
     - no arc
     - 469.1 ps
   * - surviving mutants, partition and top
     - 3 and 5
     - the same 3 and 5

The excerpt below is from ``make reset-arc`` on the layouts of
``f89b455`` (commit ``9850745``)::

   reset-arc: rst_rx_n to s_axis_tready 525.1 ps, through u_rx_reset/release_q$_DFF_PN0_/RESETN
   reset-arc: PASS 1 arcs, the latest rst_rx_n to s_axis_tready at 525.1 ps, within 600 ps
   reset-arc: PASS 8 arcs, the latest rst_rx6_n to s6_axis_tready at 596.8 ps, within 800 ps
   reset-arc: PASS 8 arcs, the latest rst_rx6_n to s6_axis_tready at 469.1 ps, within 800 ps

Every other own check passed with release 1.3's figures: hand-off
read-back on all six files, flat timing in six sessions, the flat clock
report, scan shift through every chain, idle power at 13.8%, SLVT share
and the four-state run. The spare coverage of the top passed. That of
the partition failed, as in release 1.3, and on one more kind::

   spare_coverage: 1 spares in use, counted as logic: spare_27_AO22x1
   spare_coverage: AO22x1_ASAP7_75t_R 35 spares, farthest 18.549 um (u_fifo/_12841_)
   spare_coverage: FAIL AO22x1_ASAP7_75t_R reaches 18.549 um at u_fifo/_12841_, beyond 15 um,
   SDFHx1_ASAP7_75t_R reaches 15.957 um at hold3866, beyond 15 um

Open
----

* The partition's spare coverage fails on the flop and now on the
  select cell. How many cells lie beyond 15 um of a free ``AO22x1`` was
  not counted.
* Sign-off cannot time the functional arc, and the view gives the top a
  shorter one. ``make reset-arc`` stands in at SS only.
* No test shows a beat lost at an edge that comes within the arc's
  delay of the assertion, since the bench has no delays.
* The layouts were built in a folder that had held the earlier releases'
  builds. The release run from a clean checkout of ``b4a87bb`` rebuilt
  every routed DEF byte for byte (release notes, section Sign-off of
  release 1.4).
