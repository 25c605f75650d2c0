Bodrog-TMO specification
========================

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of the television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz and passes it through four
units in a fixed-latency pipeline: statistics, tone, local and gamut. It is
built as one flat hard macro (`bodrog_tmo`) on ASAP7 with nine
fakeram_256x128 SRAMs and about 50,000 standard cells.

This document is the specification. The ports, registers, packet formats and
the outcome of every conflict on a shared resource are in
:doc:`interface`. The findings of the plan review and the tests that cover
them are in :doc:`design_review`.

Data flow
---------

Words enter on the `pix_in_` stream at the west edge, one per cycle at most.
A word is a pixel, or a configuration word when `pix_in_cfg` is high. Every
accepted word takes one slot of the pipeline. A slot may also hold a status
word, which the head inserts after a frame, or nothing (a bubble, from a gap
in `pix_in_valid` or from the head holding the input).

Each unit handles the words that belong to it and passes all other words
unchanged, with the same latency. Configuration therefore takes effect
exactly between the pixels that surround it in the input stream, with one
exception for the local unit's enable (see `Local unit`_).

We decode configuration at each unit's own stage. A unit watches every
configuration packet go by, keeps the target of the current packet, and acts
on the data words addressed to it. No decoded field is broadcast across the
die.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - S0
     - head
     - input port register
   * - S1
     - head
     - word decode, pixel coordinates, histogram bin, status insertion
   * - S2
     - tone, statistics
     - segment, fraction and knot read; histogram update and readout
   * - S3
     - tone
     - weighted sum
   * - S4
     - tone
     - round and clamp
   * - S5
     - local
     - luminance, bin and fraction; window select
   * - S6
     - local
     - offset gather (eight values)
   * - S7
     - local
     - interpolation along luminance (four products)
   * - S8
     - local
     - interpolation along x (two products)
   * - S9
     - local
     - interpolation along y (one product)
   * - S10
     - local
     - round, add to each channel, clamp
   * - S11
     - gamut
     - node index, fractions, bank addresses and slots
   * - S12
     - gamut
     - SRAM read (the SRAM's own input register)
   * - S13
     - gamut
     - slot select and read hold
   * - S14
     - gamut
     - tetrahedron select, vertex select and weights
   * - S15
     - gamut
     - twelve products
   * - S16
     - gamut
     - sum, round and clamp
   * - Q0
     - output
     - output queue head, which drives `pix_out_`

A pixel accepted at the input port on clock edge 0 is in S0 after edge 0 and
in Q0 after edge 17. With `pix_out_ready` high it is transferred at the
output port on edge 18. The latency is therefore 18 cycles, against the
specification's limit of 22. It is the same for every pixel, in every bypass
setting, and with or without bubbles ahead of it. Stalls add their own
length and nothing else.

Every unit has a bypass. A unit in bypass passes pixels unchanged, with the
same latency as when it is enabled.

Arithmetic
----------

All codes are unsigned 12-bit. Every interpolation uses 8-bit fractions whose
weights sum to 256 per axis, keeps full precision, and rounds once, half up,
at its end. Rounding half up of a signed sum `s` over a divisor `2^n` is
`floor((s + 2^(n-1)) / 2^n)`, an arithmetic right shift. Every unit's output
codes clamp to 0..4095.

Histogram bin
  `bin = max(R, G, B) >> 6`, from the pixel as it arrives at the input port,
  so the histogram has 64 bins of 64 codes.

Tone
  `KNOTS = 2^k + 1` with `k` of 5, 6 or 7 (33, 65 or 129 knots, 12-bit
  unsigned each). For a channel code `c`:

  - segment `i = c >> (12 - k)`;
  - fraction `f = (c mod 2^(12-k)) << (k - 4)`, which is 8 bits;
  - `t = (K[i] * (256 - f) + K[i+1] * f + 128) >> 8`, clamped to 0..4095.

  The same curve serves the three channels. `K[i]` and `K[i+1]` always lie
  one in the even half and one in the odd half of the table.

Local
  From the tone output (R, G, B) and the pixel's coordinates (x, y):

  - luminance `Y = (67 R + 174 G + 15 B + 128) >> 8`;
  - luminance bin `l = Y >> 9` (0..7), upper bin `h = min(l + 1, 7)`, and
    fraction `fz = (Y >> 1) & 255`; bin 7 interpolates with itself;
  - cell `cx = x >> 6`, `cy = y >> 6`, fractions `fx = (x & 63) << 2`,
    `fy = (y & 63) << 2`;
  - the four nodes `N00 = (cx, cy)`, `N10 = (cx+1, cy)`,
    `N01 = (cx, cy+1)` and `N11 = (cx+1, cy+1)`, each holding eight signed
    12-bit offsets `v[0..7]`;
  - `a_n = v_n[l] * (256 - fz) + v_n[h] * fz` for each node n;
  - `b0 = a_00 * (256 - fx) + a_10 * fx`, `b1 = a_01 * (256 - fx) + a_11 * fx`;
  - `s = b0 * (256 - fy) + b1 * fy`, a signed 36-bit sum;
  - `offset = (s + 2^23) >> 24`, arithmetic, in -2048..2047;
  - each channel out is `clamp(c + offset, 0, 4095)`.

  The offset itself is never clamped, only each channel plus the offset.

Gamut
  The LUT has 17 x 17 x 17 nodes, each a 12-bit R, G and B. For a channel
  code `c` the node index is `c >> 8` (0..15) and the fraction `c & 255`.
  With indices (r, g, b) and fractions (fr, fg, fb), corner `Cxyz` is node
  `(r + x, g + y, b + z)`. With `rg = fr >= fg`, `gb = fg >= fb` and
  `rb = fr >= fb` the tetrahedron and its weights are:

  .. list-table::
     :header-rows: 1

     * - condition
       - vertices V0, V1, V2, V3
       - weights w0, w1, w2, w3
     * - rg and gb
       - C000, C100, C110, C111
       - 256 - fr, fr - fg, fg - fb, fb
     * - rg, not gb, rb
       - C000, C100, C101, C111
       - 256 - fr, fr - fb, fb - fg, fg
     * - rg, not gb, not rb
       - C000, C001, C101, C111
       - 256 - fb, fb - fr, fr - fg, fg
     * - not rg, gb, rb
       - C000, C010, C110, C111
       - 256 - fg, fg - fr, fr - fb, fb
     * - not rg, gb, not rb
       - C000, C010, C011, C111
       - 256 - fg, fg - fb, fb - fr, fr
     * - not rg, not gb
       - C000, C001, C011, C111
       - 256 - fb, fb - fg, fg - fr, fr

  Each output channel is `(w0 V0 + w1 V1 + w2 V2 + w3 V3 + 128) >> 8` of
  that channel of the vertices, clamped to 0..4095. The weights are 9 bits
  (w0 can be 256) and always sum to 256.

Memories
--------

All nine SRAMs are fakeram_256x128: 256 words of 128 bits, one port, 16.72 x
84 um, every pin on the left edge in M4. The view has a typical corner only,
with 218 ps clock to output and 50 ps setup and hold, and we time it with
10% more at every corner. Each SRAM sits behind the wrapper `tmo_sram`,
which in the low-power revision clocks the macro through a clock gate of its
own, enabled by exactly the term that drives `ce_in` and with its test
enable on `scan_en`. The view charges its clock-pin energy on every edge,
whether `ce_in` is high or not, so the gate gives the macro only the edges
that access it.

The kit's simulation model makes the read data unknown after any edge with
`ce_in` low, turns the whole array unknown on an access with an unknown
address or write enable, and ORs each write into the old word. The last is a
fault of the model. We simulate with the kit's model with its write
corrected to an overwrite, as the sign-off tool does, and keep its other
behaviour. Every `ce_in` is qualified by a slot-valid bit that is reset, so
no access is made with an unknown address.

Gamut LUT banks
  Eight banks, one for each parity pattern of the node indices. Node
  (r, g, b) lies in bank `4 (r & 1) + 2 (g & 1) + (b & 1)`. With
  `r' = r >> 1`, `g' = g >> 1` and `b' = b >> 1` (0..8), its word address is
  `27 r' + 3 g' + b' / 3` (at most 242) and its slot in the word is
  `b' mod 3`. Slot s holds the node in bits `[36 s + 35 : 36 s]`, with R in
  the top 12 bits, then G, then B. Bits [127:108] are written as zero and not
  read. The eight corners of any cube have eight different parity patterns,
  so each bank holds exactly one corner of a pixel's cube. A pixel reads
  the four banks that hold the vertices of its tetrahedron (releases 1.1
  and 1.2 read all eight).

Grid buffer
  One macro holds three grid rows as a ring of row slots. Slot `s` (0..2)
  holds node column `n` (0..64) at address `65 s + n`; 195 words are used.
  One word holds one node: offset `v[j]` in bits `[12 j + 11 : 12 j]`, bits
  [127:96] zero.

Enable and stall
----------------

The whole pipeline advances on one block enable `en`. `en` is a register
whose next value is `occupancy + incoming <= 2`, where `occupancy` is the
output queue's word count and `incoming` is 1 when `en` is high and S16
holds a word that will enter the queue. It needs no port in the same cycle,
never lets the three-word queue overflow, and stays high with
`pix_out_ready` held high, so the block moves one pixel a cycle.

`pix_out_ready` goes only to the queue's occupancy register and its word
registers at the east edge. The queue is a shift register whose first entry
(Q0) drives the `pix_out_` pins directly.

The enable register is replicated, one copy for each region: input and
head, tone and statistics, local, gamut, each pair of LUT banks, and the
output queue. The copies have the same next-state logic and are kept through
synthesis. Each copy reaches its region's clock gate enables, SRAM `ce_in`
pins and the data registers without a clock gate within the same cycle.
These are the enable's endpoint groups, together with `pix_in_ready`, and
the run records give the worst setup slack of each.

`pix_in_ready` is the west copy of `en` AND the head's registered accept
condition, one gate after registers. Gaps in `pix_in_valid` travel down the
pipeline as bubbles. Nothing but the output queue buffers a word.

Gamut read hold
  A LUT bank's chip enable is `en & access_s11 & ~rst`, so its `ce_in`
  follows `en` and is low while the synchronized reset is asserted. If the
  pipeline stalls on the edge after a read, the SRAM output becomes unknown.
  Each bank therefore has a 36-bit read-hold register after its slot select.
  It takes the selected node on the first stalled edge after a read, and S13
  takes the held copy instead of the SRAM output when the pipeline moves
  again. With the SRAM clock gates of the low-power revision a stalled macro
  gets no edge and keeps its output, but the read hold stays, so that the
  behaviour does not rest on the gate.

Head
----

S0 registers each accepted word. S1 decodes it, counts pixel coordinates and
computes the histogram bin. `x` counts pixels within a line and returns to 0
after a pixel with `pix_in_eol`. `y` counts lines and returns to 0 after a
pixel with `pix_in_eof`. Both are 0 after reset. Inputs must be well framed:
a frame starts with `pix_in_sof` on its first pixel, every line ends with
`pix_in_eol`, and the last pixel carries both `pix_in_eol` and `pix_in_eof`.
Frames are at most 4096 pixels wide and 4096 lines tall.

The head's accept register holds `pix_in_ready` low:

- during reset;
- from the cycle after a `pix_in_eof` pixel is accepted with statistics
  enabled, until the 64 status words have been inserted. The next value of
  the accept register is taken from `pix_in_valid`, `pix_in_eof` and
  `pix_in_cfg` at the pins, so that no word is accepted behind such a pixel.
  The next word can be taken on the 65th enabled edge after the edge that
  took the `eof` pixel, so that it follows bin 63 with no gap;
- for 8 enabled cycles after the last word (`pix_in_eof`) of a
  configuration packet is accepted, so that the packet has reached every
  unit up to the local unit before the next word enters. Every accepted
  configuration word with `pix_in_eof` starts the hold, a data word outside
  a packet included. The next word can be taken on the 9th enabled edge
  after the edge that took the word with `pix_in_eof`;
- while the next accepted pixel would start a line of a frame in which the
  local unit is active, and the local unit has not yet filled the window for
  that line (the row check, see `Local unit`_). A configuration word that is
  waiting at the pins is exempt, because the accept register's next value
  also takes `pix_in_valid` and `pix_in_cfg` from the pins, and the source
  must hold an offered word until it is taken. The edge that takes a data
  word is not exempt, because a data word outside a packet may be followed
  by a pixel, which then waits for its credit. A header is always followed
  by a word of its packet and keeps the exemption. While no credit is held,
  the data words of a packet therefore move one every two cycles.

`pix_in_ready` is also gated by the synchronized reset, so no word is taken
in the first cycle of a reset.

Statistics
----------

With statistics enabled, the head bins each pixel's largest input channel
code into a 64-bin histogram of 23-bit counts. Counts saturate at
`2^23 - 1`. The update is a read-modify-write at S2, so a bin that two
pixels in a row hit counts both.

After a pixel with `pix_in_eof` passes S1 with statistics enabled, the head
inserts 64 status words into S1, one per enabled cycle, for bins 0 to 63.
Each reads its bin at S2, carries the count to the output, and clears the
bin in the same cycle. All counts are cleared by reset. The status packet
therefore covers exactly the pixels of the frame since the last packet or
reset. With statistics off, bins neither count nor clear, and no status
packet follows a frame.

Tone unit
---------

The curve is double-buffered. Configuration writes go to the shadow table;
the packet's last word marks the shadow complete. When a pixel with
`pix_in_sof` enters S2 and the shadow is complete, the active table takes
the whole shadow table on that edge, and that pixel is the first one mapped
by the new curve. The complete flag then clears. The flag is reset; the
tables are not.

The active table is `KNOTS` registers, split into an even half (`K[0]`,
`K[2]`, ...) and an odd half. Each channel reads one knot from each half,
so the six read ports see 33-entry and 32-entry selects at 65 knots.

Local unit
----------

The local unit adds a signed offset interpolated from a grid of nodes, one
node every 64 pixels in x and y, and eight luminance bins a node. For a
frame of W x H pixels the grid has `ceil(W / 64) + 1` nodes a row and
`ceil(H / 64) + 1` rows. The grid arrives on the 128-bit `grid_` link, row
by row, `grid_sof` on the grid's first node and `grid_eol` on each row's
last node.

Link and grid buffer
  The link register at the north edge takes a word when `grid_ready` is
  high. It writes the word into the current row slot of the grid buffer
  whenever the buffer's port is free. A row slot becomes free when the local
  unit no longer needs its row. When the next row needs a slot and none is
  free, the link register stays full and `grid_ready` stays low.

Pairing of grids and frames
  Grids pair with active frames in link order: each frame in which the
  local unit is active takes the next grid. Each row slot is tagged with its
  grid's parity. While the local unit is disabled and no active frame is in
  progress, the link takes no new word and `grid_ready` is low, so a fabric
  that streams grids during bypass cannot fill the ring. A grid that has
  started stays in the ring across a disable and is used by the next active
  frame. After reset the link discards words until one with `grid_sof`.
  The user sends one whole grid for each active frame, in order, and sends
  no grid for a frame in which the local unit is not active. Rows of a grid
  that arrive after its frame has passed the local unit are discarded.

Enable at frame boundaries
  The local unit's enable takes effect at a frame boundary: a frame is
  processed with the local unit active if the enable was set when its first
  pixel was accepted. A change made mid-frame applies from the next frame.
  The head and the local unit each decode the mode word at their own stage.

Window and prefetch
  The window holds node columns in a five-entry column queue, whose
  pointers count modulo five. A column is the two nodes `(n, cy)` and
  `(n, cy + 1)`. Pixels of cell `cx` use columns `cx` and `cx + 1`. The
  prefetcher runs ahead of the pixels: it reads the columns of each line in
  order from the grid buffer, two reads a column, while fewer than five
  columns are queued or being read and both rows that the line needs are
  complete in the buffer with the right tag. The last column of a line is
  given by the stored row length.

  A prefetch read issues only on a cycle with `en` high, so the grid
  buffer's `ce_in` is `(en AND prefetch read) OR link write`. A pending read
  waits through stalls and then wins the port; the link word waits in the
  link register meanwhile. Read data is taken into the column queue on the
  edge after the read, whatever `en` is.

Row check
  When the prefetcher has queued the first two columns of a line, it sends a
  credit, tagged with its frame parity, to the head. The head counts the
  credits of the frame it is admitting and spends one on the first pixel of
  each line. It holds `pix_in_ready` low while the next pixel would start a
  line and it has no credit. The check applies only to frames in which the
  local unit is active. At the end of each active frame (its last pixel at
  S5) the column queue is emptied, the frame's row slots are freed, and the
  prefetcher starts on line 0 of the next frame.

  The queue has five entries so that, while the pixels at S5 are in a
  line's next-to-last cell, it can hold:

  - the two columns of that cell;
  - the line's last column;
  - the next line's columns 0 and 1, the second of which brings the credit.

  The credit for the next line therefore reaches the head before a last
  cell of 1 to 9 pixels ends. With `pix_out_ready` held high and no gaps
  at the input, the pixels of a frame at least 64 pixels wide leave on
  consecutive cycles after its first pixel, whatever the width.

  At a frame start, after reset, and when the local unit is first
  enabled, the fill waits for the grid rows and shows as `pix_in_ready` low,
  never as a stall inside the pipeline.

Gamut unit
----------

S11 computes the node indices and fractions, and for each bank the address
and slot of the corner whose parity matches it. As the word enters S11, the
three fraction comparisons (`fr >= fg`, `fg >= fb`, `fr >= fb`) choose the
tetrahedron, and each bank's access register takes a read request only if
the bank holds one of its vertices V0 to V3. The three comparison bits are
registered with every valid word, pixel or not, and travel to S14, whose
select and weights use them, so the select takes exactly the banks that
were read. The address registers of
each pair of banks sit in the channel between them. S12 is the SRAM read.
S13 selects each bank's slot, with the read hold. S14 picks the tetrahedron
from the three comparison bits, routes four of the eight bank outputs
to V0..V3 and forms the weights. S15 forms the twelve products and S16 sums,
rounds and clamps.

LUT loads arrive as configuration packets. Three data words make one bank
word, which the gamut unit writes in the slot of the packet's third word, at
the stage where pixels read. A load therefore never meets a pixel read on
the same bank.

Reset
-----

`rst_n` is active low and asynchronous at the pin. It passes a two-flop
synchronizer behind the wrapper `tmo_reset_sync`; its output resets the
design synchronously, so reset needs running clocks, and it asserts and
releases two to three cycles after the pin. `rst_n` must be held low for at
least three periods of the running `clk`, in functional and shift mode
alike. The synchronizer samples the pin on rising edges only, so a shorter
pulse can be lost, or can assert the synchronized reset only after the pin
has risen, in which case a word offered in the first cycle after the rise is
taken and then lost. Control state resets, and so do the valid and flag bits
of every pipeline slot and of the output queue. Other datapath registers,
the curve tables, the LUT and the grid buffer have no reset. A curve word
writes its knot on the edge that moves it into S2, and a `sof` pixel swaps
the curve tables on that edge. A LUT word writes its bank on the enabled
edge that moves it on from S11. A word that has not made its write when the
synchronized reset asserts is lost and writes nothing, a LUT word held in
S11 by a stall included, and a `sof` pixel still in S1 swaps nothing. The
tables keep every earlier write. During reset `pix_in_ready`, `grid_ready`
and `pix_out_valid` are low. After reset every unit is in bypass and
statistics are off.

Scan and clock gating
---------------------

Every register is a scan register after layout. Eight chains are stitched by
location, in bands that keep the flops of one clock gate together,
`scan_in[i]` to `scan_out[i]`, with `scan_en` shifting them at
10 ns in the `shift` mode. `scan_out` is tied low in the RTL. No chain ends
on the reset synchronizer's first stage.

SRAM enables in scan (from release 1.1). While `scan_en` is high, each
SRAM's chip enable and write enable are held off: the wrapper `tmo_sram`
gives the macro `ce_in = chip_enable & ~scan_en` and
`we_in = write_enable & ~scan_en`. A shift cycle therefore neither reads
nor writes any of the nine macros, whatever the chains hold, and the LUT
and the grid buffer keep their contents through shift. Release 1.0 left
the enables free, so that every shift cycle could read or write all nine
macros at whatever addresses the chains held.

The block has no test-mode pin, so a capture cycle is a functional cycle.
With `scan_en` low, each macro takes the chip enable, write enable,
address and write data that the loaded registers select, and a capture
cycle can read or write any word of any macro. A pattern whose loaded state
holds a macro's chip enable low leaves that macro unchanged; the block does
not force it. Scan test can therefore still change the LUT and the grid
buffer, and firmware reloads the tables after scan test, as it does after
reset. The kit's simulation model gives unknown read data in the first
capture cycle after shift, since the macro's last edge had `ce_in` low.

Every clock gate is an ICG cell behind the wrapper `tmo_clock_gate`, with
its test enable on `scan_en`. Pipeline data registers sit behind clock gates
enabled by `en` and their slot's valid bit. Valid and flag bits, and
registers that must change while `en` is low, are plain registers with `en`
or their own condition as a multiplexer enable.

Floorplan
---------

The RTL of release 1.1 is frozen, and the outline with it; the 1.25 GHz grade
keeps that outline and changes only the output queue. The frozen RTL at KNOTS = 129
synthesizes to 28,743 cells of 4,659 um2. Scan flops add 600 um2, taps about
242 um2, and the nine SRAMs 12,640 um2 (16.72 x 84 um each), 18,141 um2 in
all. At 54% utilization that asks for a core of 33,594 um2. For a 3:2 die
with 2.16 um margins, and with the core height snapped to 2.16 um so that
SRAMs flush with the core's edges put their pins on tracks, the core is
225.936 x 149.040 um and the die 230.256 x 153.360 um. The die is less than
two SRAM heights (168 um) tall.

- The eight LUT banks form one row along the south edge, flush with the
  core's east and south edges, in bank order from west to east. Each pair
  has bank 2p mirrored, pins facing east, and bank 2p+1 with pins facing
  west, across a channel of 16.2 um. The row is 8 x 16.72 + 4 x 16.2 =
  198.6 um long, leaving 27.4 um of core west of it.
- The grid buffer sits at the north edge in that west strip, pins facing
  east toward the local unit. Its lower 19 um overlaps the LUT row's height,
  and 10.7 um of routing space separates its pins from bank 0's back.
- Pins: `pix_in_` on the west edge, `pix_out_` on the east edge above the
  LUT row, `grid_` on the north edge, and `clk`, `rst_n` and `scan_` on the
  south edge. The clock pin enters through the channel of banks 2 and 3.
- Signals route on M2 to M7. The power grid has rails on M1 and M2, M5, M6
  and M7 straps every 10.8 um, and 1.6 um straps on M8 and M9 every
  21.6 um. The block's supply pins are the M9 straps.
  Over each SRAM, M5 straps every 2.16 um cross its M4 supply pins.

The clock tree is rooted at the clock pin near the die's centre and built
from SLVT buffers, with the clock gates copied to the leaf clusters. Each SRAM's
clock is taken from the branch of the registers that launch into it, so that
it leads them by about 50 ps at SS (the SRAM's hold of 55 ps with the derate
is then met at its inputs, and the read gets the same margin). On the release
layout of commit 85595a0 the mean clock arrival is 216 ps at SS and 146 ps at
FF, the latest register clock 262 ps at SS with the 5% late derate, the skew
at the registers 17 ps at SS, and the SRAM lead 38 to 51 ps at SS.

In the low-power revision each SRAM has a clock gate of its own in the
wrapper `tmo_sram` (`u_clock_gate`), enabled by the SRAM's `ce_in` term and
with `scan_en` on its test enable. The gate is the SRAM's tap: its clock pin
is hung on the branch of the launching registers, it stands at the SRAM's
clock pin, and it is sized among the light ICG cells for the macro's pin.
The tree's own buffer drives the wire to it, because an ICG cell drives a
long wire and the 25 fF pin at its end far too slowly, and a buffer after
the gate would cost the lead. The SRAMs more than 90 um from the root's
branch point (banks 6 and 7 and the grid buffer) hang on the root's net, as
the three far SRAMs of release 1.1 did. The chip top balances to the mean
clock arrival, which must stay within 10 ps of release 1.1's (215.8 ps at SS
and 145.8 ps at FF).

The tightest port budget is `pix_out_ready`: of 889 ps, 578 ps are used
outside and 27 ps by uncertainty, which leaves 284 ps for the input buffer,
the select of the queue's registers and setup. Only the queue's registers
at the east edge see it.

Clock and modes
---------------

There is one clock, `clk`, timed at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - use
   * - func
     - 0.889 ns (release 1.1 and the low-power revision), 0.800 ns (1.25 GHz
       grade)
     - functional, setup uncertainty 27 ps, hold 8 ps
   * - shift
     - 10 ns
     - scan shift

Hold is met at SS and FF. The derates are 5% on cells and nets, early and
late, and 10% on the SRAMs.

The 1.25 GHz grade
------------------

The grade is the same block closed at 800 ps, so that it drops into the
place of release 1.1 in the chip floorplan and keeps the sync delay
downstream. It is a layout of its own, built from synthesis up.

What stays identical to release 1.1:

- the function, the model and every port's behaviour in every cycle: the
  latency of 18 cycles, the stalls and bubbles, the configuration timing,
  and the bench's 11 runs, which are unchanged;
- the pins, their order and shapes, and the die and core outline, which the
  grade's sign-off compares with the final DEF of release 1.1;
- the SRAMs and their places, scan in 8 chains at 100 MHz, and the SRAM
  enables held off while `scan_en` is high.

The port budgets stay in picoseconds (400 ps west, 356 ps north, 578 ps
east), since the fabric's and the panel-compensation block's logic and
channels are no shorter at the faster clock. Every other time in the
constraints follows the period: the bounds on `rst_n` and `scan_out` are one
period, and the clock tree's port window is 5% of it (40 ps).

Output queue
~~~~~~~~~~~~

`pix_out_ready` is the last 2:1 select into each of the 83 queue registers
that it reaches (valid, flags and the words of entries 0 and 1). Both
candidates are formed from registers only: on a hold each entry keeps its
own next state, on a shift it takes the next state that the entry above it
would hold. The synchronous reset is folded into both candidates, and the
candidate nets are kept through synthesis, so that nothing follows the
select. Each register puts one pin on `ready` and one on its complement.
`pix_out_ready` reaches no other register.

The window of pix_out_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input's delay is 578 ps at most and 0 ps at least, counted from the
reference register nearest the mean clock arrival. For a path of delay d
from the pin to a queue register, with A the clock arrivals of the reference
and the capture register (late with the 5% late derate, early with the 5%
early derate):

- at SS, d(max) <= 800 - 578 - 27 - t(setup) - (A(reference, late) - A(capture, early));
- at FF, d(min) >= 8 + t(hold) + (A(capture, late) - A(reference, early)).

On the routed layout of the study (:doc:`../runs/study_1g25`), sign-off read
t(setup) = 25.6 ps and a clock term of 33.5 ps at SS (24 ps of it the
derates on about 240 ps of insertion), so d(max) <= 136 ps; and t(hold) =
5.0 ps with a clock term of 37.8 ps at FF (16 ps of derates, and the queue's
registers 22 ps later than the reference), so d(min) >= 51 ps. A buffered
path is about 2.6 times slower at SS with its derate than at FF, so 51 ps
at FF is about 132 ps at SS: the window is only a few picoseconds wide.
With release 1.1's structure the path was 126 ps at SS and 41 ps at FF, and
the same 4 to 7 levels served both ends through different branches, so hold
missed by 10 ps. The fix is in the structure above, which makes the path
short at SS, and in the layout, which then pads the short branches at FF
and keeps the queue's clock near the reference at FF.

Study at 800 ps
~~~~~~~~~~~~~~~

The RTL of release 1.1 was synthesized at 800 ps and taken through the 1.1
floorplan, scan, the clock tree with the SDC read again, hold repair, global
and detailed routing (:doc:`../runs/study_1g25`). Setup was met in every
class by the flow and by sign-off; within a unit the worst slack was
+37 ps, across units +61 ps, and the thinnest was `pix_out_ready` at +10 ps.
Hold missed only on `pix_out_ready` paths (-10 ps at FF, 37 endpoints),
because the hold repair would not take their setup slack. Utilization was
55.4%, as in release 1.1, and SLVT 8.5% of the cells.

Planned changes, each with the paths it serves and the gain expected:

- Output queue as above: `pix_out_ready` paths. Synthesis at 800 ps took the
  worst setup path from the pin from 4 cells and 192 ps to 3 cells and
  157 ps, unbuffered; on the global routes of the trial layout in
  :doc:`../runs/study_1g25` the setup slack rose from +7 to +36 ps at SS
  and hold from -19 to -9 ps at FF.
- Hold repair in a second pass that may take setup slack down to 8 ps
  (HOLD_SETUP_MARGIN) on ends that still miss hold after the first pass:
  only the `pix_out_ready` ends are left then, and the 36 ps of setup slack
  that the queue freed pays for the 10 to 15 ps that their short branches
  need at FF.
- Spare cells placed with the design (below).
- Every signal pin placed as in release 1.1's abstract, since the pin
  placer spreads the pins anew for each netlist (the grade's first layout
  failed the frozen check on 162 pins).
- Each setup repair first swaps threshold voltages alone, then sizes and
  buffers.
- Everything else as in release 1.1. The study found no other class short
  of time, so the floorplan, power grid, clock tree settings and repair
  margins stay.

On the grade's layout (:doc:`../runs/signoff_8`) sign-off read +24.5 ps of
setup at SS and +5.9 ps of hold at FF. The hold repair padded the
`pix_out_ready` paths with one buffer at the port, which all 83 share, and
one more on one branch, so the aim of no hold buffer on that path is not
met.

Floorplan and size of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, SRAM places, power grid and pins are those of release 1.1.
The utilization ceiling of the grade is 60% of the core (cells, taps and
SRAMs), read by the floorplan check from UTILIZATION_CEILING: the SRAMs take
37.5% of the core, the cells of release 1.1 17.9%, so 60% leaves about 1,500
um2 (25%) for growth, the upper end of what repair added from the scan
netlist to routing on ASAP7 at tight clocks. The study's global route at
55.4% left 5 tracks of overflow, with its tightest spot at 118% in the LUT
row's channel near the east edge.

Spare cells go in after global placement: groups of the kinds of release
1.1 (2 NAND2x1, 2 NOR2x1, 2 INVx1, INVx4, BUFx2, BUFx6f, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, AO22x1 and SDFHx1, inputs on two TIELOx1), sited by
k-means over each unit's cells. The enable copies get the fewest groups
that put each copy within 15 um of one, and the reset synchronizer's two
flops are given groups in the same way, since its first stage stands alone
by the `rst_n` pin (28 um from the nearest unit's group on the grade's
released layout).

SLVT stays under 25% of the cells, chosen by timing in repair (9.7% on the
first routed layout of the grade).

The low-power revision
----------------------

The revision is the 1.125 GHz block of release 1.1 with its power on the
bench's workload held to 58.0 mW at TT, against 72.4 mW. It drops into the
place of release 1.1 and is a layout of its own, built from synthesis up at
889 ps.

What stays identical to release 1.1:

- the function, the model and every port's behaviour in every cycle: the
  latency of 18 cycles, the stalls and bubbles, the configuration timing,
  and the bench's 11 runs, which are unchanged;
- the pins, their order and shapes, and the die and core outline, which the
  revision's sign-off compares with the final DEF of release 1.1;
- the SRAMs and their places, scan in 8 chains at 100 MHz, and the SRAM
  enables held off while `scan_en` is high;
- every limit of release 1.1, and the mean clock insertion to which the chip
  top balances (215.8 ps at SS and 145.8 ps at FF), within 10 ps.

Power by unit
~~~~~~~~~~~~~

Sign-off's per-instance power report of release 1.1 (:doc:`../runs/power_study`)
puts 55.5 of its 72.4 mW in the nine SRAMs. 27.0 mW of that is the 3 mW per
macro that the specification adds, and 27.2 mW is the view's clock pin,
which is charged 1.345 pJ on every edge whether `ce_in` is high or not. The
LUT banks' `ce_in` is high in 81.8% of the workload's cycles, the grid
buffer's in 4.0%. Every other unit together draws 16.8 mW, of which cell
leakage is 0.06 mW, so threshold swaps recover nothing.

Two changes serve the budget, and both are needed, because in this view a
read that is not made saves nothing while the macro is still clocked:

- a clock gate in front of each SRAM, enabled by exactly the term that
  drives its `ce_in` (the grid buffer then clocks on 4% of the cycles);
- reads of the four banks that hold the vertices of the pixel's
  tetrahedron, instead of all eight. Every pixel reads exactly four
  distinct banks, so the banks' mean `ce_in` duty falls to 41.3% whatever
  the image.

.. list-table:: Power on the workload at TT, in mW
   :header-rows: 1

   * - unit
     - release 1.1
     - revision, budget
   * - gamut, eight LUT banks (SRAMs)
     - 49.38
     - 35.17
   * - gamut, logic and registers
     - 5.89
     - 5.89
   * - grid buffer (SRAM)
     - 6.16
     - 3.26
   * - local unit
     - 4.14
     - 4.14
   * - clock tree
     - 3.16
     - 3.16
   * - tone unit
     - 2.30
     - 2.30
   * - input and head, statistics, output queue, enable copies, reset
     - 1.35
     - 1.35
   * - total
     - 72.38
     - 55.26

The SRAM figures rest on the kit's typical-only view, which has one flat
clock energy and no split between read, write and idle cycles, and on the
specification's flat 3 mW per macro, so they are estimates. The view's
power on the address and write data buses is not counted by sign-off. The
budget leaves 2.7 mW under the goal. The revision's sign-off reads
54.74 mW (:doc:`../runs/signoff_10`).

Tetrahedron decision
~~~~~~~~~~~~~~~~~~~~

The decision could be made before S11, on the paths from the local unit's
S10 registers into the LUT row, or in S11, on the paths onto `ce_in` and
the SRAM's clock gate, whose clock leads the registers. On release 1.1's
sign-off database the access registers had +218 to +367 ps at SS and the
address registers +123 ps; `ce_in` had +439 to +513 ps. The comparisons and
the bank decode cost about 190 ps each at SS and about 60 ps of spread
along the row. Before S11 they leave about +130 ps on the access registers,
beside the unchanged address paths, and keep `ce_in` and the new gate two to
five levels from a register. In S11 they would leave about +100 ps on paths
clocked ahead of the registers. The decision is therefore made before S11.

Clock tree
~~~~~~~~~~

The 1.25 GHz grade's tree was wider than release 1.1's (skew 27.5 against
17.2 ps) because the tree builder spends skew on paths that miss setup,
which at 800 ps they did at the tree stage. Its port spread of 18.0 ps was
the reset synchronizer's first stage, which the own check had not counted
as a port register. At 889 ps the builder's skew is back near release
1.1's, and the own check now counts every port's registers.

Each SRAM's gate is the SRAM's tap. It is hung on the branch of the
launching registers at the level that gives the 50 ps lead, stands at the
SRAM's clock pin, and is sized among the light ICG cells (2 fF clock pin)
for the lead and for the edge at the macro's 25 fF pin. The tree's buffer
drives the wire to the gate, because on an estimated wire of 80 um no gate
or buffer drives the macro's pin within the slew limit, and a second cell
after the gate costs the lead. Banks 6 and 7 and the grid buffer, more than
90 um from the root's branch point, hang on the root's net, as release
1.1's three far SRAMs did. Their wires load the root's net, so they slow
every register alike and set the mean insertion near release 1.1's, where
the same load on a lower net would slow only its part of the tree
(:doc:`../runs/clock_tree_lp`).

On the revision's routed layout sign-off reads a mean arrival of 223.6 ps
at SS and 151.2 ps at FF (release 1.1: 215.8 and 145.8 ps) and a skew of
21.4 ps (17.2 ps), with the port registers within 10.9 ps of the mean
(7.3 ps) (:doc:`../runs/signoff_10`).

With the five-entry column queue the tree builder put its first buffer 80
um from the root instead of 43 um, and the mean came about 10 ps late at
both periods. The gates on the root now stand 55 um back from their SRAMs,
which takes about 6 ps off the mean for each 15 um. A gate whose best tap
is a buffer that the root drives stands at that buffer's nearest pin, with
a trim buffer at its SRAM, so that no SRAM wire loads the trunk of the
register tree, and a tap later than its target is taken only where no
earlier one is, since a trim buffer can delay a clock but not speed it. At
800 ps the clock gates of the `pix_out_ready` registers that stand within 1
ps of the queue window's late end at FF take SLVT at the tree stage
(:doc:`../runs/clock_tree_1_7_1_8`).

The tree stage reads the mean arrival 23.5 ps too late at SS, because its
estimate puts 38% more capacitance on the root's net than extraction finds
on its wide, widely spaced wires, so the mean bound is judged on the routed
layout. ``make routed-clock`` times the final database on its SPEF, one
corner a session, and the own clock tree check then also holds the mean
register arrival within 10 ps of release 1.1's and every SRAM's clock edge
to 80 ps at SS. The ECO of a later release, which rebuilds no tree, is
judged the same way (:doc:`../runs/routed_clock`).

Release 1.4, a metal-only fix
-----------------------------

Release 1.4 fixes two faults of release 1.3's RTL (design review E1 and
E2) on release 1.3's routed layout by wires alone. Every cell keeps its
master and place, fill, taps and tie cells included, and only the
connections of spare cells and the metal change. The limits, the pins, the
outline, the clock tree and the power goal are those of the low-power
revision.

The RTL changes are the credit hold on the edge that takes a data word
(section Head) and the synchronized reset on the curve's write and swap
(section Reset). On well-formed streams the fixed RTL matches release 1.3's
at every port in every cycle of the bench's eleven earlier runs. A stream
that sends the data words of a packet at a line start without a credit
sees one word every two cycles instead of one a cycle.

The fixed RTL is not synthesized into the layout. Its change is written
once as a short patch of gates and connections on release 1.3's
synthesized netlist (``eco/patch_1_4.tsv``), whose nets and pins are
queries that ``flow/eco_patch.tcl`` resolves on the netlist and on the final
database. The same patch is applied to both, and in the database each gate
takes the nearest unused spare cell of its kind. The patched synthesis is
proved equal to the fixed RTL, and the patched database to the patched
synthesis, before any routing. Only the nets that the patch touches lose
their wires, and the router routes them again. The stage stops when its
start differs from release 1.3's by hash, when any cell, clock net or wire
on M8 and M9 changes, or when the routed clock leaves its limits
(:doc:`../runs/eco_1_4`). The patch and the ECO's scripts stand at release
1.6's release commit efaf443, which builds releases 1.4 to 1.6.

Releases 1.8 and 1.7
--------------------

The RTL with E5 and E6 mended changes registers (the fifth column of the
queue), so it cannot be put into an earlier layout by wires alone. It is
laid out afresh at 889 ps (release 1.8, level ``bodrog_tmo_lp``) and at 800
ps (release 1.7, level ``bodrog_tmo_1g25_lp``) by the same flow, each
keeping the pins and outline of the release it replaces, and each held to
the models of that release port by port (:doc:`../runs/signoff_12`).

At 800 ps some of `pix_out_ready`'s endpoints have only about 15 ps between
setup at SS and hold at FF, and the chip top's hold at that pin allows its
hold requirement no rise over release 1.6's. The requirement that the
models give follows the FF mean register arrival, while the port budgets
count from the register nearest the mean, so an earlier tree lowers it and
moves no slack. Release 1.7's level therefore sets the SRAM gates on the root 75 um
back from their SRAMs (55 um at 889 ps), which brings the mean earlier, and
puts two BUFx2 SLVT cells at the port's pin, ahead of its port buffer,
before setup repair, so that every path from the port takes the same delay.
At the tree stage, the clock gate of a port register within 1.5 ps of the
port window's late end takes the next larger cell. The final stage's hold
trim aims at 15 ps of hold at FF, and then gives the port's endpoints with
less than 1.5 ps of setup at SS faster cells of the same footprint where
the port's fastest hold does not fall (:doc:`../runs/port_window_1_7`).
