Hold repair at the partition's stream inputs
============================================

This record covers the change of ``52d4be7`` to the partition's receive
tree and hold repair, and what it did to the partition and the engine.

Cause
-----

The top times the partition's stream inputs (``s_axis_*``) and
``scan_in_rx`` from the ``clk_rx`` pin, and the view hands a hold figure
at that pin to the top. The partition's flow therefore repairs their hold
against a change right at the pin (constraints, section Receive inputs as
the top times them). The flops that take them sat 180 to 220 ps down the
receive tree at SS. The tree's gate, ``u_rx_gate``, stood in the middle
of the partition, 47 um from the pin, so every branch ran up to it and
back. Each input then needed about seven buffers of delay. A clean build
of the flow as it stood at ``23197c3`` had 3,272 hold cells among 21,621
cells, 2,517 of them behind the stream inputs, all BUFx2 and BUFx4.

Three changes were made, each judged after the tree and again routed:

* ``rx_gate.tcl`` (after the grid) places the gate on the first row at
  the ``clk_rx`` pin and sizes it ICGx5, which drives the tree's trunk.
  It is held there through placement.
* ``rx_early.tcl`` (after the tree) moves the flops within 20 um of the
  pins that take the stream inputs (265 of the 302 found) to a branch of
  their own. The branch is a root buffer beside the gate and nine leaf
  buffers over clusters of about 30. Left alone, this branch reached its
  flops 109 ps before the tree's latest flop at SS, which breaks the
  80 ps receive skew. The script therefore puts buffers ahead of the
  branch's root, one at a time, until the spread is at most 70 ps at both
  corners. Two buffers were needed (spread 109.0, 84.6 and then 64.1 ps
  at SS, before timing repair).
* The list of cells kept out of repair still bars the weak ``xp`` cells,
  except the delay cells HB1xp67 to HB4xp67. One of these gives hold
  repair about twice a buffer's delay for the same area: 34 ps for
  HB4xp67 against 18 ps for BUFx4 at FF, both 0.102 um2.

A build with only the delay cells freed (gate in the middle, no early
branch) was made after the tree as well. It had 1,729 hold cells, 1,038
behind the stream inputs. The early branch with the gate at the pin took
these to 1,523 and 861 at the same stage.

Before and after
----------------

Both partitions were built from synthesis in clean folders, with 6 threads:
the flow of ``23197c3`` and that of ``52d4be7``. Cell counts leave out
fill, taps and decap cells. A hold cell is one that repair named
``hold*``. The cells behind the stream inputs are those in the fan-out
cones of the ``s_axis_*`` ports up to the first flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells (sign-off's placed cells)
     - 21,625
     - 19,556
   * - Cell area (sign-off)
     - 3,074.1 um2
     - 2,885.7 um2
   * - Hold cells, all
     - 3,272 (305.2 um2)
     - 1,852 (142.6 um2)
   * - Hold cells behind the stream inputs
     - 2,517
     - 1,175
   * - Setup at SS, sign-off
     - +126.6 ps
     - +113.1 ps
   * - Hold at FF, sign-off
     - +19.2 ps
     - +18.9 ps
   * - ``clk_rx`` latency at SS, routed, with derates
     - 178.0 to 220.8 ps (spread 42.8)
     - 167.8 to 227.9 ps (spread 60.1)
   * - ``clk_rx`` latency at FF, routed, with derates
     - 94.6 to 120.4 ps (spread 25.8)
     - 85.4 to 126.9 ps (spread 41.5)
   * - Fast view's hold at the stream pins, worst
     - -29.9 ps
     - -15.1 ps
   * - Power of the workload run, sign-off
     - 1.577 mW
     - 1.535 mW
   * - Partition idle against full load, ``idle-power-routed``
     - 4.3% (0.196 mW of 4.584 mW, ``u_port0``)
     - 3.8% (0.170 mW of 4.461 mW, ``u_port0``)

The before column's sign-off figures come from the full sign-off of
``0cd90af`` (runs/dedup_port-signoff.rst). The clean build of ``23197c3``
reproduces that layout's routed timing summary and cell area. The routed timing summary of both builds is the
``finish-port`` report. The view's hold is the largest hold constraint
of the ``s_axis_*`` pins in ``dedup_port_fast.lib``, and it stays at or
under zero, so the top needs no hold delay on the streams.

The engine
----------

Eight partitions and the top rebuilt on the new views, the top with the
flow of ``7905804``. The cell counts before are those of the signed-off
layouts of ``0cd90af`` and ``6a3ad13``. The power before comes from a
clean build of the flow of ``23197c3`` (old partition, old top flow) with
``make idle-power-routed``, both columns from the same bench trace.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells of the engine, fill and taps aside
     - 206,767 (8 x 21,625 + 33,767)
     - 189,086 (8 x 19,556 + 32,638)
   * - Full load and idle, standard cells, ``idle-power-routed``
     - 54.81 mW and 7.66 mW, 14.0%
     - 54.04 mW and 7.44 mW, 13.8%
   * - ``clk_rx`` insertion, worst of 8, flat at SS
     - 258.0 ps
     - 264.6 ps (limit 350)
   * - ``clk_rx`` skew, worst of 8, flat at SS
     - 40.5 ps
     - 58.1 ps (limit 80)

The receive skew took most of the change: its limit is 80 ps, and the
script keeps 70. The engine is now about 21,000 cells under the plan's
210,000. The specification and the README give the corrected planned
size. ``SLICES`` was already 10, the most accepted, and nothing was
padded.

Commands
--------

::

   make THREADS=6 routed-views-port                        # after, at 52d4be7
   make THREADS=4 routed-views-port                        # before, in a checkout of 23197c3
   signoff run signoff/dedup_port.toml -j 4 --record       # SIGNOFF PASS, 27 checks
   make THREADS=4 flat-clocks idle-power-routed            # after
   make THREADS=6 idle-power-routed                        # before, in the checkout of 23197c3

Open
----

* The early branch is built by a script after the tree, and its feed
  buffers step in units of about 20 ps. A partition whose tree changed by
  more than that could need a third buffer. The script stops with an
  error rather than leave the spread over 70 ps.
* 1,175 hold cells still sit behind the stream inputs. The skew limit
  bounds how early the branch may be, and a change at the pin still needs
  about 90 ps of delay at FF.
