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
of the top's bench. Its views at ``build/flow/dedup_port/routed/`` carry
placement-based wire estimates, not the extracted parasitics, so the
top's timing of paths into the partition is an estimate until the views
are written from the extracted database.
