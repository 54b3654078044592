ECO patch cases
===============

These netlists are written by hand for the ECO patch tests. Each pair is
an old netlist, as the router writes it from a routed database, and a
new synthesized netlist, written flat. The tests break copies of them
for the bad inputs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cells.lib``
     - the cells of the cases, with functions only: gates, a buffer,
       a delay cell, tie cells, a flop with an inverted output and its
       scan twin
   * - ``old.v``, ``new.v``
     - six registers on a scan chain, of which ``r1`` and ``r2``
       change. The new data of ``r1`` is cut at the old AND output and
       drives the input of the hold buffer ``hold1``. The new data of
       ``r2`` is cut at the old NAND output, and the old inverter after
       it dies.
   * - ``changed.txt``
     - the two changed registers, one a line
   * - ``rare_old.v``, ``rare_new.v``
     - two 16-input ANDs, whose outputs read 0 on nearly every random
       pattern. ``r4`` moves from the AND of ``p`` to the AND of ``q``,
       which the new netlist builds in another order.

The expected patch of ``old.v`` adds an inverter and two OR gates and
removes the old OR and inverter. With one word of 64 patterns the rare
case first takes the wrong AND as a cut, so the solver must refute it.
