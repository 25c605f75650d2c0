Port requirements for release 1.6
=================================

Release 1.6 is a new layout of the 1.25 GHz grade that drops into the place
of release 1.5, so every port's timing can move. A chip top closed with
release 1.5's models has to know which ports moved and why. The table
comparison of ``make compare-views`` is meant for a metal-only ECO and
fails on any table that moved by more than 1 ps anywhere in its range. We
added a comparison of what the chip top actually sees at each port
(``scripts/compare_ports.py``), with a fault test, and ran it on the
models of releases 1.2, 1.4 and 1.5. Release 1.6's own views do not exist
yet, so it has not been run on them.

What is compared
----------------

For every port, at each corner, the comparison reads:

* for an input, the setup and hold requirement against ``clk``
  (``setup_rising`` and ``hold_rising``), for a rising and a falling data
  edge
* for an output, the clock-to-output delay of the late group (``max``) and
  of the early group, the one with an ``sdf_cond`` (``min``), rising and
  falling
* for ``clk``, the insertion delay of the model (``max_clock_tree_path`` and
  ``min_clock_tree_path``), because the chip top balances its tree to the
  block's clock arrival

The block limits ``min_pulse_width`` and ``minimum_period`` are left to the
table comparison. Any other timing type, a table that does not match its
template, or a value that is not a number fails the comparison.

Each figure is read at the chip's operating point, not as the worst value
over the table. The ports are driven by ``BUFx2_ASAP7_75t_R`` and outputs
are loaded with 4 fF in ``constraints/func.sdc``, and the chip top is timed
against the same driver and load. The worst value over a table is set by
the 320 ps slews and 92 fF loads at its far corner, which no port sees,
and two layouts can differ there by far more than at the real point, so
the explanation table would fill up with moves that the chip top never
sees. The make targets take the driver cell and the load from
``func.sdc``.

The driver's output slew is interpolated in its own transition tables
from a zero input slew, as the timer does for ``set_driving_cell``. Like
the timer, the late side of a figure sees the high end of a pin's
capacitance range and the early side the low end. Setup therefore uses a
late data slew against an early clock slew, and hold uses the reverse. An
output's load is the 4 fF plus the pin's own capacitance. To check this,
we timed a wrapper around release 1.5's models in OpenSTA with a
propagated clock, the same driver and load. The figures below agreed with
its library setup and hold times and its clock-to-output delays to
0.01 ps:

=============================  ==========  ===========
figure                         OpenSTA     comparison
=============================  ==========  ===========
FF, pix_out_ready hold_rise    117.396     117.40
FF, pix_out_ready hold_fall    111.331     111.33
FF, pix_in_sof hold_rise       90.774      90.77
FF, pix_out_sof max_fall       198.717     198.72
FF, pix_out_sof min_rise       188.606     188.61
SS, pix_out_ready setup_rise   -61.543     -61.54
SS, pix_out_ready hold_fall    145.015     145.01
SS, pix_in_sof hold_rise       88.372      88.37
=============================  ==========  ===========

That wrapper was run by hand and is not part of the project. The chip
top's own wire between the driver and the port is not modelled, so the
real slews are somewhat higher than these.

The bits of a bus share one row (``pix_in_data[*]``), which shows the bit
whose figure moved most and names it. Changes are rounded to 0.001 ps. A
port with no timing in either model (the scan inputs, ``scan_en`` and the
unused ``grid_data`` bits, 41 ports) is counted but not listed.

Bars
----

The comparison fails when:

* a figure bounded with ``--no-higher CORNER:PORT:QUANTITY`` is higher in
  the new model than in the reference, by any amount. The margin is
  printed for each bounded figure. ``make compare-ports`` bounds the hold
  requirement of ``pix_out_ready`` at FF (both edges), because the chip
  top has only 5.6 ps of hold there with release 1.5 (design review H2).
* a figure moved by more than the tolerance (1 ps) and no row of the
  explanation table covers it, or its change is over that row's bound
* a row of the explanation table matches no figure that moved
* a port is in one model only, a port changes direction, or a figure is in
  one model only
* a corner lacks its reference, its model or its driver library, the two
  models name different libraries or nominal conditions, or the driver
  library's conditions differ from theirs
* a model or the explanation table cannot be read

The explanation table is tab-separated, with one row for each move:

=========  ==================================================================
column     content
=========  ==================================================================
corner     ``slow`` or ``fast``
port       the port, or a bus as ``pix_in_data[*]``
quantity   ``setup``, ``hold``, ``max``, ``min``, ``insertion``, or one edge
           of them (``hold_rise``)
bound      the largest change allowed, in ps, compared with the change's size
cause      the reason, for the chip top
=========  ==================================================================

``make compare-ports`` compares the built views ``$(VIEWS)/bodrog_tmo_slow.lib``
and ``_fast.lib`` with ``PORT_REFERENCE`` (default
``views/bodrog_tmo_1g25``, release 1.5's), explained by ``PORT_CHANGES``
(default ``views/changes_from_1_5.tsv``). That file will be written once
release 1.6's views exist. Until then the target fails:

.. code-block:: text

   PORTS FAIL [Errno 2] No such file or directory: 'views/changes_from_1_5.tsv'

Fault test
----------

``make test-compare-ports`` plants faults in copies of release 1.5's FF
model and compares each copy with the original, with the hold bound on
``pix_out_ready``:

.. code-block:: text

   PASSED same
   DETECTED hold_raised: fast: pix_out_ready hold_fall rose by 1.00 ps over the reference's
   DETECTED unexplained: fast: pix_in_eol setup_fall moved by +3.00 ps (pix_in_eol), not explained
   PASSED explained
   DETECTED over_bound: fast: pix_in_eol setup_fall moved by +3.00 ps (pix_in_eol), over the bound 2 of line 1
   DETECTED stale_row: build/compare/port_faults/stale_row.tsv:1: fast pix_in_eol setup matches no move over 1 ps
   DETECTED missing_port: fast: port pix_out_eof only in the reference
   DETECTED unparsed: build/compare/port_faults/unparsed.lib: table rise_constraint has a value that is not a number
   DETECTED missing_corner: corner other has no --model
   PORTS FAULTS PASS 9 of 9 cases

In ``hold_raised`` both hold tables of ``pix_out_ready`` are 1 ps higher.
That is not more than the tolerance, so only the bound fails it (margin
-1.00 ps on each edge). In ``unexplained`` the setup tables of
``pix_in_eol`` are 3 ps later. A case passes only when every problem
printed is the expected one. We also ran the test against two copies of
the comparison, one with the bound's check removed and one with the
tolerance check removed, to see the test itself fail. They gave
``MISSED hold_raised`` (1 of 9 cases failed) and ``MISSED unexplained``,
``explained`` and ``over_bound`` (3 of 9), respectively.

Release 1.2 against release 1.5
-------------------------------

Run with release 1.2's models from its release commit and no explanation
table. This is the metal-only ECO, so its moves should be those that
``views/changes_from_1_2.tsv`` lists table by table:

.. code-block:: text

   mkdir -p build/compare_ports/views_1_5
   git show fa55cf5:views/bodrog_tmo_1g25_slow.lib > build/compare_ports/release_1_2_slow.lib
   git show fa55cf5:views/bodrog_tmo_1g25_fast.lib > build/compare_ports/release_1_2_fast.lib
   cp views/bodrog_tmo_1g25_slow.lib build/compare_ports/views_1_5/bodrog_tmo_slow.lib
   cp views/bodrog_tmo_1g25_fast.lib build/compare_ports/views_1_5/bodrog_tmo_fast.lib
   touch build/compare_ports/none.tsv
   make compare-ports VIEWS=build/compare_ports/views_1_5 PORT_REFERENCE=build/compare_ports/release_1_2 \
       PORT_CHANGES=build/compare_ports/none.tsv -o build/compare_ports/views_1_5/bodrog_tmo.lef

The ``-o`` option keeps make from rebuilding the views. Eleven figures
moved at each corner, all on ``pix_in_sof``, ``pix_in_cfg`` and
``pix_in_valid``. They are exactly the 22 tables of
``changes_from_1_2.tsv`` (11 at each corner), mapped to port and quantity:

==========  ============  ==========  =========  =========  =======
corner      port          quantity    1.2 (ps)   1.5 (ps)   change
==========  ============  ==========  =========  =========  =======
SS          pix_in_cfg    hold_fall   114.97     110.84     -4.13
SS          pix_in_cfg    hold_rise   124.93     127.75     +2.81
SS          pix_in_cfg    setup_fall  46.77      52.13      +5.36
SS          pix_in_cfg    setup_rise  57.28      63.43      +6.15
SS          pix_in_sof    hold_fall   82.20      123.45     +41.25
SS          pix_in_sof    hold_rise   72.73      88.37      +15.64
SS          pix_in_sof    setup_fall  11.48      22.65      +11.16
SS          pix_in_sof    setup_rise  5.73       18.53      +12.80
SS          pix_in_valid  hold_rise   114.45     131.39     +16.95
SS          pix_in_valid  setup_fall  56.47      68.30      +11.83
SS          pix_in_valid  setup_rise  79.74      91.95      +12.21
FF          pix_in_cfg    hold_fall   98.77      95.46      -3.31
FF          pix_in_cfg    hold_rise   101.81     107.29     +5.47
FF          pix_in_cfg    setup_fall  -2.20      1.43       +3.63
FF          pix_in_cfg    setup_rise  -0.75      2.72       +3.47
FF          pix_in_sof    hold_fall   89.99      105.80     +15.80
FF          pix_in_sof    hold_rise   82.61      90.77      +8.16
FF          pix_in_sof    setup_fall  -36.44     -30.18     +6.26
FF          pix_in_sof    setup_rise  -36.57     -30.56     +6.01
FF          pix_in_valid  hold_rise   96.63      105.29     +8.66
FF          pix_in_valid  setup_fall  1.34       8.33       +6.99
FF          pix_in_valid  setup_rise  13.42      19.39      +5.98
==========  ============  ==========  =========  =========  =======

Every other figure stayed within 0.5 ps. With no explanation table the
run ends with ``PORTS FAIL 22 problems``, one for each row above. The hold
bound holds:

.. code-block:: text

   PORTS bound fast pix_out_ready hold_fall no higher: reference 111.35, model 111.33, margin +0.02 ps, met
   PORTS bound fast pix_out_ready hold_rise no higher: reference 117.43, model 117.40, margin +0.03 ps, met

Release 1.5 compared with itself (``PORT_CHANGES`` empty, reference the
default) gives ``PORTS PASS every port within 1 ps or its listed bound,
and no bounded figure rose (1 given)``.

Release 1.4 against release 1.5
-------------------------------

Release 1.4 (``views/bodrog_tmo_lp_*``) is the other grade, a different
layout at 889 ps. It was compared with release 1.5 as the reference only
to see how much a whole new layout moves. Its moves are not explained.
The command is the one above with ``VIEWS`` holding copies of
``views/bodrog_tmo_lp_*.lib`` and the default reference. 167 of the 168
rows moved by more than 1 ps (all but ``clk`` ``insertion_max`` at FF), so
the run gave ``PORTS FAIL 167 problems``. The table gives, for each port
and kind, the largest change at each corner (release 1.4 minus release
1.5, in ps), taken from that run's rows:

=================  =========  ==========================  ===========================
port               kind       FF                          SS
=================  =========  ==========================  ===========================
clk                insertion  +13.30 (min)                +40.48 (min)
grid_data[*]       hold       -10.26 (fall, bit 22)       +18.32 (rise, bit 60)
grid_data[*]       setup      +12.79 (fall, bit 22)       +22.31 (fall, bit 22)
grid_eol           hold       +8.49 (fall)                +24.14 (fall)
grid_eol           setup      -8.77 (fall)                -26.24 (fall)
grid_ready         max        +18.09 (rise)               +52.56 (rise)
grid_ready         min        +17.32 (rise)               +39.13 (rise)
grid_sof           hold       +5.84 (rise)                +16.86 (rise)
grid_sof           setup      -7.42 (rise)                -21.81 (rise)
grid_valid         hold       +11.15 (fall)               +29.34 (fall)
grid_valid         setup      -6.25 (rise)                -6.55 (rise)
pix_in_cfg         hold       -12.26 (rise)               +20.35 (fall)
pix_in_cfg         setup      +21.41 (rise)               +36.14 (rise)
pix_in_data[*]     hold       +11.04 (fall, bit 0)        +42.31 (fall, bit 0)
pix_in_data[*]     setup      +11.43 (rise, bit 31)       -43.21 (fall, bit 0)
pix_in_eof         hold       -5.00 (rise)                +29.12 (fall)
pix_in_eof         setup      -6.92 (rise)                -31.45 (fall)
pix_in_eol         hold       -3.32 (rise)                +19.46 (rise)
pix_in_eol         setup      -23.00 (fall)               -61.09 (fall)
pix_in_ready       max        +5.92 (fall)                +19.95 (rise)
pix_in_ready       min        +12.39 (fall)               +21.35 (fall)
pix_in_sof         hold       -9.30 (fall)                -8.62 (fall)
pix_in_sof         setup      +66.65 (rise)               +135.24 (rise)
pix_in_valid       hold       -28.48 (rise)               -41.69 (rise)
pix_in_valid       setup      +32.82 (fall)               +62.73 (fall)
pix_out_data[*]    max        +22.19 (rise, bit 1)        +62.18 (rise, bit 1)
pix_out_data[*]    min        +19.43 (rise, bit 1)        +56.41 (rise, bit 1)
pix_out_eof        max        +26.75 (rise)               +59.29 (rise)
pix_out_eof        min        +25.17 (rise)               +56.12 (rise)
pix_out_eol        max        +25.99 (rise)               +57.68 (rise)
pix_out_eol        min        +24.59 (rise)               +54.41 (rise)
pix_out_ready      hold       -15.89 (rise)               -18.59 (rise)
pix_out_ready      setup      +34.80 (fall)               +68.61 (rise)
pix_out_sof        max        +26.89 (rise)               +60.35 (rise)
pix_out_sof        min        +25.12 (rise)               +56.76 (rise)
pix_out_status     max        +24.66 (rise)               +55.44 (rise)
pix_out_status     min        +22.80 (rise)               +51.69 (rise)
pix_out_valid      max        +23.17 (rise)               +57.57 (rise)
pix_out_valid      min        +22.00 (rise)               +54.46 (rise)
rst_n              setup      +4.03 (rise)                +8.05 (rise)
scan_out[*]        max        +47.06 (fall, bit 4)        +121.22 (rise, bit 4)
scan_out[*]        min        +46.32 (fall, bit 4)        +120.31 (rise, bit 4)
=================  =========  ==========================  ===========================

A new layout moves nearly every port, by 2 to 135 ps here, so release
1.6's explanation table will hold one or more rows for most ports. The hold of
``pix_out_ready`` at FF is 15.89 ps lower in release 1.4 than in
release 1.5 (bound met, margin +15.89 and +7.87 ps).

Abstract
--------

``make compare-lef`` now takes ``LEF_RELEASE`` (1.1 by default, or 1.2)
and reads that release's abstract from its release commit. It reports
whether the abstract is equal and does not fail when it differs. On copies
of the committed abstracts, release 1.5's equals both release 1.1's and
release 1.2's, release 1.4's equals release 1.1's, and a copy of release
1.5's with its size changed is reported as different in 2 lines. Release
1.6 can ask with ``LEF_RELEASE=1.2``.

Not done
--------

* The comparison was not run on release 1.6, whose views are not built,
  and ``views/changes_from_1_5.tsv`` was not written.
* No make target for release 1.6 was run end to end. ``compare-ports`` and
  ``compare-lef`` depend on ``$(VIEWS)/bodrog_tmo.lef``, and the runs
  above used ``-o`` with copies of the committed views.
* The OpenSTA cross-check covered the eight figures in the table above.
  The other figures rest on the same interpolation.
* ``make grade-lp-compare-ports`` and ``grade-lp-compare-lef`` would not
  yet read release 1.6's views. The grade's settings leave ``VIEWS`` at
  ``build/eco/views`` and the views' sources at ``build/eco/final``, which
  is release 1.4's ECO layout, so ``make grade-lp-views`` needs its own
  ``VIEWS``, ``VIEW_FINAL`` and ``VIEW_PLACE_LOG`` first.
