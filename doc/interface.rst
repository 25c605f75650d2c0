Bodrog-TMO interface
====================

This document gives everything seen at the ports of `bodrog_tmo`: the
ports, the word formats, the configuration packets and their registers, the
status packet, and the outcome where two requests meet on one resource. It
is written to verify from, together with the arithmetic in :doc:`plan`.

Ports
-----

All ports are synchronous to the rising edge of `clk` except `rst_n`. A
transfer happens on an edge where both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - `clk`
     - in
     - 1
     - south
     - clock, 1.125 GHz (1.25 GHz in the faster grade)
   * - `rst_n`
     - in
     - 1
     - south
     - reset, active low, asynchronous at the pin, synchronized inside, held
       low for at least three periods of the running `clk`
   * - `scan_en`
     - in
     - 1
     - south
     - scan shift enable; 0 in functional use
   * - `scan_in`
     - in
     - 8
     - south
     - one bit a scan chain
   * - `scan_out`
     - out
     - 8
     - south
     - one bit a scan chain; 0 in the RTL
   * - `pix_in_valid`
     - in
     - 1
     - west
     - a word is offered
   * - `pix_in_ready`
     - out
     - 1
     - west
     - the word is accepted on this edge
   * - `pix_in_data`
     - in
     - 36
     - west
     - pixel R [35:24], G [23:12], B [11:0], or a configuration word
   * - `pix_in_sof`
     - in
     - 1
     - west
     - first pixel of a frame, or first word (header) of a packet
   * - `pix_in_eol`
     - in
     - 1
     - west
     - last pixel of a line
   * - `pix_in_eof`
     - in
     - 1
     - west
     - last pixel of a frame, or last word of a packet
   * - `pix_in_cfg`
     - in
     - 1
     - west
     - the word is configuration, not a pixel
   * - `pix_out_valid`
     - out
     - 1
     - east
     - a word is offered
   * - `pix_out_ready`
     - in
     - 1
     - east
     - the word is taken on this edge
   * - `pix_out_data`
     - out
     - 36
     - east
     - pixel, or a status word
   * - `pix_out_sof`
     - out
     - 1
     - east
     - first pixel of a frame, or first status word
   * - `pix_out_eol`
     - out
     - 1
     - east
     - last pixel of a line, or last status word
   * - `pix_out_eof`
     - out
     - 1
     - east
     - last pixel of a frame, or last status word
   * - `pix_out_status`
     - out
     - 1
     - east
     - the word belongs to the status packet
   * - `grid_valid`
     - in
     - 1
     - north
     - a grid node is offered
   * - `grid_ready`
     - out
     - 1
     - north
     - the node is accepted on this edge
   * - `grid_data`
     - in
     - 128
     - north
     - one node, eight signed 12-bit offsets in [95:0]; [127:96] ignored
   * - `grid_sof`
     - in
     - 1
     - north
     - first node of a frame's grid
   * - `grid_eol`
     - in
     - 1
     - north
     - last node of a grid row

Every output leaves a register, except `pix_in_ready` and `grid_ready`,
which are each one AND gate after registers. `pix_in_ready` ANDs the
enable, the head's accept state and the inverted synchronized reset.
`grid_ready` ANDs only the link state and the inverted synchronized reset,
so the link takes words while `en` is low. Every input enters a register,
and the layout puts one buffer on each port.

Pixel stream
------------

Pixels leave in the order they arrive, 18 cycles after their acceptance when
`pix_out_ready` is high, with their `sof`, `eol` and `eof` flags unchanged
and `pix_out_status` low. Configuration words do not leave the block. After
each frame with statistics enabled, the status packet follows the frame's
last pixel.

`pix_out_valid` stays high until the word is taken, and the word does not
change meanwhile. The same rule binds the source at the input: once
`pix_in_valid` is high, it must stay high with the word unchanged until the
word is taken. The head relies on this to let a waiting configuration word
past the row check. `pix_in_ready` may fall at any time. The grid link has
no such rule, and `grid_valid` may fall before its word is taken.

Configuration packets
---------------------

A packet is a run of words with `pix_in_cfg` high. Its first word, with
`pix_in_sof`, is the header; its last word carries `pix_in_eof`. A word with
both flags is a header with no data. A data word outside a packet (with no
header since the last packet's end, or after reset) is ignored by every
unit, and a header inside an open packet starts a new packet.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [35:32]
     - target: 1 modes, 2 curve, 3 LUT; any other value is ignored
   * - [31:16]
     - 0
   * - [15:0]
     - start index (curve: knot; LUT: bank in [10:8], word address in [7:0],
       [15:11] ignored)

Modes (target 1)
  Each data word sets the mode register; the last one wins.

  .. list-table::
     :header-rows: 1

     * - bit
       - field
       - reset
       - effect
     * - 0
       - `tone_en`
       - 0
       - tone unit maps pixels; 0 is bypass
     * - 1
       - `local_en`
       - 0
       - local unit adds offsets, from the next frame start
     * - 2
       - `gamut_en`
       - 0
       - gamut unit maps pixels; 0 is bypass
     * - 3
       - `stats_en`
       - 0
       - histogram counts and the status packet is sent
     * - [35:4]
       - 0
       -
       -

Curve (target 2)
  Data word n writes shadow knot `start + n` with bits [11:0], and bits
  [35:12] are ignored. Indices of `KNOTS` and above are ignored, and the
  start index is compared in all 16 bits, so a packet that starts at `KNOTS`
  or above writes no knot. The word with `pix_in_eof` that ends a curve
  packet, data or header, marks the shadow complete, and a packet cut short
  by a header does not. The shadow becomes active at the next pixel with
  `pix_in_sof` (see :doc:`plan`, Tone unit).

LUT (target 3)
  Data words carry one node each, R in [35:24], G in [23:12], B in [11:0].
  Data words 3m, 3m+1 and 3m+2 fill slots 0, 1 and 2 of one bank word, which
  is written when the third arrives, at word pointer `start + m`. The 11-bit
  pointer is {bank, address} and wraps from 2047 to 0. One or two data words
  left over at the end of a packet are dropped. A full load is 5832 data
  words (1944 bank words), for example eight packets of 729 data words, one
  per bank, each starting at address 0.

Status packet
-------------

64 words with `pix_out_status` high, for bins 0 to 63 in order. The first
has `pix_out_sof`; the last has `pix_out_eol` and `pix_out_eof`.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [35:30]
     - 0
   * - [29:24]
     - bin number
   * - [23]
     - 0
   * - [22:0]
     - pixels of the frame whose largest channel code is in the bin, at most
       2^23 - 1

Grid link
---------

One word a node, row by row, `n` from 0 to the row's last node. The node's
offsets `v[j]` for luminance bins j = 0..7 are in bits `[12 j + 11 : 12 j]`,
two's complement. The first node of a grid has `grid_sof`, and the last node
of each row has `grid_eol`. A row has at most 65 nodes; nodes past the 65th
are dropped. A frame of W x H pixels needs `ceil(W / 64) + 1` nodes a row
and `ceil(H / 64) + 1` rows.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - grid buffer port
     - link write and prefetch read in one cycle
     - The read issues; the link word stays in the link register and is
       written on the next cycle with no read. `grid_ready` is low while the
       register is full.
   * - grid buffer port
     - prefetch read during a stall
     - The read waits for a cycle with `en` high; its data is taken on the
       edge after the read whatever `en` is then.
   * - grid row slot
     - link row against rows still in use
     - The link waits with `grid_ready` low until a slot is freed.
   * - LUT bank
     - configuration write and pixel read
     - Never in one cycle: the write uses its own configuration word's slot.
       Pixels before the packet read the old word, pixels after it the new.
   * - curve shadow
     - shadow write and swap
     - Ordered by the input stream, since both act as their word enters S2:
       a curve packet ahead of a `sof` pixel is in the table that the pixel
       takes; one behind it stays in the shadow for the next frame.
   * - curve shadow
     - a second curve packet before the swap
     - Its writes land in the shadow; knots it does not write keep the
       first packet's values. The shadow is taken whole at the swap.
   * - histogram bin
     - increment and readout
     - Never in one cycle: status words are inserted behind the frame's last
       pixel, whose increment has already happened, and no pixel is accepted
       until the packet is inserted.
   * - histogram bin
     - two pixels in a row on one bin
     - Both count (read-modify-write in one cycle).
   * - configuration
     - a packet mid-frame
     - Modes for tone, gamut and statistics, and LUT writes, take effect
       between the pixels around the packet. `local_en` takes effect at the
       next frame start. A curve packet waits in the shadow for the next
       `sof` pixel. `pix_in_ready` is low for 8 enabled cycles after the
       packet.
   * - grid link
     - `grid_sof` mid-frame (a grid ends short)
     - The new grid's rows are tagged for the next frame. The current frame
       waits for rows that never come; `pix_in_ready` stays low until reset.
       The user must send whole grids.
   * - grid link
     - words before the first `grid_sof` after reset
     - Discarded.
   * - grid link
     - a grid that starts before the packet that disables the local unit
     - Kept in the ring and used by the next active frame, since grids pair
       with active frames in link order.
   * - grid link
     - extra rows after the frame has passed
     - Discarded until the next `grid_sof`.
   * - reset
     - `rst_n` low in the middle of a transfer on any port
     - `pix_in_ready` and `grid_ready` are gated by the synchronized reset,
       so no input or link transfer is made from the cycle where it asserts.
       `pix_out_valid` is a register and clears on the edge that ends that
       cycle, so an output transfer in that cycle is made, and is the last
       before reset. All three stay low until reset ends. Words inside the
       pipeline and the output queue are lost. Histogram counts, modes, the shadow complete flag, the grid
       ring and every tag return to their reset values; tables keep their
       contents.
   * - row check
     - a configuration packet after the last pixel of an active frame
     - The row check holds pixels only. A configuration word waiting at the
       pins is taken in the next cycle without a credit, so a packet that
       disables the local unit after its last frame is not held for a grid.
       The edge that takes a data word is not exempt, so while no credit is
       held a packet's data words move one every two cycles. A header keeps
       the exemption.
   * - row check
     - a data word outside a packet at a line start without a credit
     - Taken and ignored. `pix_in_ready` falls behind it, and the next pixel
       waits for its credit as if the word had not come.
   * - reset
     - an access in the first cycle after `rst_n` rises
     - `pix_in_ready` and `grid_ready` stay low until the synchronized
       reset has released (two to three cycles); the word is taken then.

Malformed streams
-----------------

The block does not check the framing of its input. With the local unit on,
a frame that breaks the rules of `Pixel stream`_, a packet that breaks those
of `Configuration packets`_, or a grid that does not fit its frame has the
outcomes below, which ``make gap-cases`` shows on the RTL of releases 1.4
and 1.5. "Until reset" means that no word is taken until `rst_n` is
asserted. After a reset every case recovers with the next well-formed
frame.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a line without `pix_in_eol`
     - It is joined to the next line. Every word is taken, the rest of the
       frame has wrong offsets, and the next frame is mapped correctly.
   * - an extra `pix_in_eol` inside a line
     - The line is split. Every word is taken, the pixels after it have
       wrong offsets, and the next frame is mapped correctly.
   * - a frame without `pix_in_eof`
     - It runs into the next frame. Every word is taken, but the next two
       frames have wrong offsets, because they pair with the wrong grids.
   * - an early `pix_in_eof`
     - Some or all of the pixels that follow it without a `pix_in_sof` can
       be taken before the input stalls. What the block does with them and
       with the frames after them is undefined until the next reset.
   * - a `pix_in_sof` inside a frame
     - Ignored. The frame and the next are mapped correctly.
   * - a grid row shorter than the frame needs
     - Depending on the frame's size and on which row is short, that frame
       has wrong offsets and the next is mapped correctly, or the input
       stalls until reset.
   * - a grid row longer than the frame needs
     - The input stalls until reset.
   * - a reset inside a frame
     - The source must restart at a `pix_in_sof`, after the configuration
       packets. Of the rest of the interrupted frame sent without a
       `pix_in_sof`, some or all can be taken before the input stalls. What
       the block does with it and with the frames after it is undefined
       until the next reset.
   * - a header without `pix_in_eof`, then a pixel, at a line start without
       a credit
     - The edge that takes a header keeps the row check's exemption, so the
       pixel is taken in the next cycle without a credit, and the frame can
       come out wrong. With the grid late, as after reset, the frame reads a
       window that its grid has not filled, and 998 of its 1,024 pixels came
       out wrong; with the grid already in, 2 of them did. The next frame is
       mapped correctly.
   * - a data word outside a packet, then a pixel, at a line start without
       a credit
     - The word is taken and ignored, and the pixel waits for its credit.
       Every frame is mapped correctly.
