Sign-off of the port partition
==============================

The full sign-off run of ``dedup_port`` passed in both modes at commit
``23117ec``, on the routed database and GDS that the flow of the run
record *First route of the port partition* wrote::

   signoff run signoff/dedup_port.toml --out build/signoff/dedup_port -j 6

It took 22 minutes. The lines below are the command's verdicts, as it
printed them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  crossings    8 of 8 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  routing      5 of 5 items passed, 279 s
   PASS  constrained  19 of 19 items passed, 529 s
   PASS  clocks       16 of 16 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 529 s
   PASS  sdc          21 of 21 items passed, 530 s
   PASS  equiv        5 of 5 items passed, 554 s
   PASS  rtl          6 of 6 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 1015 s
   PASS  bench        14 of 14 items passed, 1030 s
   PASS  power        4 of 4 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1171 s
   PASS  gatesim      20 of 20 items passed, 1239 s
   PASS  mutants      2 of 2 items passed, 1302 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dedup_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 129.5 ps
   * - hold slack, fast corner
     - 19.0 ps
   * - static IR drop, limit 1.0%
     - 0.09%
   * - placed cells, utilization
     - 19,645, 64.9%
   * - mean clock latency, skew at the port registers
     - 196.4 ps, 8.7 ps
   * - router violations, DRC markers in rules that stock blocks break
     - 0, 13,086 (not counted by the command)
   * - power over the workload, typical corner
     - 1.52 mW

The two runs before this one failed only the ``record`` check: the first
because a pending row had nothing left under it, the second because the
workload run had gained two figures (``bench_load_start_ns`` and
``bench_load_end_ns``) that ``runs/signoff.csv`` did not hold yet. Each
was mended by recording the figures and removing the row.

The partition is tested where it stands, as ``u_port0`` to ``u_port7``
of the top's bench.

Run after the hold repair of the stream inputs
----------------------------------------------

Commit ``0cd90af`` repairs the hold of the partition's stream inputs
against its ``clk_rx`` pin and writes its views from the extracted SPEF.
The partition was routed again from a clean build and signed off with
``signoff run signoff/dedup_port.toml -j 4``. The first run failed only
``record``, since the cell area had grown by 7.1% (2,870.8 to 3,074.1
um2), the power by 3.5% and the wire length by 3.4%. The figures were
recorded, and the second run passed:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dedup_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the input repair
   * - setup slack, slow corner
     - 129.5 ps
     - 126.6 ps
   * - hold slack, fast corner
     - 19.0 ps
     - 19.2 ps
   * - static IR drop, limit 1.0%
     - 0.09%
     - 0.094% (VDD), 0.089% (VSS)
   * - cell area
     - 2,870.8 um2
     - 3,074.1 um2
   * - power over the workload, typical corner
     - 1.52 mW
     - 1.58 mW
   * - hold asked at the stream pins by the views
     - about 101 ps at SS
     - at most -76 ps at SS, -31 ps at FF

The routed cells are 21,625 with fill and taps aside, of which 3,296 are
hold buffers. The views at ``build/flow/dedup_port/routed/`` now carry the
extracted wires.
