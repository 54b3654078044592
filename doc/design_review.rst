Design review
=============

The plan was reviewed before design work by working concrete cases
through it. Each row gives the failing case, the fix that the
specification now carries, and the test or run that covers it. A row
whose test or run does not exist yet, or has not passed, says so in the
last column and stays open.

Testbench runs are named by their plusarg (``test=duplicates``). RTL
assertions run in every testbench run. Every testbench run named below
passed at commit ``4dd8080``. The layout runs name their run records, and
the routed figures come from commit ``6a3ad13``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Gates that follow only ``core_wake`` and reset close with work
       pending: eight single packets into an idle engine freeze the last
       ports' signatures in the pipeline, and a verdict held by ready low
       is taken again on every edge once ready rises.
     - high
     - Each gate stays on while any work or handshake of its region is
       pending, each term set one edge early (specification, Clock trunk
       and gates).
     - ``test=duplicates`` (eight simultaneous packets, each verdict
       once), ``test=backpressure`` (ready low for 1,000 cycles, one
       transfer), ``test=rst_core`` (a packet loaded during the init
       walk).
   * - DR-2
     - Ungated flops on the early root exchange data with leaves 350 to
       450 ps later, and the leaf-to-enable path has only about 180 ps.
     - high
     - Only the gates are early; every ungated flop hangs on a branch
       balanced into the leaf window.
     - Routed top of ``7905804`` on the partitions of ``52d4be7``: the
       trim's last measure (``eco-top`` in ``make finish-top``) puts the
       ungated branch in the leaf window with the gated ones, 513.2 to
       552.3 ps nominal.
       Flat timing of both levels with extracted wires (``make
       flat-clocks``, run record Flat timing of the routed top): every
       gate enable meets setup at SS by at least 120.4 ps and hold at
       FF by at least 270.3 ps, and no exception bounds any of them.
   * - DR-3
     - A leaf window of 470 to 570 ps breaks the 590 ps insertion and
       100 ps skew limits once derates apply.
     - high
     - Nominal window 505 to 560 ps (specification, Clock trunk and
       gates).
     - Routed top of ``7905804`` with extracted wires at SS with
       derates (``make clock-report-routed-top``): latest leaf at
       581.4 ps and 76.4 ps of skew after the common path, leaves at
       511.6 to 553.7 ps nominal. Flat timing of both levels (``make
       flat-clocks``) gives the same 581.4 ps and 76.4 ps over all 6,145
       leaves, and 318.7 ps and 50.7 ps at FF.
   * - DR-4
     - Partition register to arbiter across 170 um plus an 8-way grant
       and select does not fit one cycle.
     - high
     - Landing registers at the hub; arbitration from the landed copies;
       a landed entry is cleared when granted.
     - Assertion in the landing registers that no entry is granted twice
       (every run). Placed timing at SS with ideal clocks (run record Top
       placement at 840 ps): partition to landing +150.4 ps, landing to
       arbiter +107.0 ps. Routed top of ``7905804`` with its tree and
       extracted wires (``make paths-routed-top``): +145.2 ps and
       +86.6 ps.
   * - DR-5
     - A reset of one FIFO side alone leaves the other side with stale
       pointers and replays old signatures.
     - high
     - Flush request and acknowledge as synchronized levels; ``tready``
       and ``sig_valid`` low until the handshake ends.
     - ``test=rst_rx``, ``test=rst_core``: each reset alone in
       mid-traffic, with entries queued and with the port idle, and a
       packet in the first cycle after each reset ends.
   * - DR-6
     - A synchronized ``hresetn`` loses the first write after release,
       and an access crossed to the core when it resets waits forever.
     - high
     - ``hresetn`` used directly as a synchronous reset; a waiting access
       ends in ERROR when the core reset asserts.
     - ``test=hreset``.
   * - DR-7
     - ``tready`` reserves room for one packet while up to five are in
       the rx pipeline, so one-beat packets overflow the FIFO.
     - high
     - ``tready`` high only while free entries exceed the signatures in
       flight plus one.
     - FIFO overflow assertion in the partition (every run);
       ``test=backpressure`` (one-beat packets every cycle with the
       verdict port held).
   * - DR-8
     - Latency counted from the arbiter's output was 10 or 11 cycles from
       the signature's arrival.
     - medium
     - Entry defined at the landing register; idle pipeline starts a slot
       on either edge; verdict bypasses the empty FIFO.
     - Latency assertion in the lookup pipeline (every run).
   * - DR-9
     - A miss into a full row of the current slice had no rule.
     - medium
     - Overwrite the way that ``T[1:0]`` selects and count it; the period
       is bounded to 512 to 2,048 cycles.
     - ``test=rows`` (fifth miss into a row, the forwarded case);
       ``test=registers`` (``EVICTIONS``).
   * - DR-10
     - The hit OR into a north-row bank's write enable has no margin.
     - medium
     - North row flipped about X; the path registered at S5 and built in
       LVT.
     - Placed timing at SS with ideal clocks (run record Top placement
       at 840 ps): worst hit OR to a bank's ``we_in`` +178.4 ps over all
       20 banks. Routed top of ``7905804`` with its tree and extracted
       wires (``make paths-routed-top``): +114.6 ps.
   * - DR-11
     - Stalling the receive copy is normal operation, and ``tready`` had
       no output budget.
     - medium
     - The source honours ``tready``; budget 1.40 ns; ``STALLS_N``
       counts stalls.
     - SDC output delay on ``sN_axis_tready``; ``test=workload`` prints
       the stall counts and ``lookup_mpps``.
   * - DR-12
     - The core side's flush request opens the ``clk_rx`` gate straight
       from ``clk_core`` and can cut a clock pulse.
     - high
     - The request is synchronized on the ungated ``clk_rx`` ahead of the
       gate, whose latch takes the OR of its terms with no enable flop.
       Only the rx reset term rises asynchronously, and the one short
       pulse that it can cause is harmless (specification, Clock trunk
       and gates).
     - The sign-off crossings check passes on the routed partition
       (8 of 8 items, run at ``01a3e19``) and covers the request. It
       treats ``rst_rx_n`` as a reset, and no check or test covers the
       reset term. ``test=rst_core`` exercises the request's path.
   * - DR-13
     - An rx reset clears the write pointer before the flush request
       arrives, so the core side replays an old entry.
     - high
     - The requesting side keeps its pointer until the acknowledge
       arrives; the other side presents nothing from the request on.
     - ``test=rst_rx`` (reset with the FIFO just emptied).
   * - DR-14
     - A landed signature survives a flush, and the next signature is
       retired without a verdict.
     - high
     - The flush clears the port's landing register, a ``sig_ready``
       during a flush is ignored, and the acknowledge waits for both.
     - ``test=rst_rx`` (reset with signatures landed and queued behind
       a held verdict port, then traffic again) and ``test=rst_walk``
       (a signature landed at the hub during the clearing walk, one
       behind it and one queued, then an rx reset of that port; none of
       the three gets a verdict, no stale entry is found later).
   * - DR-15
     - A signature whose folded tag is zero matches every empty way.
     - medium
     - A zero fold is replaced by 1 before compare and write.
     - ``test=frames`` (a frame whose fold is zero, found by the model).
   * - DR-16
     - Verdict outputs cannot meet 380 ps when counted from the
       ``clk_core`` pin.
     - medium
     - Port budgets count from the mean leaf arrival, and the leaf
       latency is handed to the integrator (interface, Port timing).
     - SDC ``at_mean_arrival`` on the verdict port; sign-off timing.
   * - DR-17
     - A tag evicted by the previous slot's write still counts as a hit.
     - medium
     - The way that the forwarded write overwrote is ignored in the next
       compare; lookups behave as if in order.
     - ``test=rows`` (the evicting and the evicted signature in
       consecutive slots).

The review also found sound: the slot schedule and one-entry forwarding,
a rollover with signatures in flight, the walker against the minimum
period, the VLAN strip and mask offsets, the ``clk_rx`` gate opened by
raw ``tvalid``, gates forced on in scan shift, area and pin counts,
``clk_rx`` insertion, the SRAM read and address stages, port budgets,
idle power and the IR split.
