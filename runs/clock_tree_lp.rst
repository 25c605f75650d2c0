Clock tree of the low-power revision
====================================

The revision runs at 889 ps with release 1.1's pins and outline, and puts a
clock gate in front of each SRAM (``u_clock_gate`` in ``tmo_sram``). The
gate must keep the SRAM's 50 ps lead over the registers that launch into
it, and the chip top balances to the mean clock arrival, which must stay
within 10 ps of release 1.1's 215.8 ps at SS and 145.8 ps at FF.

Why the grade's tree was wider
------------------------------

Release 1.1 kept release 1.0's tree by ECO (skew 17.2 ps, port registers
within 7.3 ps of the mean at sign-off). The 1.25 GHz grade, built with the
same tree settings, signed off with 27.5 ps and 18.0 ps.

- The earliest register of the grade at sign-off was
  ``u_gamut.g_bank[2].u_bank.hold_node[20]`` (199.3 ps at SS), the latest
  ``u_local.u_interp.fraction_z6_q[1]`` (226.8 ps). The port figure of
  18.0 ps was the reset synchronizer's first stage, which takes ``rst_n``
  and starts scan chain 1, at 200.3 ps against the mean of 218.3 ps. Every
  register of the data ports was within 7.4 ps.
- The own clock tree check counted only the ``pix_in_``, ``grid_`` and
  ``pix_out_`` registers, so it read 7.2 ps on the grade and passed. It now
  counts the registers of every port but the clock, in both modes, as
  sign-off does (commit 72fd79c).
- The tree builder made the grade's tree wider itself. It reported 16.2 ps
  on release 1.0 and 25.7 ps on the grade, with the same command, options
  and buffers. Built again on the grade's own placement in a scratch
  session, one change at a time:

.. list-table:: Tree builder on the grade's placement, right after the tree, SS
   :header-rows: 1

   * - run
     - builder's skew
     - builder's latency
     - reset synchronizer, first stage
   * - SDC at 800 ps (as the grade)
     - 25.7 ps
     - 192.1 to 217.7 ps
     - 10.5 ps early
   * - SDC at 889 ps
     - 15.7 ps
     - 194.8 to 210.5 ps
     - 2.4 ps late
   * - SDC at 800 ps, timing-driven skew off
     - 17.4 ps
     - 228.1 to 245.5 ps
     - 2.0 ps early

The builder spends skew on data paths that miss setup. At 800 ps the
placement missed by 32.5 ps at the tree (release 1.0 at 889 ps: 13.2 ps),
and the builder moved the gamut banks' read registers up to 14 ps earlier
and some tone and statistics registers up to 13 ps later. The pins, the
spare cells (no sinks), the second hold pass and the Vt swaps did not move
the tree. At 889 ps the revision's placement gives the builder's skew of
17.2 ps, so the period alone removes this cause, and the revision's tree
is planned around the SRAM gates.

SRAM gates
----------

All trials ran the clock tree stage on the revision's placement
(``build/lp/place``, RTL of 8c995a8), 6 or 8 threads; figures at the tree
stage are the flow's, on estimated wires, from the own check's arrivals.

.. list-table::
   :header-rows: 1

   * - structure
     - SRAM lead at SS
     - mean SS / FF
     - skew, port spread
     - result
   * - gate in the tap buffer's place, large ICGs, a buffer at far SRAMs
     - 29.9 to 63.4 ps
     - 231.3 / 155.0 ps
     - 26.7, 9.9 ps
     - two leads miss; 1,362 hold buffers at the stage, 2,749 by global
       route; the 5.6 fF clock pins of the large gates on mid-level nets
       widened the tree
   * - gate and a buffer at the tap, the buffer driving wire and pin
     - not reached
     - 
     - 
     - no buffer held 80 ps at a pin 78 um away (147 to 228 ps): the
       25 fF pin at the end of a resistive wire
   * - gate at the tap, buffer at the SRAM, repeaters every 60 um
     - -33.4 to 53.2 ps
     - 
     - 
     - edges sharp, but three cells in a row make the far SRAMs late
   * - gate at the SRAM's pin, hung on the tree's net, taps timed on the
       pins' arrival properties
     - 40.7 to 55.6 ps by the step, 44.4 to 67.9 by the check
     - 252.9 / 177.3 ps
     - 24.4, 11.7 ps
     - six long wires on the root's net slowed the whole tree; the pins'
       properties mix the corners, so the step and the check disagreed
   * - the same, timed at SS in the functional mode, root's net only for
       SRAMs over 90 um from its branch point (kept, edda49e)
     - 36.3 to 51.0 ps
     - 247.0 / 169.6 ps
     - 19.6, 7.3 ps
     - check passes; 459 hold buffers at the stage
   * - root's net over 110 um only
     - 36.8 to 49.7 ps
     - 245.8 / 168.2 ps
     - 24.6, 10.4 ps
     - bank 6 on a level-2 net widened the tree
   * - root's net over 150 um only (grid buffer), built to the views in
       ``build/lp150``
     - 40.9 to 56.1 ps
     - 233.2 / 155.0 ps
     - 28.8, 14.1 ps
     - banks 6 and 7 on the level-1 net slowed half the tree; 594 hold
       buffers

The kept structure is release 1.1's with the gate in the tap buffer's
place at the SRAM's pin: each gate is hung on the launching registers'
branch, and banks 6 and 7 and the grid buffer, more than 90 um from the
root's branch point, hang on the root's net as release 1.1's three far
SRAMs did. Their long wires load the root's net, which slows every
register alike, so they set the mean insertion near release 1.1's and
leave the skew alone, where a load on a level-1 or level-2 net slows only
its half or quarter of the tree. The estimate reads the edge at those
three gates' clock pins at 200 to 234 ps at SS; sign-off's slew check on
the routed wires passed (:doc:`signoff_10`).

.. code-block:: text

   CLOCK u_gamut.g_bank[0].u_bank.u_sram.u_ram  at 203.9 ps,  46.2 ps ahead, slew 45.8 ps at the SRAM and  45.9 ps at the gate, ICGx5_ASAP7_75t_SL from clknet_2_0_0_clk
   CLOCK u_gamut.g_bank[7].u_bank.u_sram.u_ram  at 203.3 ps,  47.0 ps ahead, slew 66.4 ps at the SRAM and 211.2 ps at the gate, ICGx5_ASAP7_75t_R from clknet_0_clk
   CLOCK u_local.u_grid_buffer.u_ram            at 213.7 ps,  35.8 ps ahead, slew 66.2 ps at the SRAM and 233.9 ps at the gate, ICGx5_ASAP7_75t_R from clknet_0_clk
   FIGURE clock func_slow mean_ps 247.0 insertion_ps 277.7 skew_ps 19.6 port_spread_ps 7.3 sram_lead_min_ps 36.3 sram_lead_max_ps 51.0
   CLOCK TREE PASSED

At sign-off on the routed layout of this structure the mean arrival is
222.6 ps at SS and 150.7 ps at FF, 6.8 and 4.9 ps above release 1.1's, and
the skew at the registers 17.9 ps (:doc:`signoff_10`).

Not done
--------

- The gates' sizes were chosen on estimated wires. The routed leads are
  the own check's at the tree stage only.
- The structure with the root's net limited to the grid buffer was built
  to the views but not signed off.
