Sign-off of the top
===================

The full sign-off run of ``dedup_top`` passed in both modes on the routed
top of commit ``6a3ad13``, with the configuration of commit ``8f1d24e``
and the partition signed off at ``0cd90af``::

   signoff run signoff/dedup_top.toml --record -j 8

It took 39 minutes, most of it in the timing audit, which walks the
top's 2,700 ports in one thread for each mode, and in the rule deck. It
was the first run whose figures were recorded, so its ``record`` check
wrote ``runs/signoff.csv`` and compared nothing. The lines below are the
command's verdicts, as it printed them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  slack        42 of 42 items passed, 212 s
   PASS  corners      11 of 11 items passed, 216 s
   PASS  crossings    9 of 9 items passed, 217 s
   PASS  rtl          6 of 6 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  bench        22 of 22 items passed, 522 s
   PASS  macros       11 of 11 items passed, 682 s
   PASS  routing      5 of 5 items passed, 711 s
   PASS  power        12 of 12 items passed, 763 s
   PASS  gatesim      20 of 20 items passed, 872 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  clocks       16 of 16 items passed, 2057 s
   PASS  constrained  19 of 19 items passed, 2057 s
   PASS  exceptions   3 of 3 items passed, 2057 s
   PASS  sdc          29 of 29 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2303 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (``m_verdict_ready`` to ``u_output/count[3]``)
     - 6.8 ps
   * - hold slack
     - 13.5 ps
   * - static IR drop, limit 2.0%
     - 0.49% (VDD), 0.50% (VSS)
   * - die, core
     - 112,410 um2, 109,550 um2
   * - power over the workload, typical corner, partitions included
     - 181.3 mW
   * - lookup rate of the workload run
     - 595.24 Mpps

From a clean checkout
---------------------

``make signoff THREADS=8`` in a fresh clone of commit ``5ed7b74`` built
both levels from the RTL to GDS and views, ran the sign-off command on
each and then every own check, in 53 minutes. Its summary:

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

Both sign-off runs ended SIGNOFF PASS, the partition's with 27 checks and
the top's with 30, its ``record`` check now comparing all 21 figures with
the recorded ones. The top's figures came out equal to those above. The
partition's routed slack at SS came out 0.7 ps better than in the build
of ``0cd90af`` (124.1 against 123.4 ps), within the 2% that ``record``
allows, since that build had floorplanned the partition before its
constraints changed and kept the placement whose database was unchanged.

On the final bench
------------------

After commit ``5059320`` added the ``test_mode`` run and the core resets
under one-beat traffic, both levels were signed off again on the same
layouts with ``make signoff-port signoff-top THREADS=8``:

.. code-block:: text

   SIGNOFF PASS dedup_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure of the top came out as before.

Earlier runs
------------

Three runs came before this one, each on a routed top:

* The first, on the top of ``a04db76`` with ``--only`` and no ``drc``,
  failed ``structure`` (the reserved verdict bits and the unread AHB-Lite
  inputs were not listed), ``electrical`` (2,569 ports met logic with no
  buffer) and ``clocks`` (``hclk`` drove 80 registers with no tree).
  The layout and the configuration were mended as the run record Top
  routed to GDS at 840 ps tells.
* The second, a full run on ``6a3ad13``, failed ``crossings`` (760
  crossings with no entry) and ``record`` (no row for the top). Every
  other check passed.
* A run of ``crossings`` alone on the same layout passed 9 of 9 items
  with the entries of ``022fa36``.

What the command left out
-------------------------

The command's own notes say what it did not judge, among them:

* Timing of the top uses the partition's Liberty views, not its netlist.
  The project's flat timing covers that (run record Flat timing of the
  routed top).
* Crossings inside ``dedup_port`` are not seen at the top; the partition's
  own run checks them. Mode shift was not searched for crossings.
* The banks have typical timing views only, so paths through them are
  estimates, with 10% derates in the constraints.
* The rule deck ran on 227 of the die's 1,134 windows, and 153,123
  markers in 16 rules that stock blocks also break were not judged.
* The static and other crossing entries (the partitions' configuration,
  and the resets into the partitions) are taken on their reasons.
* Seven mutants survived this run and are open weaknesses of the bench.
  Commit ``5059320`` added checks that catch one of them at the top and
  three in the partition; runs/bench-first.rst lists the nine left at
  both levels and why no run catches them.
