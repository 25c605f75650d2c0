Clock tree and hold buffers
===========================

The signed-off layout of commit b8ec571 had 339 ps of clock insertion at SS
and 5,362 hold buffers, 14% of its 37,217 cells. Before changing anything
we removed every hold buffer from a copy of that layout, timed each
endpoint in the four scenes with the buffers gone, and put each buffer in
the class of the worst hold path through it (``scripts/hold_buffers.tcl``
and ``scripts/hold_buffers.py``).

What the buffers came from
--------------------------

.. list-table:: Layout of commit b8ec571, repaired to 15 ps over the 8 ps hold uncertainty
   :header-rows: 1

   * - class
     - buffers
     - endpoints that need hold at FF, func
     - at SS, func
     - at FF, shift
     - median skew (ps)
     - median data path (ps)
   * - scan Q to SI
     - 3,220
     - 116
     - 6
     - 119
     - +34.4
     - 38.1
   * - port paths
     - 351
     - 95
     - 35
     - 95
     - +22.8
     - 31.5
   * - into SRAM inputs
     - 190
     - 0
     - 0
     - 0
     - 
     - 
   * - register to register, one unit
     - 1,574
     - 0
     - 0
     - 0
     - 
     - 
   * - register to register, across units
     - 27
     - 0
     - 0
     - 0
     - 
     - 
   * - enable copies
     - 0
     - 0
     - 0
     - 0
     - 
     - 

- Only 211 endpoints needed hold at all. Most buffers padded endpoints that
  met hold by less than the margin of 15 ps: 3,469 endpoints, 1,156 of them
  inside one unit.
- Scan hops join registers under different clock gates, where the 5% clock
  derates on about 330 ps of insertion outweigh a 38 ps Q to SI path. With
  clock derates off, 5 of the 2,110 scan endpoints under the margin still
  needed hold.
- Port paths count from the mean-arrival register with a minimum input
  delay of 0, and have no common clock path to credit, so the full derate
  on both insertions (14.7 ps) falls on them. Two buffers sat on the shared
  ``pix_out_ready`` stem and cost the worst setup path 70 ps.

Changes
-------

- The tree is built from SLVT buffers, with BUFx24 at the root, and clock
  gates are copied to the leaf clusters (207 copies), so that a gate with
  up to 1,540 registers needs no subtree of its own behind it. The builder
  reads 197 to 213 ps of latency at SS, against 278 to 303 ps before, with
  237 buffers against 351.
- ``HOLD_MARGIN`` falls from 15 to 10 ps. On the layout of commit b8ec571
  the FF hold slack fell by 5.8 ps from the repair on global routes to
  sign-off (:doc:`correlation`), and the margin covers that and 4 ps.
- Setup is repaired to a margin of 25 ps, and hold repair keeps that
  margin, so hold cells stay off paths that are short of setup.
- Two SLVT buffers join the SRAM clock tap list, so that bank 7, far from
  the root, can still be tapped 46 ps ahead of its registers.

We did not change the scan stitch. Ordering the chains by clock branch as
well as by location would remove most of the remaining scan buffers, and is
open.

Results
-------

.. list-table:: Layout of the working tree on commit 844854a
   :header-rows: 1

   * - class
     - buffers
     - endpoints that need hold at FF, func
     - at SS, func
     - at FF, shift
     - median skew (ps)
     - median data path (ps)
   * - scan Q to SI
     - 1,006
     - 14
     - 1
     - 17
     - +29.5
     - 32.7
   * - port paths
     - 229
     - 97
     - 2
     - 97
     - +23.6
     - 31.4
   * - into SRAM inputs
     - 81
     - 0
     - 0
     - 0
     - 
     - 
   * - register to register, one unit
     - 224
     - 0
     - 0
     - 0
     - 
     - 
   * - register to register, across units
     - 1
     - 0
     - 0
     - 0
     - 
     - 
   * - enable copies
     - 1
     - 0
     - 0
     - 0
     - 
     - 

.. list-table::
   :header-rows: 1

   * - figure
     - commit b8ec571
     - working tree on 844854a
   * - mean clock arrival at SS (sign-off)
     - 273 ps
     - 209 ps
   * - latest register clock at SS, 5% late derate (own check)
     - 339 ps
     - 252 ps
   * - latest register clock at FF, 5% late derate (own check)
     - 187 ps
     - 174 ps
   * - skew at the registers, SS (sign-off)
     - 45.7 ps
     - 18.2 ps
   * - port registers from the mean arrival, SS (sign-off)
     - 22.2 ps
     - 9.3 ps
   * - clock slew at TT (sign-off)
     - 27.3 ps
     - 26.0 ps
   * - SRAM clock lead, SS / FF (own check)
     - 43 to 51 / -14 to +27 ps
     - 38 to 57 / -5 to +39 ps
   * - hold buffers inserted after the tree / on global routes
     - 3,440 / 1,922
     - 769 / 821
   * - hold buffers in the final layout
     - 5,362
     - 1,542
   * - placed cells
     - 37,217
     - 33,631
   * - cell area
     - 6,012 um2
     - 5,826 um2
   * - power on the workload, TT (sign-off)
     - 72.0 mW
     - 72.4 mW
   * - setup, func, SS (sign-off)
     - +6.6 ps
     - +46.6 ps
   * - hold, func, FF (sign-off)
     - +9.2 ps
     - +9.2 ps
   * - hold, any mode and corner (sign-off)
     - +9.2 ps
     - +4.2 ps (shift, FF, at ``scan_in[1]``)

The hold buffers fell to 29% of what they were, under the third we aimed
at. The mean arrival is 209 ps. The latest register clock by the own check,
which applies the 5% late derate, is 252 ps and misses the aim of 250 ps by
2 ps; without the derate it is 240 ps. What limits it is the climb from the
clock pin on the south edge through the LUT channel of banks 2 and 3 to the
logic band. The root buffer sits at the pin and drives 67 um of wire up the
channel to the first branch buffer (:file:`clock_tree.png`), the slowest
stage of the tree.

The power rose by 0.4 mW. SLVT clock buffers leak more, and the 207 gate
copies add clock load, against fewer hold buffers.

Scan chains stitched by clock net
---------------------------------

The stitcher then walked each half strip in bands of 4.32 um and kept the
flops of one clock net together within a band (commit 85595a0). The scan
class fell from 1,006 buffers to 383, and the hold buffers from 1,542 to
903, 17% of those of commit b8ec571. The port paths are now the largest
class: their registers clock about 27 ps after the mean-arrival register
that the budgets count from, and the minimum input delay is 0.

.. list-table:: Final layout of commit 85595a0
   :header-rows: 1

   * - class
     - buffers
     - endpoints that need hold at FF, func
     - at SS, func
     - at FF, shift
     - median skew (ps)
     - median data path (ps)
   * - scan Q to SI
     - 383
     - 5
     - 0
     - 8
     - +26.4
     - 30.8
   * - port paths
     - 334
     - 136
     - 1
     - 136
     - +27.1
     - 34.0
   * - into SRAM inputs
     - 21
     - 0
     - 0
     - 0
     - 
     - 
   * - register to register, one unit
     - 148
     - 0
     - 0
     - 0
     - 
     - 
   * - register to register, across units
     - 17
     - 0
     - 0
     - 0
     - 
     - 
   * - enable copies
     - 0
     - 0
     - 0
     - 0
     - 
     - 

The whole sign-off of this layout is :doc:`signoff_5`.
