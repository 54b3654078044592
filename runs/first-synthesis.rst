First synthesis and the slice count
===================================

The first synthesis of the full RTL set the slice count. The plan
estimates 24,000 cells a partition and 18,000 at the top, about 210,000
placed cells in all, and accepts 6 to 10 slices.

With 8 slices (RTL before commit ``cadf55d`` was complete, counts from
the synthesis report of that working tree), the partition synthesized to
13,191 cells and the top to about 20,250 cells of its own, 125,800 in
all. A slice adds about 1,430 top cells (two banks' channel registers,
compare and merge), so no permitted slice count reaches the planned
size. Ten slices came nearest, and ``SLICES`` was set to 10 in commit
``1e408df``. Nothing was padded or cut.

Synthesized counts at commit ``1962e33`` (``make place-port views-port
place-top``). The placed counts were measured later with
``scripts/slvt_share.py`` at ``a68270d``, on the partition's placed and
routed databases of the run at ``01a3e19`` and the top's placed and
clock-tree databases of the runs at ``bcdfa8f`` and ``f7e3125``. Taps,
fill and other physical-only cells are left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells
     - After the tree (partition routed)
   * - ``dedup_port``
     - 15,780
     - 2,484
     - 18,337
     - 19,645
   * - ``dedup_top``, own cells
     - 23,080
     - 5,229
     - 27,909
     - 28,375
   * - engine, 8 partitions and the top
     - 149,320
     -
     - 174,605
     - 185,535

The partition grew from 13,191 to 15,780 synthesized cells between the
two syntheses. The RTL change between them is the unwind of an emptied
last beat, three 32 by 32 XOR matrices in each CRC unit, which is the
likely cause; the split was not measured.

The engine stays about 12% under the planned 210,000 cells with the
largest accepted slice count, so the planned size is not reached. The
target is an estimate and nothing was padded. An earlier count of
206,717 placed cells came from a partition placement whose CRC unwind
was still a long serial chain and missed clk_rx by 1,544 ps, with 22,500
partition cells; repair buffers are the likely cause of the difference,
not measured. That count no longer describes the design. The partition stays
under its ceiling of 48,000 cells and the top under 36,000.
