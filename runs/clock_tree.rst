Clock tree and SRAM clock taps
==============================

The plan taps each SRAM's clock about 50 ps ahead of the registers that
launch into it, which eases the SRAM's hold at its inputs and gives the
read path the same margin. The SRAM clock pins are taken off the net before
the tree is built, because the tree builder otherwise puts them on a macro
tree of their own, and are hung back on the register tree afterwards.

The first attempt chose each tap from the whole tree. The leads ranged from
-28 to +105 ps. The buffer from tap to SRAM costs about 65 ps at SS, not the
20 to 30 ps we had assumed, and several SRAMs hung on one weak trunk slowed
the registers under it by up to 25 ps.

Taps now come only from the launching registers' own branch, no branch
starts at another SRAM's buffer, and the buffer's size and Vt trim what the
tap leaves. The leads are 40 to 52 ps at SS and 5 to 26 ps at FF, where hold
repair covers the difference.

.. list-table::
   :header-rows: 1

   * - figure (commit 1a27cf6)
     - SS
     - FF
   * - insertion delay
     - 334 ps
     - 189 ps
   * - skew at the registers
     - 23.7 ps
     -
   * - port registers from the mean arrival
     - at most 12.7 ps
     -
   * - SRAM clock lead
     - 40 to 52 ps
     - 5 to 26 ps

The skew and lead figures come from ``scripts/check_clock_tree.py``, which
was seen to fail on a missing file, a malformed file and an SRAM clocked
40 ps late. About 5,000 hold buffers went in, mostly because 330 ps of
insertion carries 5% derates on both clock paths. A shallower tree would
cut them, and is open.
