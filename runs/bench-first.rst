First bench, coverage and mutant runs
=====================================

The top-level testbench (``tb/dedup_tb.sv``) was run by the sign-off
command's ``bench``, ``coverage`` and ``mutants`` checks on ``dedup_top``
with ``-j 4``, on the RTL of commit ``1962e33`` and the bench of commit
``4dd8080`` (the mutant run used the bench one revision earlier, which
differs only by checks added since).

.. code-block:: text

   PASS  bench        22 of 22 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 881 s
   figures: bench_lookup_mpps=595.24 bench_idle_start_ns=5777.3 bench_idle_end_ns=7066.8 bench_cycles=8431

All ten runs together take about 5.3 s in Verilator. They also pass in
the project's simulator in four states, and three of them from a random
start.

Mutants: 26 of 30 caught over all modules and 17 of 20 in control logic.
24 mutants were set aside by the command's rule (a RAM's idle pins,
unused reads, word order or scan mode) and redrawn.

Coverage reaches the bars. The unreached points were the branch at
``ahb_slave.sv:72`` and the ``test_mode`` arm of ``reset_sync``.

Runs for the surviving mutants
------------------------------

The frozen RTL left seven survivors at the top and six in the partition,
which is tested where it stands as ``u_port0`` to ``u_port7`` of the
top's bench. The mutant draw is unchanged. Two additions to the bench
catch four of them:

- ``rst_core`` now ends with six core resets under back-to-back packets
  on ports 0 and 3, mostly of one beat. A beat then transfers at every
  ``clk_rx`` edge around the start of the flush. Every beat that the flush catches
  in the rx pipeline must be dropped, so that no packet of the port gets
  a verdict after an earlier one of the same port was flushed. This is
  the existing order check, which the earlier core resets never reached
  with a beat in each pipeline stage.
- A new run, ``test_mode``, holds ``test_mode`` at 1 and ``scan_en`` at
  0 from the start. Every gate is then forced on and every reset
  synchronizer passes its pin straight through (Dhaulagiri-DEDUP
  specification, sections Clocks and Clock trunk and gates), so the
  engine must still give correct verdicts from its pins. The run sends
  one packet a port and copies of them, then resets the core and each
  port under traffic and checks the counters.

Each check was verified both ways. It passes on the RTL as committed,
and it fails on a copy of the RTL with the mutation applied by hand,
outside the repository, in Verilator (built as the sign-off command
builds the bench) and in the project's simulator.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Now
   * - ``port_input.sv:87``, ``!flush_start`` stuck at 1 in port 3
     - top
     - caught by ``rst_core`` (a one-beat packet taken in the cycle the
       flush starts gets a verdict after the packet before it was
       flushed) and by ``test_mode``
   * - ``port_mask.sv:103``, ``flush_start`` stuck at 0 in
       ``beat_valid``
     - partition
     - caught by ``rst_core``, in the same way one stage later
   * - ``port_sig_fifo.sv:162``, ``!flush_start`` stuck at 1 in
       ``s_axis_tready``
     - partition
     - caught by ``rst_core`` (``tready`` stays high one cycle into the
       flush and the packet taken then gets a verdict) and by
       ``test_mode``
   * - ``reset_sync.sv:25``, ``rst_in_n`` stuck at 0 in the test-mode
       arm of ``u_core_reset``
     - partition
     - caught by ``test_mode``, in which the partition's core side
       never leaves reset
   * - ``port_sig_fifo.sv:116``, the request term of ``flushing``
       stuck at 0 in port 3
     - top
     - open. The term only matters after an rx reset releases while
       the rx side's own request is still up. The core side's
       acknowledge reaches the rx side before ``tready`` can rise, and
       while the core domain is in reset its request keeps the answer
       term set. None of the eleven runs shows it, and no reset
       sequence that the specification allows was found that does.
   * - ``port_length.sv:71``, ``done_valid`` without its reset
     - partition
     - open. By inspection, a signature that leaves the length stage in the first cycle
       of an rx reset is written one edge after the flush request
       rises. The core side therefore sees the request first, and the
       handshake clears the entry before it can be read.
   * - ``port_strip.sv:47``, ``in_valid`` stuck at 1 in the load of
       ``vlan_q`` in port 4
     - top
     - open. ``vlan_q`` is then also loaded while the first beat is held
       at the strip stage, but with the same data and setting, and every
       later beat follows a valid first beat. Only a change of
       ``CTRL.STRIP_EN`` inside a packet would show it, which the
       interface forbids.
   * - ``walker.sv:16``, bit 7 of the walker's row inverted
     - top
     - open, and equivalent in practice. The walk then visits the rows
       in another order and stops early when it starts from row 0. The
       slice timer and the walker leave reset together and every
       interval between rollovers is a whole number of slots, so in
       simulation every walk after the clearing walk starts from the
       same phase and clears all 256 rows.
   * - ``clock_hub.sv:67``, ``reset_tail`` stuck at 0
     - top
     - open. By inspection, at the release each partition's core side still holds
       ``flush_busy_core`` high from its own reset, and the walker holds
       both ring halves open, so the other enable terms already cover
       the extra cycle.
   * - ``clock_gate.sv:10``, port 2's gate enable stuck at 1
     - top
     - power only. The testbench cannot see a gate from the pins and
       must not reach inside the design.
   * - ``dedup_port.sv:99``, ``flushing`` inverted in the ``clk_rx``
       gate enable
     - partition
     - power only. ``tready`` is low through a flush and holds the gate
       open by itself, so the inverted term only opens the gate while
       the port is idle.
   * - ``port_sig_fifo.sv:171``, the flush terms of ``core_wake`` stuck
       at 1
     - partition
     - power only. ``core_wake`` only enables the core-side gate at the
       hub, which a flush holds open anyway.
   * - ``event_counter.sv:14``, bit 26 of a ``STALLS_N`` counter stuck
       at 0
     - top
     - open. No run counts 2^26 stalls, and no counter is preloaded
       because the bench must not reach inside the design.

The runs were repeated with
``signoff run signoff/dedup_top.toml --only bench,coverage,mutants --out build/mut-top -j 4``
and the same for ``signoff/dedup_port.toml`` into ``build/mut-port``:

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
     - 17 of 20
     - 18 of 20
   * - ``dedup_port``
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 19 of 20

.. code-block:: text

   dedup_top
   PASS  bench        23 of 23 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 720 s
   110,control,caught,test=test_mode,"rtl/port_input.sv:87: '!flush_start' stuck at 1, in the logic of u_port3.u_input.in_valid"
   108,control,survived,,"rtl/port_sig_fifo.sv:116: 'request_q != REQ_IDLE' stuck at 0 in 'request_q != REQ_IDLE || answer_q != ACK_IDLE', in the logic of u_port3.u_fifo.flushing"

   dedup_port
   PASS  bench        15 of 15 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 310 s
   3,all,caught,test=rst_core,"rtl/port_mask.sv:103: u_fifo.flush_start stuck at 0 in '!flush_start', in the logic of u_mask.beat_valid"
   91,control,caught,test=test_mode,"rtl/port_sig_fifo.sv:162: '!flush_start' stuck at 1, in the logic of u_fifo.s_axis_tready"
   109,control,caught,test=test_mode,"rtl/reset_sync.sv:25: u_core_reset.rst_in_n stuck at 0 in 'test_mode ? rst_in_n : release_q', in the logic of u_core_reset.rst_out_n"
   28,all,survived,,"rtl/port_length.sv:71: u_fifo.rst_n stuck at 1 in 'done_valid <= 1'b0;', in the logic of u_length.done_valid"

The command names one failing run for each caught mutant. At the top it
names ``test_mode`` for 30 of the 44 caught, which is why few lines show
``rst_core``. Coverage now reaches the ``test_mode`` arm of
``reset_sync``, which leaves the branch at ``ahb_slave.sv:72`` as the
only unreached point at the top. The partition reaches all of its lines
and branches. The two
additions take about 0.2 s of the runs' time in Verilator.

What the bench does not check: ``m_verdict_data`` while valid is low;
duplicates between the guaranteed and the longest window (counted as
skips and printed); which of the packets that a reset may drop do get a
verdict, beyond their order; ``PACKETS_N`` and ``STALLS_N`` in runs with
resets around traffic; whether the first access in the cycle after a
core reset is released ends OKAY or ERROR (the RTL gives ERROR, since
the core domain's reset synchronizer still holds it then). All eleven
runs also pass in the project's simulator from one start, and the four
mutants fail there too. The ``test_mode`` run has not been run on the
netlists, where the sign-off command's gate-level runs will also take it.
