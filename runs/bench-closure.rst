Bench runs for the review and the survivors
===========================================

The top-level testbench (``tb/dedup_tb.sv``) drives every pin of
``dedup_top`` and judges it against the Dhaulagiri-DEDUP interface
specification. The RTL is that of commit ``1962e33``, unchanged. The
bench of ``910433d`` adds a twelfth run, exact checks of the first
access after each reset, exact checks of ``PACKETS_N`` and ``STALLS_N``
through resets, and a walker test. Twelve runs is the most that the
sign-off command takes. All twelve take 4.6 s in Verilator, against
3.3 s before.

Clearing walk and an rx reset
-----------------------------

The new run ``rst_walk`` is the variant of review case DR-14 that had no
run of its own. A core reset is released at one of four phases of
``clk_core``. Port N then sends three one-beat packets and another port
one, and the bench waits until the first signature must have landed at
the hub, timed from the longest ``tlast``-to-verdict latency of lone
packets in the idle engine (27 cycles). The first signature is then
landed, the second presented behind it and the third queued in the FIFO.
Port N is reset 60 to 165 cycles into the walk, and ``STATUS.INIT_BUSY``
read after the reset shows that the walk was still running.

None of the three had been granted, so by the specification (sections
Resets and FIFO flush) all three must be discarded. The bench checks
that none of them gets a verdict, that the port's next packet gets its
own, that the first verdict after the core reset comes at the edge that
the interface gives, and that copies of the three are kept while copies
of the other two packets are dropped, so no stale entry was written.
Two more rounds reset the port 250 and 256 cycles after the release,
where the flush meets the end of the walk. There the landed signature
was granted first and got its verdict, and the two behind it were
discarded in order. Each round ends with a check of every counter.

A copy of the RTL whose landing register survives the flush fails the
run at once:

.. code-block:: text

   BENCH FAIL: verdict for tag 001008 on port 0 (24 bytes, 0 tags, hole -1, signature 34d081ec469399e2), which a reset dropped

First access after a reset
--------------------------

The RTL gives exact bounds, now written in the interface specification
(section After a reset). An AHB-Lite access to a core-domain register
ends in ERROR when its address phase is sampled at the first or second
``hclk`` edge after ``rst_core_n`` rises and OKAY from the third. Only
the bridge's ``hclk`` synchronizer sets this bound, because the bridge's
core half holds its acknowledge through its own reset. ``sN_axis_tready``
is low at the first eight ``clk_rxN`` edges after ``rst_rxN_n`` rises
and high at the ninth, where a beat held from the release transfers.
``m_verdict_valid`` is low at the first 265 ``clk_core`` edges after
``rst_core_n`` rises and, with a signature landed during the walk, high
at the 266th. With ``test_mode`` at 1 each bound comes two edges earlier.

A release within an edge's setup and hold window may be taken one edge
later in silicon, which the interface states. For these checks the
bench releases each reset at least a tenth of a period away from an
edge, and it checks both sides of each bound:

.. list-table::
   :header-rows: 1

   * - Bound
     - Run
     - Checked
   * - AHB-Lite after ``rst_core_n``
     - ``hreset``
     - a write at edge 2 ends in ERROR and has no effect, a read or
       write at edge 3 ends OKAY with the reset value or takes effect;
       releases at 0.1, 0.35, 0.6 and 0.85 of an ``hclk`` period
   * - ``tready`` after ``rst_rxN_n``
     - every run
     - low at edges 1 to 8 after every rx reset that no core reset
       overlaps (1 to 6 in ``test_mode``)
   * - ``tready`` after ``rst_rxN_n``
     - ``rst_rx``
     - high at edge 9, and a beat held from the release taken there, on
       every port, released at 0.1, 0.45 and 0.8 of a period
   * - ``m_verdict_valid`` after ``rst_core_n``
     - every run
     - low at edges 1 to 265 after every core reset (1 to 263 in
       ``test_mode``)
   * - ``m_verdict_valid`` after ``rst_core_n``
     - ``rst_walk``
     - high at edge 266, releases at four phases of ``clk_core``

The interface also said that a packet in the first cycle after
``rst_core_n`` is accepted once ``tready`` returns. A core reset of a
few cycles can end before the port has seen the flush, so ``tready`` is
still high and the packet is taken and then dropped. The bench already
allowed for it, and the interface now says so.

Port counters through resets
----------------------------

The interface now gives what ``PACKETS_N`` and ``STALLS_N`` count
through each reset (section Port counters through resets). The bench
models the toggle line of each port's events as the partition drives
it. It counts an extra event where an rx reset returns a line from 1,
no stall at the two edges during which the port's synchronizer still
holds the rx side, and nothing while ``rst_core_n`` is low. An event in
the last ``clk_core`` cycle before a core reset's release may count
either way (the last three with the synchronizers bypassed), and the
check allows one more there. Every counter check of every run now
compares all sixteen port counters, where the runs with resets compared
only ``VERDICTS``, ``DROPS`` and ``EVICTIONS`` before.

Surviving mutants
-----------------

The request term of ``flushing`` (``port_sig_fifo.sv:116``, mutant 108)
is now caught. Without it the rx side counts as flushing only while it
answers a request, so ``tready`` is high at the fourth edge after an rx
reset (the second in ``test_mode``) while the reset's own request is
still up. No verdict changes, which is why no earlier run failed, but
the ``tready`` bound does:

.. code-block:: text

   108,control,caught,test=test_mode,"rtl/port_sig_fifo.sv:116: 'request_q != REQ_IDLE' stuck at 0 in 'request_q != REQ_IDLE || answer_q != ACK_IDLE', in the logic of u_port3.u_fifo.flushing"
   BENCH FAIL: s3_axis_tready is 1 at edge 2 after its rx reset, before the flush can end

The ``rollover`` run now stores a signature at every index, moves
``SLICE_PERIOD`` at each of the next twelve rollovers (531, 600, 515
and 577 cycles), and looks every signature up once its slice has been
retired, cleared and reused. Every copy must be kept. The walker mutant
still survives it. With row bit 7 inverted the idle row toggles between
0 and 128. The first walk after a core reset starts from row 0 and
clears only half of its slice, but that slice has held nothing since the
clearing walk. Every later walk starts from row 128 and clears all 256
rows, because walks start only at slot boundaries and last an even
number of cycles, whatever the period. A walker that leaves rows 128 to
255 of every later walk uncleared fails the new test:

.. code-block:: text

   BENCH FAIL: verdict 0b00152c for tag 00152c on port 3 (22 bytes, 0 tags, hole -1, signature 56f6836b18b58880): expected keep, after tag 00132c on port 0 (22 bytes, 0 tags, hole -1, signature 56f6836b18b58880) with verdict 0000132c 7704 cycles earlier

Each new check was run both ways. It passes on the RTL as committed and
fails on a copy of the RTL, outside the repository, with a matching
fault applied by hand: ``tready`` one edge late, the bridge's ``hclk``
half one edge late and one edge early, the clearing walk two rows short
and one cycle long, event lines kept through an rx reset, toggles
followed from zero after a core reset, the landing register kept through
a flush, and the short walker above. The top's four open survivors of
the first runs and the partition's three were also applied by hand in
the same way, with the same outcome as the sign-off command's draw.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Reason
   * - ``walker.sv:16``, bit 7 of the walker's row inverted
     - top
     - equivalent in practice, as above
   * - ``clock_hub.sv:67``, ``reset_tail`` stuck at 0
     - top
     - In RTL every partition's core-side synchronizer releases at the
       same edge as the hub's. ``flush_busy_core`` is then high from the
       core reset until the flush handshake ends, many cycles later, the
       walker holds both ring halves open, and the lookup region holds
       only reset values. Only a partition whose synchronizer takes the
       release one edge late would need the term, which takes skew or a
       metastable release that a zero-delay simulation cannot give.
   * - ``port_strip.sv:47``, ``in_valid`` stuck at 1 in the load of
       ``vlan_q`` in port 4
     - top
     - The extra load repeats the count of a first beat held at the
       strip stage, or takes that of a discarded beat or of a stale one
       after an rx reset. A valid first beat reloads ``vlan_q`` before a
       later beat uses it. Only a change of ``CTRL.STRIP_EN`` between a
       packet's first and second beat would show it, which the
       interface forbids. A core reset sets ``STRIP_EN`` again, but its
       flush drops every packet in the rx pipeline.
   * - ``event_counter.sv:14``, bit 26 of a ``STALLS_N`` counter stuck
       at 0
     - top
     - No run counts 2^26 stalls, and the bench must not preload a
       counter.
   * - ``clock_gate.sv:10``, port 2's gate enable stuck at 1
     - top
     - power only; a gate cannot be seen from the pins
   * - ``dedup_port.sv:99``, ``flushing`` inverted in the ``clk_rx``
       gate enable
     - partition
     - power only; ``tready`` low holds the gate open through a flush
   * - ``port_sig_fifo.sv:171``, the flush terms of ``core_wake`` stuck
       at 1
     - partition
     - power only; a flush holds the hub's port gate open anyway
   * - ``port_length.sv:71``, ``done_valid`` without its reset
     - partition
     - A signature that leaves the length stage in the first cycle of an
       rx reset is written one edge after the flush request rises. The
       core side sees the request within three core cycles, before the
       write pointer, so the entry is cleared before it can be read.

Runs and scores
---------------

The design descriptions were regenerated with
``python3 scripts/make_designs.py`` after ``+test=rst_walk`` was added
to ``BENCH_RUNS``. The sign-off command then ran at both levels, one
after the other:

.. code-block:: text

   signoff run signoff/dedup_top.toml --only bench,coverage,mutants --out build/mut-top-t -j 4
   signoff run signoff/dedup_port.toml --only bench,coverage,mutants --out build/mut-port-t -j 4

.. code-block:: text

   dedup_top
   PASS  bench        24 of 24 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 816 s
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

   dedup_port
   PASS  bench        16 of 16 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 346 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``dedup_top``
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 19 of 20
   * - ``dedup_port``
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20

The figures before are those of the run record *First bench, coverage
and mutant runs*. The draw is unchanged, since the RTL is. The
partition's draw holds none of the mutants that the new checks reach,
so its score stays as it was. Coverage stays at 632 of 634 lines and
322 of 323 branches at the top, the branch at ``ahb_slave.sv:72`` still
unreached, and at every line and branch in the partition.

Quick runs between these used the bench built as the sign-off command
builds it, in ``build/tb-t``. All twelve runs also pass in the project's
simulator in four states, and ``rst_walk``, ``rst_rx``, ``rst_core``,
``hreset`` and ``test_mode`` from three random starts each.

What the bench does not check
-----------------------------

The bench still does not check ``m_verdict_data`` while valid is low,
duplicates between the guaranteed and the longest window (counted as
skips), or which of the packets that a reset may drop do get a verdict,
beyond their order. It releases no reset within an edge's setup and hold
window, where the interface allows each bound one more edge, because an
RTL simulation has no such window. In ``test_mode`` only the lower
bounds of ``tready`` and ``m_verdict_valid`` are checked, and no access
after a core reset. The ``tready`` bound is not checked for an rx reset
that a core reset overlaps. The sign-off command's gate-level runs, which will take the
new run and the new checks on both netlists, were not run for this
record.
