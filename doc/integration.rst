Integration notes
=================

Bodrog-TMO is placed once, at the end of the main video path and ahead of
panel compensation. It is one flat hard macro of 230.256 x 153.360 um with
nine SRAMs inside, clocked by one clock and fed over its M9 straps. These
notes give what the chip top, the fabric and the firmware need for release
1.1 of the block, at 1.125 GHz, for its 1.25 GHz grade (section The 1.25 GHz
grade), for the low-power revision of the 1.125 GHz block (section The
low-power revision), for its metal-only fix, release 1.4 (section Release
1.4), for the same fix in the grade, release 1.5 (section Release 1.5), for
the low-power revision laid out at 800 ps, release 1.6 (section Release
1.6), and for the RTL that mends E5 and E6 laid out at 889 ps, release 1.8
(section Release 1.8), and at 800 ps, release 1.7 (section Release 1.7).
Ports and packets are in :doc:`interface`.

A chip that is still to be closed at 1.125 GHz should take release 1.8 in
the place of releases 1.1 and 1.4. It has the same pins, outline, function
and latency, 55.0 mW on the workload (release 1.4: 54.7 mW, release 1.1:
72.4 mW) and none of the faults E1, E2, E5 and E6. At 1.25 GHz a chip takes
release 1.7, the same RTL laid out at 800 ps, in the place of releases 1.5
and 1.6; a top closed with their models checks the ports that moved
(section Release 1.7). Releases 1.4,
1.5 and 1.6 are no longer signed off and stay for chips closed with them,
with the errata E5 and E6 (section Errata). The views, tables and make
targets that sections The 1.25 GHz grade and Release 1.4 to Release 1.6 name
are those of release 1.6's release commit efaf443.

Unless another run or the grade is named, every figure comes from the whole
sign-off of the release 1.1 layout (record ``runs/signoff_6.rst``, Sixth whole
sign-off). All timing figures are with the SDC's derates and uncertainty.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0 (commit
85595a0, release commit 38278dc). The pins, the outline, the place of every
1.0 cell and the clock tree are unchanged, so the chip top keeps its
floorplan and its clock balancing. The record is ``runs/eco_1_1.rst`` (ECO
of release 1.1).

- Each SRAM's chip enable and write enable are held off while `scan_en` is
  high (section Scan). Nine inverters and eighteen AND2 cells do this.
- 48 groups of spare cells stand in the free sites of every unit (section
  Spare cells).
- The tone unit's group decode was rewritten without an index past the end
  of its vector. Synthesis gives the same netlist, so the layout does not
  change for it.

The router moved the wires of 220 nets to make room, which moved eight
tables of the timing models by 1 to 2.2 ps (``views/changes_from_1_0.tsv``
lists each with its cause). The chip top takes these views again:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against 1.0
   * - ``bodrog_tmo.lef``
     - byte-identical; nothing to take again
   * - ``bodrog_tmo_slow.lib``, ``bodrog_tmo_fast.lib``
     - take again: every table within 1 ps but eight (at most 2.17 ps, the
       setup of `grid_data[44]` at SS), and the leakage with the spare cells
   * - ``bodrog_tmo.gds``
     - take again: new cells and wires on the base layers and M1 to M7
   * - ``bodrog_tmo.v``, ``bodrog_tmo_physical.v``
     - take again: 843 cells added
   * - ``bodrog_tmo.spef``, SDC of each mode and corner
     - take again for flat timing; the SDC sources are unchanged
   * - ``bodrog_tmo_scan.json``
     - chains unchanged; take again with the netlist

The 1.25 GHz grade
------------------

The grade is the same block closed at 800 ps, a layout of its own built
from synthesis up (record ``runs/signoff_8.rst``, Sign-off 8). It drops into
the place of release 1.1:

- The pins, their order and shapes, and the die and core are those of
  release 1.1; the grade's sign-off compares them with release 1.1's final
  layout. The abstract is byte-identical to release 1.1's.
- The function, the latency of 18 cycles and every port's behaviour in
  every cycle are unchanged, and so are the packets, the firmware sequence,
  scan in 8 chains and the SRAM enables held off in shift.
- The port budgets stay in picoseconds: 400 ps west, 356 ps north, 578 ps
  east, counted from the mean clock arrival as before.

The chip top takes the grade's own views:

.. list-table::
   :header-rows: 1

   * - view
     - 1.25 GHz grade
   * - ``views/bodrog_tmo_1g25.lef``
     - equal to ``views/bodrog_tmo.lef``
   * - ``views/bodrog_tmo_1g25_slow.lib``, ``views/bodrog_tmo_1g25_fast.lib``
     - take: every arc is new (800 ps constraints, new layout); the cell is
       still named ``bodrog_tmo``
   * - GDS, netlists, SPEF, SDC, scan description
     - take from ``make views`` of the grade (``build/1g25/views/``); the
       SDCs state the period once (``set period 800``)

Clock insertion and power of the grade, from its sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers
     - 218.3 ps
     - 172.2 ps
     - 147.7 ps
   * - skew at the registers
     - 27.5 ps
     - not reported
     - not reported
   * - latest register clock, 5% late derate (own check)
     - 271.3 ps
     - not measured
     - 189.3 ps

Sign-off puts the registers on port paths within 18.0 ps of the mean
arrival (release 1.1: 7.3 ps). The output queue's registers at the east
edge are clocked later than the mean at FF, and the `pix_out_ready` paths
carry one hold buffer at the port for it. Their hold slack at FF is 5.9 ps,
so a top whose clock reaches the block later at FF, against the registers
that drive `pix_out_ready`, than its balance at SS implies must check that
hold flat.

Power on the bench's ``workload`` test at 800 ps, TT: 80.7 mW, of which
61.6 mW the SRAMs (each at the specification's 3.34 mW plus its view's own
internal power, estimated), 5.0 mW the clock network and 1.23 mW leakage.
The static drop of the worst rail is 2.25% (15.7 mV) of the 3%, fed at the
same 11 M9 pins of each net, so 0.75% (5.3 mV) is left for the chip's grid.

The low-power revision
----------------------

The revision is the 1.125 GHz block with a clock gate in front of each SRAM
and LUT reads of only the four banks of each pixel's tetrahedron, a layout
of its own built from synthesis up at 889 ps (record
``runs/signoff_10.rst``, Sign-off 10). It drops into the place of release
1.1:

- The pins, their order and shapes, and the die and core are those of
  release 1.1; the revision's sign-off compares them with release 1.1's
  final layout. The abstract is byte-identical to release 1.1's.
- The function, the latency of 18 cycles and every port's behaviour in
  every cycle are unchanged, and so are the port budgets, the packets, the
  firmware sequence, scan in 8 chains and the SRAM enables held off in
  shift.

The chip top takes the revision's own views:

.. list-table::
   :header-rows: 1

   * - view
     - low-power revision
   * - ``views/bodrog_tmo_lp.lef``
     - equal to ``views/bodrog_tmo.lef``
   * - ``views/bodrog_tmo_lp_slow.lib``, ``views/bodrog_tmo_lp_fast.lib``
     - take: every arc is new (new layout); the cell is still named
       ``bodrog_tmo``
   * - GDS, netlists, SPEF, SDC, scan description
     - take from ``make views`` (``build/lp/views/``)

Clock insertion and power, from the revision's sign-off against release
1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision
   * - mean clock arrival at the registers, SS / TT / FF
     - 215.8 / 170.0 / 145.8 ps
     - 223.6 / 176.2 / 151.2 ps
   * - skew at the registers, SS
     - 17.2 ps
     - 21.4 ps
   * - registers on port paths from the mean arrival, SS
     - 7.3 ps
     - 10.9 ps
   * - power on the bench's ``workload`` test, TT
     - 72.4 mW
     - 54.7 mW (SRAMs 38.4 mW)

The mean arrival is within 10 ps of release 1.1's at every corner, so a top
balanced to release 1.1 keeps its balance within that. The SRAMs' power
rests on their typical-only view, and the specification's 3 mW per macro is
added whatever the macro's activity, so it is an estimate.

Release 1.4
-----------

Release 1.4 is release 1.3, the low-power revision, with two faults of its
RTL fixed by a metal-only ECO (record ``runs/eco_1_4.rst``). Every cell of
release 1.3 keeps its master and place, four spare cells are connected, and
15 nets are routed again. No clock net changed. It drops into the place of
release 1.3 and of release 1.1.

- A data word outside a packet (no header, no eof) taken at a line start
  without a credit let the next pixel in without a credit (design review
  E1). The first cell of a frame then read stale window entries, and with
  the grid late, as after reset, the frame could hang. The data words of a
  packet that waits at a line start without a credit now move one every two
  cycles. Every other stream keeps its timing in every cycle.
- A curve word in S1 wrote its knot, and a `sof` pixel in S1 swapped the
  curve tables, on the edge where the synchronized reset asserts (E2). Both
  now write nothing. A LUT word held in S11 by a stall at a reset is lost,
  as before, which the specification now states.
- The interface now states that `pix_out_valid` is a register, so an output
  transfer in the cycle where the synchronized reset asserts is made (E3),
  and what the block does with malformed streams (section Malformed
  streams of :doc:`interface`). Recovery from each is a reset of the block
  and a restart of the source at a `pix_in_sof`, after the configuration
  packets.

The chip top takes the views again:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4
   * - ``views/bodrog_tmo_lp.lef``
     - unchanged from release 1.3
   * - ``views/bodrog_tmo_lp_slow.lib``, ``views/bodrog_tmo_lp_fast.lib``
     - take: the setup requirements of `pix_in_sof` (up to 150.4 ps at SS),
       `pix_in_cfg` and `pix_in_valid` rose and the hold requirement of
       `pix_in_valid` fell, since the fix adds gates on their paths. All
       other tables are within 1 ps of release 1.3's
       (``views/changes_from_1_3.tsv`` lists each with its cause).
   * - GDS, netlists, SPEF, SDC, scan description
     - take from ``make views`` (``build/eco/views/``)

The clock is release 1.3's, read from the routed layout's extracted
timing: mean arrival at the registers 223.6 ps at SS and 151.2 ps at FF,
skew 21.5 ps, port registers within 10.9 ps of the mean.

Errata
~~~~~~

Releases 1.1, 1.2 and 1.3 have E1 and E2, which releases 1.4 to 1.6 fix,
and every release up to 1.6 has E5 and E6, which releases 1.7 and 1.8 fix
(design review, rows E5 and E6). ``make errata-1.1`` to ``errata-1.3``,
``errata-1.5`` and ``errata-1.6`` (the RTL of releases 1.4 and 1.6) run each
case of the bench's ``packets`` run alone, and its ``bypass`` run, on each
release's RTL. On releases 1.1, 1.2 and 1.3 the cases of E1 and E2 fail:

.. list-table::
   :header-rows: 1

   * - case
     - releases 1.1, 1.2 and 1.3
   * - a stray data word after an active frame
     - the row check's assertion fires; without assertions, a wrong output
       (E1)
   * - a stray data word after reset, local unit on, grid late
     - the same (E1)
   * - a curve word in S1 at the reset
     - the first pixel after the reset is mapped by the written knot (E2)
   * - a `sof` pixel in S1 at the reset
     - the first pixel after the reset is mapped by the swapped table (E2)
   * - a LUT word held in S11 at the reset
     - lost, as the specification now states

Firmware that uses releases 1.1, 1.2 or 1.3 must send no data word outside a
packet while the local unit is on, and must reload the curve after a reset
that can meet a curve packet or a frame start.

On every release up to 1.6:

- E5: a LUT word that leaves S11 on the edge where the synchronized reset
  asserts, which happens when `pix_out_ready` lets the output queue move in
  the cycle after `rst_n` falls, writes its bank (case
  ``lut_word_leaving_s11``, which fails at the first output word after the
  reset). Firmware must reload the LUT after a reset that can meet a LUT
  packet.
- E6: with the local unit on, a frame 64k + r pixels wide (k at least 1, r
  from 1 to 9) loses 10 - r cycles before the first pixel of each line after
  the first, so it runs below one pixel per cycle (frames of 65, 73, 130 and
  137 pixels in ``bypass``, where the first late pixel leaves 10 cycles
  after the pixel before it). Widths of 64k and 64k + 10 to 64k + 63 lose
  nothing. The video timing must avoid those widths or leave that many
  idle cycles a line.

On every release, 1.4 to 1.8 included, a header without `pix_in_eof`
that is taken at a line start without a credit lets the next pixel in
without one (design review E4). With the grid late, that frame comes out
wrong, and on releases 1.7 and 1.8 a few of its pixels can come out wrong
with the grid in. Firmware must therefore end every configuration packet with a word
that carries `pix_in_eof` before it sends a pixel. The outcomes of this and
the other malformed streams are listed in section Malformed streams of
:doc:`interface`.

Release 1.5
-----------

Release 1.5 is the 1.25 GHz grade of release 1.2 with the RTL fix of
release 1.4 made by a metal-only ECO at 800 ps (record
``runs/eco_1_5.rst``). Every cell of release 1.2 keeps its master and place,
six spare cells are connected, and 19 nets are routed again. No clock net
changed, and the straps on M8 and M9 are release 1.2's. It drops into the
place of release 1.2 and of release 1.1.

- E1 and E2 are fixed as in release 1.4, with the same RTL change. As
  there, the data words of a packet that waits at a line start without a
  credit move one every two cycles. The lockstep comparison with release
  1.2's RTL found no output that differs in any cycle of the eleven earlier
  bench runs.
- E4, a header without `pix_in_eof` followed by a pixel at a line start
  without a credit, behaves as on release 1.4 (section Errata of releases
  1.1, 1.2 and 1.3 above).

The chip top takes the views again:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.5
   * - ``views/bodrog_tmo_1g25.lef``
     - unchanged from release 1.2
   * - ``views/bodrog_tmo_1g25_slow.lib``, ``views/bodrog_tmo_1g25_fast.lib``
     - take: the setup requirements of `pix_in_sof` (12.8 ps at SS),
       `pix_in_cfg` and `pix_in_valid` rose a little, and their hold
       requirements rose, `pix_in_sof`'s by up to 41.8 ps at SS and 16.2 ps
       at FF, since the fix gives these pins a shorter path into the head.
       All other tables are within 1 ps of release 1.2's
       (``views/changes_from_1_2.tsv`` lists each with its cause). A top
       closed with release 1.2's models must time these pins' hold again.
   * - GDS, netlists, SPEF, SDC, scan description
     - take from ``make grade-views`` (``build/eco_1g25/views/``)

The clock is release 1.2's, read from the routed layout's extracted
timing: mean arrival at the registers 218.2 ps at SS and 147.6 ps at FF,
skew 27.4 ps, port registers within 17.8 ps of the mean. Power on the
workload at 800 ps stays 80.7 mW at TT.

Release 1.6
-----------

Release 1.6 is the low-power revision of the 1.125 GHz block (a clock gate
per SRAM, reads of the four vertex banks) with the E1 and E2 fix, laid out
afresh at 800 ps from synthesis up (record ``runs/signoff_11.rst``, Sign-off
11). It drops into the place of releases 1.5 and 1.2:

- The pins, their order and shapes, and the die and core are those of
  release 1.2; the sign-off's frozen check compares them with release 1.2's
  final layout, and the abstract ``views/bodrog_tmo_1g25_lp.lef`` is
  byte-identical to ``views/bodrog_tmo_1g25.lef``. The nine SRAMs stand in
  the same places.
- The function, the latency of 18 cycles, every port's behaviour in every
  cycle, the packets, the firmware sequence, scan in 8 chains at 100 MHz
  with the SRAM enables held off in shift, and the port budgets (400 ps
  west, 356 ps north, 578 ps east, from the mean clock arrival) are release
  1.5's. E1 and E2 are fixed as there; E4 behaves as on release 1.5.

The chip top takes the release's own views:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.6
   * - ``views/bodrog_tmo_1g25_lp.lef``
     - equal to release 1.2's and 1.5's
   * - ``views/bodrog_tmo_1g25_lp_slow.lib``, ``views/bodrog_tmo_1g25_lp_fast.lib``
     - take: a new layout, so every arc is new; the cell is still named
       ``bodrog_tmo``. At the chip's operating point 81 figures a corner
       moved by more than 1 ps from release 1.5's, each listed with its
       cause in ``views/changes_from_1_5.tsv`` (below)
   * - GDS, netlists, SPEF, SDC, scan description
     - take from ``make grade-lp-views`` (``build/1g25_lp/views/``)

Clock insertion, from its sign-off and the own routed clock check:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers
     - 218.0 ps (release 1.5: 218.2)
     - 171.6 ps (172.1)
     - 147.2 ps (147.6)
   * - skew at the registers
     - 18.9 ps (27.5)
     - not reported
     - 17.0 ps, own check
   * - port registers from the mean arrival
     - 6.5 ps, own check (17.9)
     - not reported
     - 8.0 ps, own check

The mean is release 1.2's within 0.5 ps at each corner, so a top balanced
to release 1.5 keeps its balance. The output queue's registers that
capture `pix_out_ready` now arrive within 4 ps of the mean at both corners
(on release 1.5 they were later than the mean at FF).

Ports that moved, for a top closed with release 1.5's models (each figure
at the 4 fF load and the BUFx2 driver of the SDC):

- `pix_out_ready`: the hold requirement at FF is 110.14 ps falling and
  107.95 ps rising, both under release 1.5's 111.33 and 117.40 ps, so the
  top's hold margin there does not shrink. The setup requirement rose by up
  to 13.2 ps at FF and 17.5 ps at SS: the block uses all but 4.6 ps of its
  578 ps budget at SS, against 24.5 ps on release 1.5. A top that delivers
  the pin within the budget is unaffected; one that counted on release
  1.5's slack must time it again.
- Grid inputs and `pix_in_cfg`: hold requirements up by as much as 15.1 ps
  at FF (40.4 ps at SS), setup requirements down by about as much; their
  capture registers are clocked nearer the mean. A top closed with release
  1.5's models must time these pins' hold again.
- `pix_in_eol`, `pix_in_valid`, `pix_in_sof`, `pix_in_eof`, `pix_in_data`:
  moved both ways by up to 36.8 ps at FF (82.0 ps at SS, `pix_in_eol`'s
  setup requirement, lower) with this RTL's head.
- Outputs: every `pix_out_*` output but `pix_out_valid` leaves the block 1
  to 18 ps earlier; `pix_out_valid` 4.5 ps later at FF and 12.4 ps at SS;
  `pix_in_ready` up to 16 ps earlier; `grid_ready` up to 27.5 ps later at FF
  and 64.3 ps at SS (its early figure), with 116 ps of its 356 ps budget
  left at SS; the scan outputs 36 to 40 ps earlier at FF.
- `clk`: the model's insertion delays moved with the narrower skew (min
  +11.4 ps, max -3.5 ps at FF).

Every moved figure stays within the block's budgets; the boundary check
found the models within 0.69 ps of the block on every timed port.

Power on the workload at 800 ps, TT: 60.73 mW (release 1.5: 80.67 mW), of
which 42.58 mW the SRAMs (each at the specification's 3.34 mW plus its
view's clock pin, 0.14 to 1.97 mW behind its clock gate) and 1.23 mW
leakage. The static drop of the worst rail is 1.04% (7.3 mV), fed at the
same 11 M9 pins of each net, against the 2.25% that the chip grid's 0.75%
leaves; the block's own target is 2.25%.

Release 1.8
-----------

Release 1.8 is the low-power revision of the 1.125 GHz block with the fixes
of E1, E2, E5 and E6, laid out afresh at 889 ps from synthesis up (record
``runs/signoff_12.rst``, Sign-off 12). It drops into the place of releases
1.1 and 1.4:

- The pins, their order and shapes, and the die and core are those of
  release 1.1; the sign-off's frozen check compares them with release 1.1's
  final layout, and the abstract ``views/bodrog_tmo_lp.lef`` is
  byte-identical to ``views/bodrog_tmo.lef``. The nine SRAMs stand in the
  same places.
- The function, the latency of 18 cycles, the packets, the firmware
  sequence, scan in 8 chains at 100 MHz with the SRAM enables held off in
  shift, and the port budgets are release 1.4's. Frames whose last grid cell
  is 1 to 9 pixels wide now stream at one pixel per cycle, and a LUT word
  caught by a reset as it leaves S11 is lost (section Errata).

The chip top takes the release's own views:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.8
   * - ``views/bodrog_tmo_lp.lef``
     - equal to release 1.1's and 1.4's
   * - ``views/bodrog_tmo_lp_slow.lib``, ``views/bodrog_tmo_lp_fast.lib``
     - take: a new layout, so every arc is new; the cell is still named
       ``bodrog_tmo``. At the chip's operating point 159 figures moved by
       more than 1 ps from release 1.4's, each listed with its cause in
       ``views/changes_from_1_4.tsv``
   * - GDS, netlists, SPEF, SDC, scan description
     - take from ``make views`` (``build/lp/views/``)

Clock insertion, from its sign-off and the own routed clock check:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers
     - 223.3 ps (release 1.4: 223.6)
     - 176.3 ps
     - 151.7 ps (151.2)
   * - skew at the registers
     - 18.2 ps (21.4)
     - not reported
     - not reported
   * - port registers from the mean arrival
     - 5.9 ps (10.9)
     - not reported
     - not reported

The mean is within 10 ps of release 1.1's (215.8 and 145.8 ps), as the
low-power revision's is, so a top balanced to release 1.1 or 1.4 keeps its
balance.

Ports that moved, for a top closed with release 1.4's models:

- `pix_in_sof`, `pix_in_cfg`, `pix_in_valid`, `pix_in_eof`: the head's row
  check with the E1 and E2 fix is synthesized with the head, where release
  1.4 took it through spare cells. `pix_in_sof`'s setup requirement fell by
  up to 107.5 ps at SS; the others moved both ways by up to 46.5 ps at SS.
- Outputs: every `pix_out_*` output leaves the block 8 to 20 ps earlier at
  FF (26 to 41 ps at SS), and the scan outputs 58 ps earlier at FF.
- Grid and pixel inputs: moved both ways by up to 42.4 ps at SS (18.7 ps at
  FF) with the new placement; `grid_ready` up to 48.3 ps earlier at SS.
- `clk`: the model's insertion delays moved by up to 9.7 ps.

Every moved figure stays within the block's budgets, and the boundary check
found the models within 0.94 ps of the block on every timed port.

Power on the workload at 889 ps, TT: 54.97 mW (release 1.4: 54.7 mW), of
which 38.38 mW the SRAMs and 1.22 mW leakage. The static drop of the worst
rail is 1.03% (7.2 mV), fed at the same 11 M9 pins of each net, against the
block's own target of 2.25%.

Release 1.7
-----------

Release 1.7 is the same RTL as release 1.8 laid out afresh at 800 ps
(record ``runs/signoff_13.rst``, Sign-off 13). It keeps the pins, pin order,
shapes, die, core and SRAM places of release 1.2, which the sign-off's
frozen check compares, and ``views/bodrog_tmo_1g25_lp.lef`` is
byte-identical to release 1.2's and 1.6's. The function, latency, packets,
firmware sequence, scan and port budgets are release 1.6's, with E5 and E6
mended as on release 1.8.

The chip top takes the release's own views: ``views/bodrog_tmo_1g25_lp.lef``,
``views/bodrog_tmo_1g25_lp_slow.lib`` and ``_fast.lib``, and the rest from
``make grade-lp-views`` (``build/1g25_lp/views/``). 154 figures of its
models moved by more than 1 ps from release 1.6's, each listed with its
cause in ``views/changes_from_1_6.tsv``; the boundary check found the models
within 0.58 ps of the block.

Clock insertion, from its sign-off: mean arrival at the registers 214.8 ps
at SS, 168.9 ps at TT and 144.9 ps at FF (release 1.6: 218.0, 171.6 and
147.2 ps), skew 19.2 ps and port registers within 6.2 ps of the mean at SS.
The FF mean is 2.8 ps before release 1.2's, where the grade's bar allows 10
ps before and 2 ps after, so a top balanced to release 1.2's mean keeps its
balance.

`pix_out_ready`'s hold requirement at FF is 105.87 ps falling and 104.24 ps
rising, against release 1.6's 110.14 and 107.95 ps, so a top with 5.6 ps of
hold at that pin keeps it. Two SLVT buffers stand at the pin ahead of its
port buffer. Its setup requirement at SS is 7.53 ps (falling) and 9.87 ps
(rising) later than release 1.6's, within the 578 ps budget that the block
is signed off against. The other moved ports: the clock's minimum insertion
in the models is 13.2 ps earlier at FF and 17.1 ps at SS (its maximum within
1.4 ps); the pixel outputs leave the block 1 to 8 ps later at FF, and
between 11.5 ps earlier (`pix_out_data`) and 10.2 ps later (`pix_out_sof`)
at SS; the scan outputs up to 73 ps later at SS; `grid_ready` up to 95 ps
and `pix_in_ready` up to 32 ps earlier at SS; and the grid and pixel inputs
moved both ways by up to 56.5 ps at SS (`pix_in_data`).

Power on the workload at 800 ps, TT: 61.72 mW (release 1.6: 60.73 mW), of
which 42.58 mW the SRAMs and 1.26 mW leakage. The static drop of the worst
rail is 0.94% (6.6 mV), against the block's own target of 2.25%.

Hand-off views
--------------

``make views`` writes every view of release 1.8 from the final layout into
``build/lp/views/`` (``make grade-lp-views``: release 1.7's, into
``build/1g25_lp/views/``), and ``make release-views`` copies the abstract
and the two timing models to ``views/``. The timing models and the SPEF are of
the same wires that sign-off timed, because the final stage extracts with
sign-off's own extractor.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - how it is made
   * - layout
     - ``bodrog_tmo.gds``
     - all
     - KLayout merges the final DEF with the kit's cell GDS
       (``scripts/def2gds.py``). The SRAMs are empty cells, since the kit
       has no layout for them.
   * - abstract
     - ``bodrog_tmo.lef``
     - all
     - The layout tool's abstract writer, then
       ``flow/abstract_obstructions.py``, which adds the cut layers and the
       cells' base layers to the obstructions. Every layer is covered over
       the whole block but for the pins themselves: a test top routed with
       the obstructions cut open around the pins found no access point on
       `clk`, and routed all 236 signal nets with full cover.
   * - timing model
     - ``bodrog_tmo_slow.lib``, ``bodrog_tmo_fast.lib``
     - SS, FF
     - One session a corner with only that corner's libraries
       (``flow/timing_view.tcl``), reading the final SPEF and
       ``constraints/func.sdc`` without its ``set_driving_cell`` lines.
       ``flow/liberty_figures.py`` then sets the area to the die's
       footprint and the leakage to that session's power report.
   * - netlist
     - ``bodrog_tmo.v``, ``bodrog_tmo_physical.v``
     - all
     - Both scan-inserted, from the final database (``flow/views.tcl``).
       The first leaves out taps, fillers and decaps. The second keeps them
       with their supply connections, for LVS at the top.
   * - parasitics
     - ``bodrog_tmo.spef``
     - SS and FF
     - OpenROAD's extractor on the final DEF with the kit's rules
       (``flow/extract.tcl``). ASAP7 has one set of extraction rules, so one
       file serves both corners.
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - all
     - The sources, as signed off. They call sign-off's budget helper
       (``at_mean_arrival``) to find the reference register.
   * - constraints after the tree
     - ``bodrog_tmo_func_slow.sdc``, ``_func_fast``, ``_shift_slow``,
       ``_shift_fast``
     - SS, FF
     - Written by ``flow/views.tcl`` for each mode and corner, with each
       port budget's reference register resolved at that corner, so they
       need no helper. The script reads the final SPEF first, as sign-off
       does, though the layout tool's timer can still pick another register
       about as near the mean (up to 0.7 ps apart in arrival).
   * - scan description
     - ``bodrog_tmo_scan.json``
     - n/a
     - ``flow/scan_description.py`` traces the chains in ``bodrog_tmo.v``
       and gives each chain's flops in shift order, its length, whether its
       output is inverted, and the shift mode's settings.

The timing models are written in the functional mode, where the scan
inputs are held at 0 and the scan outputs are only bounded to one period.
They do not time scan shift, which the top times with the shift SDC, the
netlist and the SPEF.

The views were checked as follows:

- GDS. Sign-off found no wire, via, pin or cell of the database missing
  from the GDS. Its DRC deck ran 258 rules and its LVS traced 35,911 nets
  with no open and no short (limits of both below).
- SPEF. The final stage's SPEF equals sign-off's ``SS.spef`` but for the
  date line, and sign-off's ``SS.spef`` and ``FF.spef`` are identical
  (compared on the files of the run above).
- Timing models. ``make check-boundary-timing`` puts each model into a
  wrapper under the functional SDC, with every port budget moved from its
  reference register to the clock port, and compares the port slacks with
  the block's own on sign-off's database at SS and FF. A port passes within
  2 ps. ``make test-boundary-timing`` checks that a model with one arc
  removed, or with one arc 20 ps slower, fails. On the release 1.1 layout
  every timed port agreed within 0.42 ps at SS and FF
  (``runs/signoff_6.rst``), and both bad models failed.
  ``make compare-views`` holds the models to release 1.0's (section
  Release 1.1). The check counts
  each budget from the reference register's late arrival on max paths and
  its early arrival on min paths, as sign-off's timer does.
- Abstract. ``flow/abstract_obstructions.py`` fails if a signal pin does not
  sit on exactly one edge, on that edge's layer, or if an obstruction covers
  a pin. The boundary check also fails on a pin that the LEF and a model do
  not share.
- Scan description. The traced chains must have the lengths that the
  stitcher reported, and hold every flop of the netlist.
- Netlist. Sign-off's equivalence and gate-level checks ran on the netlist
  that it wrote from the same final DEF, not on the view file itself.

Placement and pins
------------------

- The macro is a 3:2 rectangle, wider than tall. Pixel inputs are on the
  west edge, pixel outputs on the east edge, the grid link on the north
  edge, and clock, reset and scan on the south edge. The clock pin enters
  through the channel between LUT banks 2 and 3, so the tree is rooted near
  the centre.
- Signal pins are on M4 at the west and east edges and on M5 at the north
  and south edges. Signals route on M2 to M7 inside the macro (M7 is the
  specification's top signal layer), and M8 and M9 carry only the power
  mesh.
- The abstract obstructs every layer that the block uses, up to M9, so the
  top routes nothing across the macro. Pin buses are placed by the layout
  tool and are not in index order.

Positions are pin centres from the die's lower left corner.

.. Generated by scripts/pin_table.py from the final DEF of commit 85595a0 (build/flow/final/bodrog_tmo.def).

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - side
     - layer
     - position (um)
   * - `pix_in_valid`
     - input
     - west
     - M4
     - y 62.22
   * - `pix_in_sof`
     - input
     - west
     - M4
     - y 62.32
   * - `pix_in_ready`
     - output
     - west
     - M4
     - y 62.41
   * - `pix_in_eol`
     - input
     - west
     - M4
     - y 62.51
   * - `pix_in_eof`
     - input
     - west
     - M4
     - y 62.60
   * - `pix_in_data[0:35]`
     - input
     - west
     - M4
     - y 62.70 to 66.06, out of index order
   * - `pix_in_cfg`
     - input
     - west
     - M4
     - y 66.16
   * - `grid_data[0:127]`
     - input
     - north
     - M5
     - x 19.88 to 228.01, out of index order
   * - `grid_eol`
     - input
     - north
     - M5
     - x 31.31
   * - `grid_valid`
     - input
     - north
     - M5
     - x 31.50
   * - `grid_sof`
     - input
     - north
     - M5
     - x 35.05
   * - `grid_ready`
     - output
     - north
     - M5
     - x 35.15
   * - `pix_out_data[0:35]`
     - output
     - east
     - M4
     - y 87.18 to 91.02, out of index order
   * - `pix_out_ready`
     - input
     - east
     - M4
     - y 91.60
   * - `pix_out_valid`
     - output
     - east
     - M4
     - y 91.88
   * - `pix_out_sof`
     - output
     - east
     - M4
     - y 92.65
   * - `pix_out_status`
     - output
     - east
     - M4
     - y 92.84
   * - `pix_out_eof`
     - output
     - east
     - M4
     - y 93.04
   * - `pix_out_eol`
     - output
     - east
     - M4
     - y 93.13
   * - `scan_in[0:7]`
     - input
     - south
     - M5
     - x 2.22 to 27.08, in index order
   * - `scan_out[0:7]`
     - output
     - south
     - M5
     - x 25.93 to 26.70, in index order
   * - `scan_en`
     - input
     - south
     - M5
     - x 28.43
   * - `rst_n`
     - input
     - south
     - M5
     - x 28.52
   * - `clk`
     - input
     - south
     - M5
     - x 103.98
   * - `VSS`
     - inout
     - over the die
     - M9
     - x 4.16 to 220.16, 11 shapes
   * - `VDD`
     - inout
     - over the die
     - M9
     - x 6.76 to 222.76, 11 shapes

The supply pins are the M9 straps, 11 for each of `VDD` and `VSS`, each
1.6 um wide and running from y 2.15 to 151.21 um. Straps of one net are
21.6 um apart.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the macro's registers, so
the top must balance its own clock tree against the macro's insertion
delay, which the Liberty models carry on `clk`. The budgets assume that
every input is driven by a `BUFx2_ASAP7_75t_R` and every output drives
4 fF. The models are written without the driving cell, so the top's own
drivers apply. The clock-to-output arcs carry no OCV derate, while the
setup and hold checks carry theirs: the top derates the block's arcs as it
derates any cell (5% on SS and FF).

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

The minimum delay of every port is 0. `pix_out_ready` reaches only the
output queue's registers at the east edge, and `pix_in_ready` is one gate
after registers at the west edge. No path crosses the macro from an input
to an output. The worst setup path at SS is from `pix_out_ready` into the
output queue, at +32.8 ps, and the worst output hold at FF is +48.5 ps at
`pix_out_data[10]`.

In shift mode every port has 4 ns of input or output delay, with a
minimum of 0.

Clock
-----

One clock, `clk`, runs at 889 ps (800 ps in the 1.25 GHz grade, section The
1.25 GHz grade) in functional mode and 10 ns in scan
shift. The tree is built from SLVT buffers, with a BUFx24 root at the
pin. The clock must run during reset.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers (sign-off)
     - 215.8 ps
     - 170.0 ps
     - 145.8 ps
   * - latest register clock, 5% late derate (own check)
     - 262 ps
     - not measured
     - 183 ps
   * - skew at the registers (sign-off)
     - 17.2 ps
     - not reported
     - not reported
   * - clock slew at the registers, worst (sign-off)
     - not reported
     - 26.9 ps
     - not reported

The top balances its tree to the mean arrival, which is the point that the
port budgets count from. At SS the registers on port paths lie within
7.4 ps of that mean when the scan ports are counted, and within 4.5 ps for
the functional ports, so every port sees nearly the same clock. The latest
register clock is from the project's own clock tree check on the same
layout, recorded in ``runs/clock_tree_hold.rst`` (Clock tree and hold
buffers, section Results).

Reset
-----

`rst_n` is active low and asynchronous at the pin. It goes only to the
first stage of a two-flop synchronizer (`tmo_reset_sync`), whose output
resets the design synchronously (see :doc:`plan`, section Reset). Reset
therefore needs a running clock, and it asserts and releases two to three
cycles after the pin. This is the block's one clock domain crossing, and it
is listed as a synchronizer in the sign-off configuration. The pin's wire
is held to one period (889 ps, 800 ps in the 1.25 GHz grade) with clock
latency ignored, and hold is not timed. `rst_n` must be held low for at
least three periods of the running clock, in functional and shift mode
alike.

During reset `pix_in_ready`, `grid_ready` and `pix_out_valid` are low.
After reset every unit is in bypass and statistics are off. The curve
tables, the LUT and the grid buffer have no reset.

Scan
----

Eight chains run from `scan_in[i]` to `scan_out[i]`, stitched by location
after placement, in bands across each chain's strip with the flops of one
clock gate together. In the build of commit 85595a0 chains 0, 1, 3, 5 and 7
hold 1,029 flops and chains 2, 4 and 6 hold 1,028, 8,229 in all (the
stitcher's report in that build's placement log and the scan
description). Each chain
inverts at every flop, so a chain's output is its input, delayed by its
length and inverted when the length is odd. The scan description gives the
order and the inversion of each chain.

- `scan_en` is active high. It also drives the test enable of every clock
  gate, and it is buffered inside the block (659 buffers to 8,720 pins,
  the nine inverters of the SRAM enable gates among them).
- Shift mode (``constraints/shift.sdc``) runs `clk` at 10 ns with
  `scan_en` held at 1 and 4 ns budgets on every port. The scan description
  holds `rst_n` high during shift, as the project's shift simulation does.
- In functional mode `scan_en` and `scan_in` are held at 0.
- While `scan_en` is high, every SRAM's `ce_in` and `we_in` are held at 0,
  so shift neither reads nor writes the nine macros. The shift simulation
  of the routed netlist saw both pins low in all 2,314 shift cycles on
  every macro, where release 1.0 had `ce_in` high in 150 to 643 of them
  and `we_in` in 57 to 1,683.
- The block has no test-mode pin, so a capture cycle is a functional cycle.
  With `scan_en` low, each macro takes the enables, address and data that
  the loaded registers select, and may be read or written at any word.
  Scan test can therefore still change the LUT and the grid buffer, and
  firmware must reload them after scan test, as it does after reset. A
  pattern that loads a macro's enable registers with 0 leaves it unchanged.
- The kit's SRAM model gives unknown read data after an edge with `ce_in`
  low, so the first capture cycle after shift reads unknown data in
  simulation.

Spare cells
-----------

48 groups of spare cells stand in the free sites that the 1.0 placement
left, spread over each unit's cells by k-means (``flow/spare_sites.py``):
14 groups among the tone unit's cells, 13 in the local unit, 12 in the
gamut unit (in the LUT channels too), 5 in statistics, 2 in the head and 2
at the output queue. The enable copies and the reset synchronizer have
none of their own; their farthest cells lie 19.8 and 30.5 um from the
nearest spare cell. ``runs/spare_cells.png`` shows the groups framed and
numbered.

.. list-table::
   :header-rows: 1

   * - cells of group NN
     - kind
   * - ``spare_NN_00``, ``_01``
     - NAND2x1
   * - ``spare_NN_02``, ``_03``
     - NOR2x1
   * - ``spare_NN_04``, ``_05``
     - INVx1
   * - ``spare_NN_06``
     - INVx4
   * - ``spare_NN_07``
     - BUFx2
   * - ``spare_NN_08``
     - BUFx6f
   * - ``spare_NN_09`` to ``_12``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
   * - ``spare_NN_13``
     - AO22x1, a mux with one of the group's inverters on the selects (the
       kit has no mux cell)
   * - ``spare_NN_14``
     - SDFHx1 scan flop, clock tied low, on no chain
   * - ``spare_NN_tie0``, ``_tie1``
     - TIELOx1, each tying half of the group's inputs (nets
       ``spare_NN_low0`` and ``_low1``)

All are RVT. The 816 cells take 88.9 um2, 1.5% of the cell area of release
1.0, and leak about 53 nW at TT by the Liberty (about 0.005% of the
block's leakage); sign-off's power figure holds them. Every output is open.
A metal fix cuts the tie connection of the inputs it uses and routes to
them on M2 and up.

Power and supply
----------------

Sign-off ran the power on the bench's ``workload`` test at 889 ps, at TT
with extracted wires, and the static IR drop at that power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total power, TT
     - 72.4 mW
   * - of which the nine SRAMs
     - 55.5 mW, estimated
   * - of which leakage
     - 1.22 mW, the spare cells about 53 nW of it
   * - clock network
     - 4.5 mW
   * - static drop, worst rail (VDD)
     - 2.30% (16.1 mV) of the specification's 3%
   * - static drop, VSS
     - 1.92% (13.5 mV)

The SRAM figure is the view's own internal power on the workload,
28.5 mW in all, plus the specification's 3 mW for each macro, which
sign-off adds. The SRAMs' view also gives 1.16 mW of the leakage
(sign-off's per-instance power report of the same run).

Sign-off fed each net as an ideal source at its 11 M9 pin shapes. The drop
inside the block therefore leaves 0.70% of the 3% (4.9 mV at 0.7 V) for
the chip's own grid down to these pins. The worst spot is a clock buffer at
(160.3, 55.9) um, in the LUT channel of banks 4 and 5, where the gamut
unit's logic stands densest.

Stream rules
------------

- A pixel takes 18 cycles from input to output with `pix_out_ready` high.
  Downstream sync timing must be delayed by the same amount.
- The source must hold an offered word at `pix_in` until it is taken.
- Configuration packets are sent between frames. The block holds
  `pix_in_ready` low after each packet, and after each frame while
  statistics are on, for the enabled cycles given in :doc:`plan`, section
  Head.
- The fabric sends one whole grid for each frame in which the local unit is
  active, in order, and none for other frames. The first grid after reset
  may follow stray words, which are discarded up to the first `grid_sof`.

Firmware sequence
-----------------

After every reset and after every scan test, firmware brings the block up
in this order:

1. Release `rst_n` with the clock running, and wait for `pix_in_ready`.
2. Send the curve, 129 knots, as one packet to target 2 (:doc:`interface`,
   section Configuration packets). It takes effect at the next frame's
   first pixel (:doc:`plan`, section Tone unit).
3. Load the LUT as 8 packets of 729 data words to target 3, one for each
   bank, each starting at address 0.
4. Set the modes with a packet to target 1. The tone, gamut and statistics
   enables take effect between the pixels around the packet, and the local
   unit's enable at the next frame start (:doc:`plan`, section Local unit).
5. Let the fabric start the grid link for the first frame in which the
   local unit is active (:doc:`interface`, section Grid link).

The histogram packet follows each frame's last pixel while statistics are
on.

Not checked, or resting on estimates
------------------------------------

- The SRAMs have a typical view only. Every path through them takes a 10%
  derate at every corner and is an estimate, and so is their power, which
  rests on the specification's 3 mW a macro.
- Sign-off's DRC deck ran on 77 of the die's 384 windows, drawn at random,
  and left unjudged 35,494 markers in 13 rules that stock blocks break too.
  ``runs/signoff_3.rst`` (Third whole sign-off) notes the same sampling.
- LVS traces metal and vias to the cells' pins only. ASAP7 has no device
  deck, and the SRAMs are black boxes taken as their LEF pins in DRC and
  LVS.
- The IR drop is static, with ideal supplies at the M9 pins. Current
  density is not judged, and glitch power is left out of the workload's
  power.
- The kit has no antenna rules, so the abstract carries no antenna figures.
- Sign-off's equivalence of the routed netlist with the RTL ran with
  `scan_en` at 0 only, and 474 of 8,229 register next states rest on 64
  random runs of 20,000 cycles rather than a proof. With `scan_en` at 0 the
  SRAM enable gates pass their enables, so these checks do not see the
  gating; the shift simulation of the routed netlist and the bench's
  `scan` run check it.
- The bench's `scan` run sees a dropped LUT load through the ports. It
  cannot see a read in shift, or a write enable left free while the chip
  enable is held, and it does not exercise the grid buffer's gate, which
  is the same wrapper; the shift simulation samples all nine macros.
- The shift simulation samples both pins once a cycle with one random
  pattern, and does not simulate the capture cycles.
