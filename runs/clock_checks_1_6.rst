Clock checks for release 1.6
============================

Release 1.6 lays the low-power revision out afresh at the 1.25 GHz grade's
800 ps. The own clock check gains two bounds for it, both judged at the
tree stage and on the routed wires:

- The mean register arrival may have a bound of its own on each side at
  each corner. The grade's chip top balances to release 1.2's 218.3 ps
  (SS) and 147.7 ps (FF), and ``pix_out_ready`` has 5.6 ps of hold at FF at
  the top, so the FF mean may come 10 ps earlier but only 2 ps later. At
  SS it keeps 10 ps either way.
- The output queue's registers that capture ``pix_out_ready`` must arrive
  within a window of the reference register at SS and at FF. Both ends of
  the port's window move with them.

Settings
--------

The limits stand in ``flow/config.mk`` (RELEASE 1.6 CLOCK LIMITS). The
Makefile passes them when ``CLOCK_MEAN_EARLY_SLOW`` and its three
companions or ``CLOCK_QUEUE_PORT`` are set. Left empty, as for releases 1.4
and 1.5, the check and the tables are as before.

.. list-table::
   :header-rows: 1

   * - limit
     - SS
     - FF
   * - mean register arrival
     - 218.3 ps, 10 ps earlier to 10 ps later
     - 147.7 ps, 10 ps earlier to 2 ps later
   * - skew
     - 20 ps
     - 20 ps
   * - port registers from the mean
     - 10 ps
     - 10 ps
   * - SRAM lead
     - 50 +- 15 ps
     - not judged
   * - SRAM clock edge
     - 80 ps
     - 80 ps
   * - queue registers against the reference register
     - -5 to +5 ps
     - -5 to +5 ps

The queue window is provisional. Its final values come from the study's
derivation of the ``pix_out_ready`` window. The check applies the port
window at FF as well, which is stricter than the review asked.

The queue registers are found by timing, not by name. With
``CLOCK_QUEUE_PORT`` set, ``write_clock_arrivals`` lists every register
that captures a path from that port in the functional mode as
``queue_register``. The session stops when the port reaches no register,
or reaches a clock gate or an SRAM, and the check stops when the tables
hold no such row. On every layout below the search found the same 83
registers of ``u_out_queue``: ``valid`` (3), ``flags[0]`` and ``flags[1]``
(8) and the two shifting entries (72).

The reference register is the register clock pin nearest the scene's
mean, as sign-off picks it. Sign-off times each corner in a session of its
own, so ``at_mean_arrival`` takes a pin for each corner. The timing
reports of the revision's last sign-off run (``build/signoff/bodrog_tmo_lp``)
name ``u_stats.g_bin[62].count[22]`` at SS and
``u_gamut.g_bank[3].u_bank.node[35]`` at FF. On release 1.4's
SPEF these two lie 0.001 and 0.013 ps from the mean, and the check picks
neighbours within 0.001 ps of it, so the queue figures agree with
sign-off's reference to about 0.01 ps.

For release 1.6, ``GRADE_LP_SETTINGS`` needs these settings:

.. code-block:: make

   CLOCK_MEAN_SLOW=$(LP_GRADE_CLOCK_MEAN_SLOW) CLOCK_MEAN_FAST=$(LP_GRADE_CLOCK_MEAN_FAST) \
   CLOCK_MEAN_EARLY_SLOW=$(LP_GRADE_CLOCK_MEAN_EARLY_SLOW) CLOCK_MEAN_LATE_SLOW=$(LP_GRADE_CLOCK_MEAN_LATE_SLOW) \
   CLOCK_MEAN_EARLY_FAST=$(LP_GRADE_CLOCK_MEAN_EARLY_FAST) CLOCK_MEAN_LATE_FAST=$(LP_GRADE_CLOCK_MEAN_LATE_FAST) \
   CLOCK_SKEW_LIMIT=$(LP_GRADE_CLOCK_SKEW_LIMIT) PORT_SKEW_WINDOW=$(LP_GRADE_PORT_SKEW_WINDOW) \
   SRAM_CLOCK_LEAD=$(LP_GRADE_SRAM_CLOCK_LEAD) SRAM_CLOCK_TOLERANCE=$(LP_GRADE_SRAM_CLOCK_TOLERANCE) \
   SRAM_CLOCK_SLEW=$(LP_GRADE_SRAM_CLOCK_SLEW) SRAM_CLOCK_TAP=$(LP_GRADE_SRAM_CLOCK_TAP) \
   CLOCK_QUEUE_PORT=$(LP_GRADE_CLOCK_QUEUE_PORT) \
   CLOCK_QUEUE_EARLIEST_SLOW=$(LP_GRADE_CLOCK_QUEUE_EARLIEST_SLOW) CLOCK_QUEUE_LATEST_SLOW=$(LP_GRADE_CLOCK_QUEUE_LATEST_SLOW) \
   CLOCK_QUEUE_EARLIEST_FAST=$(LP_GRADE_CLOCK_QUEUE_EARLIEST_FAST) CLOCK_QUEUE_LATEST_FAST=$(LP_GRADE_CLOCK_QUEUE_LATEST_FAST)

Releases 1.4 and 1.5 unchanged
------------------------------

All runs used 4 threads and wrote to ``build/routed_clock`` alone. Run
with the default settings on release 1.4's layout, ``make routed-clock``
wrote the same two tables and ``check.txt``, byte for byte, as release
1.4's own run (``build/eco/final/clock``). ``make grade-routed-clock`` did
the same on release 1.5's layout. The changed check gave the same output
as the committed one on release 1.4's and 1.5's routed tables and
baselines and on release 1.3's tree-stage table. With ``CLOCK_QUEUE_PORT``
set, the tables gained the 166 queue rows and every other row stayed as
it was. Each run of two sessions took 21 to 31 s.

.. code-block:: text

   make routed-clock ROUTED_CLOCK_FINAL=build/eco/final ROUTED_CLOCK_OUT=build/routed_clock/r14_default THREADS=4
   make grade-routed-clock ROUTED_CLOCK_FINAL=build/eco_1g25/final ROUTED_CLOCK_OUT=build/routed_clock/r15_default THREADS=4

Release 1.4 and 1.5 against the new bounds
------------------------------------------

Neither layout was built for these limits, so the figures are a baseline.
Release 1.4 is the revision at 889 ps, judged under its own constraints.
Release 1.5 taps its SRAMs through buffers, so it was judged with
``--sram-tap buffer``.

.. list-table:: Routed, middle of early and late
   :header-rows: 1

   * - figure
     - release 1.4, SS / FF
     - release 1.5, SS / FF
   * - mean register arrival
     - 223.6 / 151.2 ps (+5.3 / +3.5 ps)
     - 218.2 / 147.6 ps (-0.1 / -0.1 ps)
   * - skew
     - 21.5 / 16.3 ps
     - 27.4 / 21.3 ps
   * - port registers from the mean
     - 10.9 / 9.4 ps
     - 17.8 / 8.0 ps
   * - queue registers against the reference
     - +0.4 to +3.7 / -2.2 to +6.6 ps
     - -7.3 to -0.9 / -1.0 to +2.0 ps
   * - SRAM lead at SS
     - 36.4 to 51.3 ps
     - 39.4 to 82.9 ps

Release 1.4 misses the FF mean (3.5 ps late, 2 allowed), the skew (21.5 ps
at SS), the port window (10.9 ps) and the provisional queue window at FF,
where ``flags[0]``, ``flags[1]`` and ``valid`` arrive 6.1 to 6.6 ps after
the reference. Release 1.5 meets the mean but misses the skew at both
corners, the port window, bank 6's lead (82.9 ps), the edges of banks 6
and 7 (100.8 and 105.0 ps at SS, 84.7 ps at FF) and the queue window at
SS, where the same 11 registers arrive 7.1 to 7.3 ps early. Release 1.2's
layout gives the queue figures of release 1.5 to 0.1 ps. On neither
layout are the queue registers 22 ps late at FF, as they were on the
routed study (design review S1).

.. code-block:: text

   FIGURE queue func_fast reference_ps 151.2 queue_registers 83 offset_min_ps -2.2 offset_max_ps 6.6
   FIGURE queue func_slow reference_ps 223.6 queue_registers 83 offset_min_ps 0.4 offset_max_ps 3.7
   CLOCK TREE func_fast: mean register arrival 151.2 ps, +3.5 ps from 147.7 ps, outside -10.0 to +2.0 ps
   CLOCK TREE FAILED

Fault test
----------

No table passes the release's limits, and the fault test needs tables
that pass. ``make test-routed-clock`` therefore ran on release 1.4's
tables with the queue rows and with every bound of release 1.6 in place,
but four values moved so that those tables pass: the means set to the
layout's own 223.6 and 151.2 ps, skew 22 ps, port window 11 ps, and the
FF queue window -5 to +7 ps. The tables and both copies with the mean 0.5 ps
inside its bounds passed, and all 23 faulty copies were caught (0
failures). The new ones are the FF mean 3 ps late and 11 ps early, a
queue register 0.5 ps outside each end of its window at SS and at FF, and
the tables without queue rows.

.. code-block:: text

   PASS fast_mean_late is caught: CLOCK TREE func_fast: mean register arrival 154.2 ps, +3.0 ps from 151.2 ps, outside -10.0 to +2.0 ps
   PASS queue_late_fast is caught: CLOCK TREE func_fast: queue register u_out_queue.flags[0][0]$_DFF_P_/CLK at +7.5 ps from the reference register, outside -5 to +7 ps
   PASS no_queue_registers is caught: CLOCK TREE CHECK FAILED: func_fast: no queue registers

Without a queue window, the queue faults are listed as skipped. On release
1.4's and 1.5's own tables and settings, the 18 other faults were caught.
A layout session with ``CLOCK_QUEUE_PORT=pix_out_valid``, an output port,
stopped as it should:

.. code-block:: text

   Error: routed_clock.tcl, 27 no register captures a path from pix_out_valid

Skew of the revision
--------------------

Release 1.3's own tree stage reads 19.6 ps of skew at SS, and its routed
layout 21.5 ps (sign-off 21.4 ps). The 17.9 ps of :doc:`signoff_10` is the
first layout's tree stage, a different layout. On release 1.3's layout,
the skew grew by 1.8 ps and not by 3.5 ps.

Nothing on the clock paths that set the skew moved after the tree stage.
For the five registers at the ends of both spreads, the clock path from
root to register holds the same cells at the same places in the tree
stage's database and the final one. Timed with the tree stage's estimate,
the final database gives the tree stage's arrivals at those registers
again to 0.01 ps. Hold buffers, detailed placement and repair after the
tree added no clock cell on these paths, and the change lies in the wires.
The other paths were not compared cell by cell.

Against the mean, the body of the spread narrowed (1st to 99th
percentile 15.4 ps at the tree, 13.3 ps routed), and both ends come from
a few nets:

.. list-table:: Clock arrival against the mean at SS
   :header-rows: 1

   * - register
     - tree stage
     - routed
   * - ``u_gamut.data_s11[12]`` to ``[15]``, latest routed
     - +7.3 ps
     - +11.0 ps
   * - ``u_gamut.g_bank[6].u_bank.read_s12``, latest at the tree
     - +9.5 ps
     - +4.9 ps
   * - ``u_tone.g_shadow[40].value[5]``, earliest routed
     - -10.1 ps
     - -10.5 ps
   * - the next latest routed (``u_gamut.vertex_s14[3][34]``)
     - +7.0 ps
     - +7.8 ps

The four ``data_s11`` registers sit behind ``u_gamut.u_gate_s11``, an
ICGx2 that clocks them alone, 38 um from ``clkbuf_leaf_1_clk`` at (60.4,
7.3) um. Along that path the routed wires follow the mean down to the
leaf buffer's input (-23.6 ps against the mean's -23.5 ps). The wire from
the leaf buffer to the gate then takes 8.3 ps against the estimate's
5.5 ps, and the gate 0.45 ps more on the slower edge. Extraction reads
far more resistance on short low-level clock nets than the estimate
(:doc:`routed_clock`), and here a long leaf wire drives one small gate.
Without these four registers the routed skew would be 18.2 ps.

The opposite error shows on the BUFx6f branches of ``clknet_4_6__f_clk``.
The hold registers of banks 5 and 6 come 6.3 to 9.8 ps earlier against
the mean on the routed wires. For example, on ``hold_node[34]`` of bank 6,
the last wire of 37 um takes 2.2 ps routed against 5.5 ps estimated. The
tree stage's latest register, bank 6's ``read_s12``, lost 4.6 ps this way.

The mean itself runs 23.5 ps late at SS in the estimate. Of that, 16.7 ps
lies at the level-1 buffer's output, where the estimate puts 51.7 fF on
the root's net against 37.5 fF extracted (:doc:`routed_clock`). Because
that error is common to every register, it moves the mean and not the
skew.

Not done, or unchecked
----------------------

- No layout of release 1.6 exists, so no table was judged with the
  release's limits and passed. The queue window is provisional.
- The tree stage was not run with the queue rows. ``write_clock_arrivals``
  keeps its signature, so ``flow/cts.tcl`` needs no change, and the cts
  rule passes the queue window. The mean bound is not judged at the tree
  stage, whose estimate reads the mean about 23 ps late at SS.
- TT is not in the tables. Sign-off's TT reference register was not
  compared.
- The trace used scratch sessions of the layout tool (clock paths on the
  final database with the estimate and with the SPEF, and the cells of each
  clock path in the tree stage's and final databases) and a small script
  over the tables. None of them is committed.
- ``make test-routed-clock`` with the release's own values could not run,
  because no tables pass them.
