Integration notes
=================

Bodrog-TMO is placed once, at the end of the main video path and ahead of
panel compensation. These notes give what the chip top, the fabric and the
firmware must do around it. Ports and packets are in :doc:`interface`, and
the figures below name the run that measured them in ``runs/``.

Placement and pins
------------------

- The macro is a 3:2 rectangle, wider than tall. Pixel inputs are on the
  west edge, pixel outputs on the east edge, the grid link on the north edge,
  and clock, reset and scan on the south edge. The clock pin sits in the
  middle channel of the LUT row, so the tree is rooted near the centre.
- Signals use M1 to M7 inside the macro. M8 and M9 carry only the power
  mesh, and the top connects to its M9 straps.
- The SRAMs' view is typical only, so every figure that rests on SRAM timing
  is an estimate.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the macro's registers, so
the top must balance its own clock tree against the macro's insertion delay,
which the Liberty views carry.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - `pix_in_*`
     - 400 ps
     - 400 ps
   * - `grid_*`
     - 356 ps
     - 356 ps
   * - `pix_out_*`
     - 578 ps
     - 578 ps

`pix_out_ready` reaches only the output queue's registers at the east edge,
and `pix_in_ready` is one gate after registers at the west edge. No path
crosses the macro from an input to an output.

Clock, reset and modes
----------------------

- One clock, `clk`, at 889 ps in functional mode and 10 ns in scan shift.
- `rst_n` is asynchronous at the pin and passes a two-flop synchronizer. The
  design resets synchronously, so the clock must run during reset, and reset
  asserts and releases two to three cycles after the pin.
- During reset `pix_in_ready`, `grid_ready` and `pix_out_valid` are low.
  After reset every unit is in bypass and statistics are off.

Stream rules
------------

- A pixel takes 18 cycles from input to output with `pix_out_ready` high.
  Downstream sync timing must be delayed by the same amount.
- The source must hold an offered word at `pix_in` until it is taken.
- Configuration packets are sent between frames. The block holds
  `pix_in_ready` low for 8 cycles after each packet and for 64 cycles after
  each frame while statistics are on.
- The fabric sends one whole grid for each frame in which the local unit is
  active, in order, and none for other frames. The first grid after reset
  may follow stray words, which are discarded up to the first `grid_sof`.

Firmware sequence
-----------------

After reset, firmware loads the curve (one packet), the LUT (8 packets of
729 data words), then sets the modes. The curve takes effect at the next
frame's first pixel, the LUT and the modes between the pixels around their
packets, and the local unit's enable at the next frame start. The tables
are not reset, and scan test leaves them undefined, so they are loaded after
every reset and after scan test. The histogram packet follows each frame's
last pixel while statistics are on.

Scan
----

Eight chains run from `scan_in[i]` to `scan_out[i]`, stitched by location.
On the placed netlist of commit 8f3852e they hold 1,028 or 1,029 flops
each, 8,229 in all. Each chain inverts at every flop, so a chain's output is
its input, delayed by its length and inverted when the length is odd.
`scan_en` also drives the test enable of every clock gate.
