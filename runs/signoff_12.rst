Sign-off 12: releases 1.8 and 1.7, the RTL with E5 and E6 mended
=================================================================

This checkout's RTL, with the LUT bank's chip enable gated by the
synchronized reset (E5) and a five-entry column queue (E6), was laid out
afresh twice from synthesis up, with 8 threads: release 1.8 at 889 ps
(level ``bodrog_tmo_lp``, ``make final`` and ``make views`` in
``build/lp``) and release 1.7 at 800 ps (level ``bodrog_tmo_1g25_lp``,
``make grade-lp-final`` and ``make grade-lp-views`` in ``build/1g25_lp``).
Both ran on the working tree of ec8d02f, whose flow and views landed
unchanged as 50e3917 and 47bbc24. The final DEFs are sha256
``24a209779d92...`` (release 1.8) and ``e0fe9968d2e1...`` (release 1.7,
run 12 of :doc:`clock_tree_1_7_1_8`, which gave run 10's figures; run 10's
DEF was not kept). The views were copied to ``views/`` as ``make
release-views`` does, and ``signoff run CONFIG -D build=FOLDER --record``
then ran on each, one at a time. The frozen starts were release 1.1's final
DEF (sha256 ``d5dc7193db3e...``) and release 1.2's (``194f9f916c53...``,
as in its record), both built from their release commits here.

Release 1.8
-----------

.. code-block:: text

   PASS  slack        33 of 33 items passed, 135 s
   PASS  frozen       3 of 3 items passed, 118 s
   PASS  gatesim      24 of 24 items passed, 399 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  rtl          7 of 7 items passed, 587 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 73 s
   figures: ... synth_cells=29855 cell_area_um2=6173.9 wire_length_um=2.7285e+05 power_mw=54.972
            period_ns=0.889 setup_slack_ns=0.040853 hold_slack_ns=0.008486 ...
   SIGNOFF PASS bodrog_tmo_lp: 31 passed; not applicable: antenna, levels, record

A first whole run on the same layout failed only ``rebuilt``, because the
committed models were still release 1.4's; the run above followed the
copy. The lines of the other 24 passing checks are left out. The power goal
of at most 58.0 mW is met with 54.97 mW. The faults check saw the planted
faults E1, R1, E5 and E6 fail their runs. Every own check of the level
passed on the same build:

.. code-block:: text

   FIGURE PASS ir_drop_pct 1.031, at most 2.25 (the chip's grid keeps the rest of the specification's 3%)
   BOUNDARY PASS: every timed port within 2.0 ps at SS, FF
   PORTS PASS every port within 1 ps or its listed bound, and no bounded figure rose (0 given)
   PASS Vt mix: LVT 15.4%, RVT 75.4%, SLVT 9.2% of 36390 logic cells, taps aside
   CLOCK TREE PASSED
   SCAN PASS 8 chains, 8432 flops, 9 SRAMs held off in 2366 shift cycles (6 s)
   14 streams, 0 not as gap_outcomes.txt expects

with the IR, boundary, port, routed clock, scan shift and gap case fault
tests, the LEF comparison (equal to release 1.1's), the enable slack
record, the four-state bench and the packets cases. ``make gap-cases``
failed on ``header_then_pixel`` before its outcome was corrected (commit
9bc28c0), and passed after.

Release 1.7
-----------

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  frozen       3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   figures: ... synth_cells=30236 cell_area_um2=6182.9 wire_length_um=2.6779e+05 power_mw=61.461
            period_ns=0.8 setup_slack_ns=0.002825 hold_slack_ns=0.000882 ...
   SIGNOFF PASS bodrog_tmo_1g25_lp: 31 passed; not applicable: antenna, levels, record

The power goal of at most 64.5 mW is met with 61.46 mW. Setup (+2.8 ps at
SS) and hold (+0.9 ps at FF) are both on `pix_out_ready`'s paths. Three own
checks of the level fail, so release 1.7 is not signed off:

.. code-block:: text

   CLOCK TREE func_fast: mean register arrival 150.4 ps, +2.7 ps from 147.7 ps, outside -10.0 to +2.0 ps
   PORTS bound fast pix_out_ready hold_fall no higher: reference 110.14, model 124.35, margin -14.21 ps, VIOLATED
   PORTS bound fast pix_out_ready hold_rise no higher: reference 107.95, model 123.90, margin -15.95 ps, VIOLATED

``make grade-lp-own-clock-tree`` fails on the first, ``make
grade-lp-test-routed-clock`` fails with it (its faults start from tables
that pass), and ``make grade-lp-compare-ports`` on the other two. The other
own checks passed: IR (0.986%) and its fault test, the LEF (equal to
release 1.2's), floorplan (utilization 56.3%, SLVT 12.6%), the enable slack
record, the four-state bench, the scan shift (2,364 shift cycles) and its
fault test, the packets cases, the gap cases with their fault test, and
the boundary timing (models within 0.88 ps of the block) with its fault
test.

Both misses come from `pix_out_ready`. The output queue's registers that
capture it stand 3.0 to 5.4 ps after the mean at FF (release 1.6: 3.6 to
0.4 ps before it), and the window between the port's setup at SS and its
hold at FF is about 11 ps narrower than on release 1.6's layout, so the
final stage's hold trim stopped at 1.2 ps of hold at FF with 3.9 ps of
setup at SS on the flow's timing (release 1.6: 11.3 and 4.6 ps). A chip top
closed with release 1.5's or 1.6's models has 5.6 ps of hold at that pin,
and needs 14 to 16 ps more to take release 1.7. A new chip closed with
release 1.7's own models is not affected.

Release 1.1
-----------

Release 1.1's bench had read this checkout's ``tests/cases``, so the
``bypass`` frames with short last cells failed its bench on E6 in CI
(commit 47bbc24). Its design file now points each run at the cases of its
own release commit (7bf771f), and its whole sign-off, run again without
``--record`` on its build from that commit, compared its figures with its
rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: ... synth_cells=28863 cell_area_um2=5876.2 wire_length_um=2.5844e+05 power_mw=72.382
            period_ns=0.889 setup_slack_ns=0.032783 hold_slack_ns=0.009252 ...
   SIGNOFF PASS bodrog_tmo: 32 passed; not applicable: antenna, levels

Its own checks (``make release-1.1-TARGET``) were not run again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8, 889 ps
     - release 1.4 (record :doc:`eco_1_4`)
     - release 1.7, 800 ps
     - release 1.6 (record :doc:`signoff_11`)
   * - setup at SS, func
     - +40.9 ps
     - +36.0 ps
     - +2.8 ps
     - +4.6 ps
   * - hold at SS / FF, func
     - +24.8 / +8.5 ps
     - +25.6 / +9.3 ps
     - +13.9 / +0.9 ps
     - +26.4 / +8.3 ps
   * - power on the workload at TT
     - 54.97 mW (goal 58.0)
     - 54.7 mW
     - 61.46 mW (goal 64.5)
     - 60.73 mW
   * - mean clock arrival SS / TT / FF
     - 223.3 / 176.3 / 151.7 ps
     - 223.6 / - / 151.2 ps
     - 221.4 / 174.8 / 150.4 ps
     - 218.0 / 171.6 / 147.2 ps
   * - skew, port registers from the mean (SS)
     - 18.2, 5.9 ps
     - 21.4, 10.9 ps
     - 17.9, 8.4 ps
     - 18.9, 8.1 ps
   * - routed SRAM leads at SS (own check)
     - 37.8 to 59.0 ps
     - 36.4 to 51.3 ps
     - 40.3 to 57.1 ps
     - 36.7 to 51.9 ps
   * - static drop, worst rail
     - 1.03%
     - 1.94%
     - 0.99%
     - 1.04%
   * - synthesized / placed cells
     - 29,855 / 36,390
     - 29,190 / 34,684
     - 30,236 / 36,234
     - 29,675 / 35,308
   * - cell area, utilization
     - 6,173.9 um2, 56.3%
     - 55.8%
     - 6,182.9 um2, 56.3%
     - 6,015.4 um2, 55.8%
   * - SLVT share
     - 9.2%
     - 10.9%
     - 12.6%
     - 9.2%
   * - wire length
     - 272,848 um
     - not recorded here
     - 267,793 um
     - 263,430 um
   * - enable slack: flops, gates, SRAM enables, `pix_in_ready`
     - 160.5, 243.0, 379.0, 157.6 ps
     - 166.3, 197.0, 425.7, 173.7 ps
     - 135.8, 162.1, 261.2, 141.9 ps
     - 116.1, 170.0, 284.3, 116.4 ps
   * - models against the block (boundary check)
     - within 0.94 ps
     - within 0.72 ps
     - within 0.88 ps
     - within 0.69 ps
   * - port figures moved from the release replaced
     - 159 (from release 1.4), each explained
     - 8 (from release 1.3)
     - 165 (from release 1.6), `pix_out_ready`'s FF hold over the bar
     - 81 a corner (from release 1.5)

Release 1.8 has 1,796 hold buffers in its picture's count and release 1.7
1,249; their causes were not traced. Coverage over the bench's runs is
99.8% of lines and 99.7% of branches, and every mutant was killed, at both
levels.

Not run
-------

The release run of ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone was not made for these layouts; each level's sign-off and own checks
ran on the builds named above. Releases 1.4 to 1.6 were not built from
release 1.6's release commit in this checkout (``make release-1.6-eco`` and
the others were not run).
