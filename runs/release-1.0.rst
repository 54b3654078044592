Release 1.0
===========

Release 1.0 is commit ``9571698``. This record gives the run that signs
it off: ``make signoff`` from a clean clone of that commit, with an empty
build folder, the release bars and 12 threads::

   git clone <repository> main && cd main
   make THREADS=12 SIGNOFF_FLAGS=--release signoff

It rebuilt the partition and the top from synthesis to GDS and views
(with the stand-alone hand-off constraints), ran the sign-off command
with ``--release`` on each level, and ran every own check. It passed in
46 min 53 s. The figures were compared with ``runs/signoff.csv``, which
two earlier full runs with ``--record`` wrote on the same layouts: the
routed DEFs of the clean build are byte-identical to theirs
(``dedup_port.def`` 827339038ee8, ``dedup_top.def`` 31b8c20e9b22, first
12 digits of SHA-256). ``signoff/pending`` is empty and there is no
``tb/pending``.

The same command had passed from a clean clone of ``be39792`` in
62 min 55 s, with the same DEFs, the same check counts and the same
figures. ``9571698`` then took out code written twice and put the
hand-off read-back's tolerance back to 0.05 ps, with 0.5 ps on each
input's number in the hand-off constraints.

.. code-block:: text

   signoff: signoff-port passed
   signoff: signoff-top passed
   signoff: clock-report-routed-top passed
   signoff: flat-timing passed
   signoff: flat-clocks passed
   signoff: scan-port-routed passed
   signoff: scan-top-routed passed
   signoff: slvt passed
   signoff: idle-power-routed passed
   signoff: utilization passed
   signoff: xcheck passed
   signoff: both levels signed off, and every own check passed

Sign-off of ``dedup_port``
--------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  crossings    8 of 8 items passed, 36 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 48 s
   PASS  equiv        5 of 5 items passed, 48 s
   PASS  electrical   13 of 13 items passed, 48 s
   PASS  slack        36 of 36 items passed, 49 s
   PASS  corners      11 of 11 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 61 s
   PASS  routing      5 of 5 items passed, 69 s
   PASS  constrained  19 of 19 items passed, 125 s
   PASS  clocks       16 of 16 items passed, 125 s
   PASS  sdc          21 of 21 items passed, 125 s
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  rtl          6 of 6 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  drc          3 of 3 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 399 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  ir           2 of 2 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dedup_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +113.1 ps and hold +18.9 ps (worst of SS, TT and FF in both
modes), 19,556 cells, 2,885.7 um2 of cells in a die of 4,771.5 um2,
1.535 mW in the workload run, 0.10% static IR drop.

Sign-off of ``dedup_top``
-------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  crossings    9 of 9 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  corners      11 of 11 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 186 s
   PASS  bench        24 of 24 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  power        12 of 12 items passed, 266 s
   PASS  macros       11 of 11 items passed, 283 s
   PASS  routing      5 of 5 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  ir           2 of 2 items passed, 408 s
   PASS  gatesim      24 of 24 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  clocks       16 of 16 items passed, 1906 s
   PASS  constrained  19 of 19 items passed, 1907 s
   PASS  exceptions   3 of 3 items passed, 1907 s
   PASS  sdc          29 of 29 items passed, 1909 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +47.0 ps and hold +13.3 ps, 32,638 cells, 4,710.4 um2 of cells in a
die of 112,412 um2, 181.13 mW in the workload run with 5 mW counted for
each bank, 0.60% static IR drop.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``, mode func
     - setup +47.3 ps at SS, +161.4 ps at TT, +218.5 ps at FF; hold +39.2,
       +23.9 and +14.2 ps; mode shift passes too
   * - ``flat-clocks``, SS
     - ``clk_core`` insertion 581.4 ps, skew 76.4 ps, window 511.6 to
       553.7 ps, gates 122.9 ps and 2.5 ps, ``clk_rx`` 264.6 ps and
       58.1 ps worst of 8; FF and mode shift pass too
   * - ``idle-power-routed``
     - 54.04 mW at full load, 7.44 mW idle, 13.8%
   * - ``scan-port-routed``, ``scan-top-routed``
     - 2 of 2 and 21 of 21 chains shift
   * - ``slvt``
     - 0.1% and 0.8%
   * - ``utilization``
     - 60.8% placed in the partition, 10.3% at the top
