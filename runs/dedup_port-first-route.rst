First route of the port partition
=================================

The port partition ``dedup_port`` went from placement to GDS for the first
time, and its first full sign-off ran on the result. Both clock trees were
built, setup and hold were repaired at the slow and the fast corner, the
partition was routed to M6, the rows were filled and the GDS was streamed by
the stock flow's finishing stage.

The run used the tree at commit ``f3bd84a`` with the flow changes that this
record describes, before they were committed. The bench files
``tb/dedup_tb.sv`` and ``tb/dedup_tb_pkg.sv`` were in the working tree but
not yet committed. They were committed later in ``4dd8080``, where
``dedup_tb.sv`` differs from the copy that sign-off ran. You can repeat the
run with::

   make place-port cts-port grt-port route-port finish-port routed-views-port THREADS=8
   signoff run signoff/dedup_port.toml --out build/signoff/dedup_port -j 8

The flow took under two minutes from floorplan to GDS on 8 threads, and the
sign-off took 18 minutes.

Results
-------

The flow's figures come from ``finish-port``, which extracts the final
database and reads the SDC once the parasitics are in. Latency is the
earliest and latest arrival at the registers, derates included. Sign-off
gives setup and the mean arrival at the slow corner and hold at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, slow
     - Flow, fast
     - Sign-off
   * - setup WNS
     - 122.5 ps
     - 215.3 ps
     - 129.5 ps
   * - setup TNS
     - 0
     - 0
     - 0
   * - hold WNS
     - 57.6 ps
     - 18.8 ps
     - 19.0 ps
   * - ``clk_core`` latency, budget 150 ps
     - 64.2 to 80.6 ps
     - 31.7 to 40.6 ps
     - mean 71.1 ps
   * - ``clk_rx`` latency, budget 350 ps
     - 177.2 to 220.4 ps
     - 94.4 to 121.3 ps
     - mean 196.4 ps
   * - ``clk_rx`` spread, budget 80 ps
     - 43.2 ps
     - 26.9 ps
     - 8.7 ps of skew, both clocks

The tree builder reported 79.3 to 81.2 ps on ``clk_core`` and 211.5 to
216.0 ps on ``clk_rx``, whose gate ``u_rx_gate`` sits at the pin with the
reset and flush synchronizers on the ungated branch. The ``clk_rx`` spread
above holds the 5% derates on both sides, which is why it is wider than the
sign-off skew.

.. list-table::
   :header-rows: 1

   * - Layout figure
     - Value
   * - global route overflow
     - 0 tracks
   * - router violations
     - 0
   * - sign-off DRC markers judged
     - 0 (13,086 markers in 13 rules that stock blocks break too)
   * - die
     - 52.6 by 90.7 um, 4,771.5 um2
   * - cell area
     - 2,870.8 um2, 64.9% of the core
   * - placed cells
     - 19,645, of which 1,287 are hold buffers
   * - signal wire
     - 130,234 um
   * - power on the workload, typical corner
     - 1.52 mW
   * - static IR drop
     - 0.09%, against 1.0%

Both scan chains of the routed netlist shift in the simulator
(``make scan-port`` on it), and 3 of its cells are SLVT, a share of 0.0%.

The sign-off ended as follows::

   FAIL  gatesim      0 of 20 items passed, 971 s
           fail synth/test=workload: fails from seed1, seed2: %Error: verdict_output.sv:86:
           Assertion failed in dedup_tb.dut.u_output: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dedup_port: run once with --record, and commit it
   SIGNOFF FAIL dedup_port (not signed off): 25 passed; failed: gatesim, record; not applicable:
   frozen, macros, antenna, rebuilt, levels, goals, faults

Global route overflow
---------------------

With the committed placement, global routing left 95 tracks over the
adjusted capacity on 94 gcell edges. The first entries of the congestion
report all carried nets of the two CRC matrices (``u_crc_a`` and
``u_crc_b``). The trials below were judged at global route and were not
routed further. A lower placement density made the overflow worse, and a
lower layer adjustment at global route left part of it. Aiming the placer's
cell swelling at 75% of the routing capacity cleared it, so
``GLOBAL_PLACEMENT_ARGS`` now sets ``-routability_target_rc_metric 0.75``.
Detailed routing then ended with no violation after five passes.

.. list-table::
   :header-rows: 1

   * - Change from the committed placement
     - Overflow after global route
   * - none
     - 95 tracks on 94 edges
   * - ``PLACE_DENSITY`` 0.60
     - 119 tracks on 110 edges
   * - layer adjustment 0.15 at global route
     - 34 tracks on 32 edges
   * - routability target 0.85
     - 16 tracks on 16 edges
   * - routability target 0.75
     - none

Scan outputs and hold margin
----------------------------

A sign-off of the timing checks on the first routed layout failed one item::

   FAIL  electrical   12 of 13 items passed, 99 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out_core, scan_out_rx

The stitching script joined each scan output to the last flop's ``QN``,
which also feeds functional logic. Port buffering had passed the port by
while a tie cell drove it. The stitch now puts a ``BUFx2`` at the pin, and
the check passes.

Hold was first repaired with 15 ps in hand. The routed fast corner then read
12.5 ps, which the 4 to 6 ps that flat timing loses would bring near 6 ps.
With 20 ps it reads 18.8 ps, for 1,245 hold buffers after the tree instead
of 666 and about 1.7% more cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - This run
   * - hold WNS, fast corner
     - 12.5 ps
     - 18.8 ps
   * - setup WNS, slow corner
     - 125.3 ps
     - 122.5 ps
   * - cell area at global route
     - 2,852 um2
     - 2,900 um2
   * - sign-off ``electrical``
     - fail (``port_buffers``)
     - pass

Open items
----------

Both failures are listed in ``signoff/pending``.

* ``gatesim`` runs the partition inside the top's bench. From the random
  starts seed1 and seed2, every run stops at the top's assertions in
  ``verdict_output.sv`` (line 86) and ``walker.sv`` (line 35) before the
  engine reports ready. The same happens on the synthesized netlist, and on
  the RTL bench alone from the same starts, so the layout is not the cause.
  The RTL bench of commit ``4dd8080`` stops at the same assertions from
  these starts. Seed3 and the all-ones start pass all 10 runs on both
  netlists. The assertions belong to the top's RTL, which must hold them
  off until reset has acted.
* ``record`` needs a row in ``runs/signoff.csv``, which a full run with
  ``--record`` writes. That run was not made, because this was the one full
  run of the first route.

These were not checked:

* Flat timing of the partition inside the top.
* The routed views, which ``routed-views-port`` writes from the final
  database with the view script as it stands. It estimates wires from the
  placement instead of reading the extracted ones, so the views carry
  estimated clock and data delays.
* The fast RVT library carries an extra timing group on the ``A`` to ``Y``
  arc of ``XOR2`` and ``XNOR2`` cells that the slow library lacks, and the
  timer leaves it out at the fast corner. Its effect on hold was not
  measured.
* ``rtl`` passed with 1,157 of 7,547 compare points resting on 20,000
  random cycles rather than a proof. The first ones listed are CRC
  registers (``u_crc_a.done_q``).
