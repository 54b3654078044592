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

At commit ``1962e33`` (``make place-port views-port place-top``):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells, taps left out
   * - ``dedup_port``
     - 15,780
     - 2,484
     - 22,500
   * - ``dedup_top``, own cells
     - 23,080
     - 5,229
     - 26,717
   * - engine, 8 partitions and the top
     - 149,320
     -
     - 206,717

The partition grew from 13,191 to 15,780 synthesized cells between the
two runs. The RTL change between them is the unwind of an emptied last
beat, three 32 by 32 XOR matrices in each CRC unit, which is the likely
cause; the split was not measured. Placement adds scan flops, port buffers and repair buffers,
which brings the placed engine to within 2% of the planned 210,000
cells. The partition's placed count stays under its ceiling of 48,000
and the top's under 36,000.
