Setup margin and the power grid
===============================

Sign-off signed the layout of commit b8ec571 off at +6.6 ps of setup at SS.
All ten of its worst setup paths ran from ``pix_out_ready`` into the output
queue's registers, the port with the tightest budget: 578 ps of the 889 ps
are used outside the block. The path inside took 193 ps, 70 ps of it in two
hold buffers on the port's stem, and the queue's registers were clocked
53 ps before the reference register of the budget at SS, derates included.

Power grid first
----------------

The IR map of that layout put the worst drop (12.6 mV, 1.79%) in the LUT
channel of banks 4 and 5, where the gamut unit's S14 to S16 logic stands in
a dense column, and a second band of 8 to 10 mV across the west of the
logic band. The M6 and M7 straps had been put at the M5 pitch of 10.8 um to
bring an earlier 3.5% drop down, and the question was whether half of them
could go again.

We built the layout of the working tree on commit 844854a once more with
the M6 straps at 10.8 um only over the LUT row and at 21.6 um above it, and
the M7 straps at 21.6 um, with one M7 strap in every LUT channel. That
experiment was judged by sign-off's power and IR checks
(``-D build=build/exp_pdn``).

.. list-table::
   :header-rows: 1

   * - grid
     - static drop (sign-off)
     - setup, func, SS (flow)
     - hold, FF (flow)
   * - M6 and M7 every 10.8 um (kept)
     - 2.26%, 15.8 mV
     - +47.2 ps
     - +9.2 ps
   * - M6 every 21.6 um above the LUT row, M7 every 21.6 um
     - 2.42%, 16.9 mV
     - +38.8 ps
     - +8.3 ps

The sparser grid gave no setup back: the slacks differ by no more than two
builds of the same netlist do, because the worst paths are local port
paths and not long wires. The signal routes use M7 for only 10,157 um of
265,547 um. We kept the dense grid, which leaves the chip top 0.74% of the
3% limit for its own grid, against 0.58% with the sparser one. The drop
still sits in the LUT channels (:file:`ir_map.png`); straps on M5 inside
the channels would lower it and are open.

Setup
-----

Three changes of the closure work moved the port paths, none of them
aimed at the port alone:

- The port budget's reference register is now picked at each corner after
  the wires, as sign-off picks it (:doc:`correlation`). The flow no longer
  repairs against a budget 9 ps later than sign-off's.
- The shorter SLVT tree (:doc:`clock_tree_hold`) takes less derate: 5% of
  209 ps on each side of a port path, against 5% of 273 ps.
- Setup is repaired to a margin of 25 ps, and hold repair keeps that
  margin, so that it pads the short branches of ``pix_out_ready`` behind
  the stem rather than the stem.

.. list-table:: Worst setup path at SS, ``pix_out_ready`` to the output queue (sign-off)
   :header-rows: 1

   * - figure
     - commit b8ec571
     - working tree on 844854a
   * - slack
     - +6.6 ps
     - +46.6 ps
   * - path inside the block
     - 193 ps, 7 levels
     - 174 ps, 8 levels
   * - hold buffers on it
     - 2, 70 ps
     - 2, 31 ps
   * - capture clock against the reference register
     - -53 ps
     - -34 ps
   * - SLVT share of the cells (own floorplan check)
     - 8.3%
     - 8.2%

The aim of +20 ps at sign-off is met with 26.6 ps to spare. What limits the
margin now is still this port: its budget leaves 284 ps for the input
buffer, the queue's select and setup, and the derates on both clock paths
take 20 ps of it because the budget's reference register shares no clock
path that could be credited. The worst register-to-register path is in the
tone unit, at +60.3 ps, and the worst SRAM path, an address of the grid
buffer, at +98.2 ps (:doc:`signoff_4`).

The SRAM paths are estimates, since the SRAM has a typical view only and
takes a 10% derate at every corner.
