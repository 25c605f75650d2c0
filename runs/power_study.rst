Power study of release 1.1
==========================

Release 1.1 signed off at 72.38 mW on the bench's ``workload`` test at
889 ps, TT (:doc:`signoff_7`). The low-power revision must reach 58.0 mW on
the same test, 14.4 mW less. We broke sign-off's per-instance power report
of that run down by unit and by kind, priced the two planned changes from
the SRAM view and the simulated activity, and timed the paths that the
choice of where to decide the tetrahedron would lengthen.

Run
---

Both steps read the sign-off folder of :doc:`signoff_7`
(``build/release_1_1/src/build/signoff/bodrog_tmo``) and change nothing in
it:

.. code-block:: text

   python3 scripts/power_by_unit.py build/release_1_1/src/build/signoff/bodrog_tmo
   SIGNOFF_DIR=build/release_1_1/src/build/signoff/bodrog_tmo \
   SDC=build/release_1_1/src/constraints/func.sdc \
   openroad -no_splash -exit -threads 2 scripts/gamut_paths.tcl

``scripts/power_by_unit.py`` takes each instance's figures from
``power/instances.tsv`` and adds the 3 mW per SRAM of
``power.macro_mw``. Cells with a hierarchical name belong to their unit.
The synthesized logic, repair buffers and port buffers carry no such name,
so each is given the unit of the cells it drives (or of its drivers, where
it drives only ports). Clock tree cells are the buffers found by tracing
``clk`` through buffers and clock gates, and a flop counts as gated when
its clock net leads back to an ICG. Repair buffers are the cells named
``rebuffer*``, ``fanout*``, ``load_slew*`` and ``clkgate_enable*``, hold
buffers ``hold*`` and port buffers ``input*`` and ``output*``.

The script exits non-zero when a table misses sign-off's ``power_mw`` by
more than 0.01 mW, when an SRAM's clock pin and other pins do not give the
instance's internal power within 0.01 uW, and on a missing file or a line
it cannot read. On a copy of ``instances.tsv`` cut off in the middle of a
line it stopped at that line, and on one cut at a line boundary it
reported the units' sum against ``power_mw``. Both of its tables add up to
72.382 mW, and no cell with power was left in "others".

The timing session reads the kit's SS views as sign-off's own SS session
does (its patched sequential views included), the final ODB, the SS SPEF
and the release's ``func.sdc``, with propagated clocks and OCV. It gives
the same slacks as sign-off's ``sta.tsv`` on the endpoints compared
(``address_s11[7]`` of bank 4 +122.7 ps, ``ce_in`` of bank 0 +476.2 ps,
``weight_s14[1][7]`` +93.5 ps).

Power by unit and kind
----------------------

Power by unit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - SRAMs (mW)
     - cells (mW)
     - total (mW)
     - share (%)
   * - input/head
     - 0.000
     - 0.426
     - 0.426
     - 0.6
   * - statistics
     - 0.000
     - 0.475
     - 0.475
     - 0.7
   * - tone
     - 0.000
     - 2.300
     - 2.300
     - 3.2
   * - grid buffer
     - 6.160
     - 0.026
     - 6.186
     - 8.5
   * - local
     - 0.000
     - 4.143
     - 4.143
     - 5.7
   * - gamut
     - 49.377
     - 5.893
     - 55.271
     - 76.4
   * - output queue
     - 0.000
     - 0.403
     - 0.403
     - 0.6
   * - enable copies
     - 0.000
     - 0.013
     - 0.013
     - 0.0
   * - reset
     - 0.000
     - 0.004
     - 0.004
     - 0.0
   * - clock tree
     - 0.000
     - 3.161
     - 3.161
     - 4.4
   * - spare cells
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - others
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 55.537
     - 16.845
     - 72.382
     - 100.0

Power by kind
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share (%)
   * - SRAM
     - 55.537
     - 76.7
   * - flops behind a clock gate
     - 4.595
     - 6.3
   * - flops without a clock gate
     - 2.106
     - 2.9
   * - clock tree
     - 3.154
     - 4.4
   * - clock gates
     - 1.334
     - 1.8
   * - repair buffers
     - 1.416
     - 2.0
   * - hold buffers
     - 0.093
     - 0.1
   * - port buffers
     - 0.099
     - 0.1
   * - other logic
     - 3.986
     - 5.5
   * - leakage
     - 0.062
     - 0.1
   * - total
     - 72.382
     - 100.0

SRAMs (mW)
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - clock pin
     - other pins
     - switching
     - leakage
     - adder
     - total
     - report without adder
   * - u_gamut.g_bank[0].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0175
     - 0.1289
     - 3.0000
     - 6.1727
     - 3.1727
   * - u_gamut.g_bank[1].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0161
     - 0.1289
     - 3.0000
     - 6.1713
     - 3.1713
   * - u_gamut.g_bank[2].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0161
     - 0.1289
     - 3.0000
     - 6.1713
     - 3.1713
   * - u_gamut.g_bank[3].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0161
     - 0.1289
     - 3.0000
     - 6.1713
     - 3.1713
   * - u_gamut.g_bank[4].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0208
     - 0.1289
     - 3.0000
     - 6.1760
     - 3.1760
   * - u_gamut.g_bank[5].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0153
     - 0.1289
     - 3.0000
     - 6.1705
     - 3.1705
   * - u_gamut.g_bank[6].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0168
     - 0.1289
     - 3.0000
     - 6.1720
     - 3.1720
   * - u_gamut.g_bank[7].u_bank.u_sram.u_ram
     - 3.0259
     - 0.0004
     - 0.0171
     - 0.1289
     - 3.0000
     - 6.1723
     - 3.1723
   * - u_local.u_grid_buffer.u_ram
     - 3.0259
     - 0.0004
     - 0.0047
     - 0.1289
     - 3.0000
     - 6.1599
     - 3.1599

SRAM enable duty (%)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - ce_in
     - we_in
   * - u_gamut.g_bank[0].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[1].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[2].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[3].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[4].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[5].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[6].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_gamut.g_bank[7].u_bank.u_sram.u_ram
     - 81.8
     - 0.69
   * - u_local.u_grid_buffer.u_ram
     - 4.0
     - 0.06

The leakage row is the standard cells' own, and the SRAMs' leakage stands
in their rows.

Every macro's clock pin costs the same 3.026 mW. The view gives the clock
pin 1.345 pJ for each edge with no condition on ``ce_in`` or ``we_in``, so
a cycle with the macro deselected costs as much as a read. The grid
buffer is enabled in 4.0% of the cycles and pays the full clock power.
The eight LUT banks are enabled together for every pixel and every LUT
load, in 81.8% of the cycles.

The view also has internal power on ``addr_in`` and ``wd_in``, but it
stands in the bus groups, and the timer gives it to no bit. The "other
pins" column is therefore ``ce_in`` and ``we_in`` alone. Counted, the
buses would add about 0.27 mW for each bank and 0.18 mW for the grid
buffer, most of it on ``wd_in``, which follows ``data_s11`` on every
pixel.

Causes and planned changes
--------------------------

.. list-table::
   :header-rows: 1

   * - cause
     - mW
     - planned change
     - saving expected (mW)
   * - sign-off's 3 mW for each of the nine SRAMs
     - 27.00
     - none, the figure is the specification's
     - 0
   * - LUT bank clock pins, 8 x 3.026 mW
     - 24.21
     - a clock gate for each SRAM on its ``ce_in`` term, then LUT reads
       of only the four banks of the pixel's tetrahedron
     - 4.39 from the gate, 9.82 more from the reads
   * - grid buffer clock pin
     - 3.03
     - the same clock gate, which then opens only on the buffer's
       accesses
     - 2.90
   * - SRAM leakage, 9 x 0.129 mW
     - 1.16
     - none
     - 0
   * - flops behind a clock gate (gamut 2.05, local 1.01, tone 0.97)
     - 4.60
     - none. The tetrahedron reads also stop the S12 and S13 registers of
       the banks that are not read (0.59 mW today)
     - about 0.3, not counted below
   * - other logic (gamut 1.93, local 1.24, tone 0.59)
     - 3.99
     - none
     - 0
   * - clock tree
     - 3.15
     - none. The SRAM taps' nets switch with the duty once gated
     - about 0.09, not counted below
   * - flops without a clock gate (prefetch column queue 0.97, LUT
       banks' read hold and flags 0.44)
     - 2.11
     - none
     - 0
   * - repair buffers (gamut 0.84, tone 0.42)
     - 1.42
     - none
     - 0
   * - clock gates
     - 1.33
     - nine ICGs more, as large as those at S13 of each bank
     - none, they cost about 0.04

The saving of a clock gate is the clock pin's 3.026 mW times the share of
cycles in which ``ce_in`` is low, since the gated clock then carries one
rising and one falling edge only in enabled cycles. The ICG at S12 of each
bank, enabled by the same ``en & access_s11``, shows exactly that rate on
its output (1.84 x 10^9 edges per second against 2.25 x 10^9 on ``clk``).

With the tetrahedron reads each pixel enables four banks instead of eight.
The read share of ``ce_in`` (81.8% less the 0.69% of ``we_in``) halves
and the loads stay, so the mean duty of a bank falls to 41.3%. Because
every pixel reads exactly four banks, the sum over the eight banks is
exact, whatever the share of each bank on the workload.

.. list-table:: Expected power on the workload, TT
   :header-rows: 1

   * - design
     - power (mW)
     - against the goal of 58.0 mW
   * - release 1.1 (sign-off)
     - 72.38
     - 14.38 over
   * - clock gate for each SRAM
     - 65.08
     - 7.08 over
   * - clock gate for each SRAM and tetrahedron reads
     - 55.26
     - 2.74 under

Both changes are needed. In this view the tetrahedron reads save nothing
without the clock gates, because a deselected cycle costs the full clock
energy, and the gates alone leave 7.1 mW to find.

Every SRAM figure above is an estimate on the kit's fakeram view. The view
has a typical corner only and one flat energy for each clock edge, with no
split between read, write and deselected cycles, and sign-off adds the
specification's 3 mW to each macro whatever its activity. The saving
therefore rests entirely on the view's clock pin term, which is 38% of
the total, and on the duty of ``ce_in`` on this one workload. A compiled
SRAM would charge little for a deselected edge, so part of the gate's
saving would come from the tetrahedron reads alone, and its read and
write energies would decide the rest. Note also that a sign-off that
counted the bus pins would add about 2.3 mW, which the 2.74 mW of margin
would barely cover.

Timing for the tetrahedron decision
-----------------------------------

Every figure in this section is setup at SS in the func mode, from the
session above. Delays are counted from the launching register's output
and include the 5% late derate, and "levels" counts the cells between the
two registers. The worst path to each kind of endpoint of each bank is
given.

Paths from S10 into the LUT row:

.. list-table::
   :header-rows: 1

   * - bank
     - ``access_s11`` (ps, levels)
     - ``write_s11`` (ps, levels)
     - ``address_s11`` (ps, levels)
     - ``u_gate_s11`` ENA (ps, levels)
   * - 0
     - +240.5, 9
     - +305.2, 8
     - +170.7, 12
     - +257.0, 8
   * - 1
     - +238.0, 9
     - +291.0, 8
     - +174.3, 14
     - +255.3, 8
   * - 2
     - +364.1, 7
     - +401.6, 6
     - +181.8, 12
     - +367.7, 6
   * - 3
     - +367.0, 7
     - +404.5, 6
     - +191.1, 14
     - +371.8, 6
   * - 4
     - +310.6, 7
     - +362.4, 6
     - +122.7, 15
     - +240.4, 6
   * - 5
     - +217.9, 9
     - +285.5, 8
     - +142.4, 12
     - +219.7, 8
   * - 6
     - +252.9, 9
     - +316.3, 8
     - +134.7, 16
     - +206.9, 8
   * - 7
     - +294.6, 5
     - +382.5, 7
     - +171.5, 12
     - +253.0, 4

The access and write paths start at the local unit's S10 flags
(``u_local.flags_q[5]``), the address paths at the node index bits of
``u_local.payload_s10_q``. Adding slack and delay, an access path has 674
to 715 ps from the flag register's output to its end.

Paths in S11, onto the SRAM and the bank's later clock gates:

.. list-table::
   :header-rows: 1

   * - bank
     - ``ce_in`` (ps, levels)
     - ``u_gate_s12`` ENA (ps, levels)
     - ``u_gate_s13`` ENA (ps, levels)
   * - 0
     - +476.2, 3
     - +540.9, 2
     - +458.9, 3
   * - 1
     - +493.3, 3
     - +551.6, 2
     - +375.8, 5
   * - 2
     - +491.8, 3
     - +525.5, 2
     - +511.3, 2
   * - 3
     - +489.1, 3
     - +549.2, 2
     - +495.0, 2
   * - 4
     - +489.5, 3
     - +577.3, 2
     - +474.2, 2
   * - 5
     - +489.6, 3
     - +541.2, 2
     - +491.9, 2
   * - 6
     - +438.9, 5
     - +623.0, 2
     - +501.1, 3
   * - 7
     - +512.8, 3
     - +589.6, 2
     - +496.9, 3

Each worst path here starts at the bank pair's enable copy. A ``ce_in``
path has 637 to 686 ps from the copy's output, with the SRAM clocked
about 20 ps before the S12 gate in this report (bank 0: 151.8 ps against
171.9 ps after the edge, early derate). A new ICG enabled by
``en & access_s11`` and clocked 50 ps ahead of the registers at the SRAM
clock tap would see the ``u_gate_s12`` path against a clock 50 ps
earlier, so about +475 ps at worst (bank 2). If it took the tap buffer's
place at the output of ``clkbuf_1_0_0_clk``, which the clock reaches 86 ps
before the S12 gate of bank 0, it would still have about +440 ps.

The compare and select logic of today's S13 serves as the measure of what
the decision costs. Its worst paths start at a fraction bit of
``data_s13`` (bit 3):

.. list-table::
   :header-rows: 1

   * - part of the path to ``vertex_s14[2][14]``
     - delay (ps)
     - levels
   * - three 8-bit compares (to the last MAJx2)
     - 187
     - 7
   * - step select and bank decode (to the OR3 of the vertex's bank)
     - 191
     - 6
   * - fan-out buffer and 36-bit vertex select
     - 271
     - 4
   * - whole path, slack +95.4 ps
     - 649
     - 17

The path to ``weight_s14[1][7]`` (slack +93.5 ps, 22 levels, 667 ps)
shares the compares and then selects and subtracts the fractions. The
compares and the bank decode therefore take about 380 ps at SS, and 60 ps
more to spread the result along the 198.6 um of the LUT row, as the
fan-out buffer on this path did.

Where to decide
~~~~~~~~~~~~~~~

.. list-table:: Estimated worst slack after the change
   :header-rows: 1

   * - endpoint
     - decided before S11
     - decided in S11
   * - ``access_s11``
     - about +130 ps (380 ps of compares and decode, 100 ps into the
       register, 60 ps of spread, against 674 ps)
     - unchanged, +217.9 ps
   * - ``ce_in``
     - unchanged, +438.9 ps
     - about +100 ps (the same 440 ps and two AND gates of about 100 ps,
       against 637 ps)
   * - new SRAM clock gate ENA
     - about +475 ps
     - about +100 ps, or less if the gate takes the tap buffer's place
   * - ``u_gate_s12`` ENA
     - unchanged, +525.5 ps
     - about +150 ps, if it takes the decision as well

We recommend deciding the tetrahedron before S11. The compares then run
from ``u_local.payload_s10_q`` beside the address logic, and each bank's
``access_s11`` takes the result. The estimate leaves about +130 ps on the
access paths, above the row's worst today (the address paths, +122.7 ps),
which do not change. Every path that ends on the SRAM's early clock
(``ce_in`` and the new gate) stays two to five levels from a register, so
the SRAM's clock lead can grow without touching them. One registered bit
then drives ``ce_in``, the new gate, ``u_gate_s12`` and through
``read_s12`` ``u_gate_s13`` and the read hold, so the S12 and S13
registers of the banks that are not read stop with no further change.
Deciding in S11 puts the 13 levels of compares and decode onto ``ce_in``,
the new gate and ``u_gate_s12``, and the first two of these are clocked
ahead of the registers.

The bank's ``u_gate_s11`` can keep its present enable. With the decision
it would have about +90 ps (bank 7, 588 ps), to save about 0.07 mW on the
S11 address registers. ``u_gate_s13`` is unchanged either way, because
``read_s12`` registers the decision.

Not done
--------

- No RTL was changed, and nothing was synthesized, placed or signed off.
  Every saving and every slack after the change is an estimate from the
  release's own figures.
- The compares were not timed from ``payload_s10_q`` itself. The estimate
  takes the delay of the S13 logic, and the placement of the local unit's
  S10 registers against the LUT row may add wire.
- Hold on the changed paths, the FF corner and the shift mode were not
  looked at.
- The duty of each bank under tetrahedron reads was not simulated. Only
  the sum over the eight banks is exact.
