Runs
====

One line for each run that decided something. Figures are at SS with 5%
OCV, 10% on the SRAMs and 27 ps setup uncertainty; clocks are ideal until
the clock tree exists. The record of each run is in the file named in the
first column. Runs marked "working tree" were made on files that landed in
the commit named, with the change the record describes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`knots` (KNOTS 33)
     - working tree, 8f3852e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,651
   * - :doc:`knots` (KNOTS 65)
     - working tree, 8f3852e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,983
   * - :doc:`knots` (KNOTS 129)
     - 8f3852e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,659
   * - :doc:`placement_889` (first settings, KNOTS 65)
     - working tree, 8f3852e
     - placement
     - -102.8
     - -2,606
     - not repaired
     - n/a
     - n/a
     - not kept
   * - :doc:`placement_889` (final settings, KNOTS 65)
     - working tree, 8f3852e
     - placement
     - +5.1
     - 0
     - not repaired
     - n/a
     - n/a
     - 3,983 before scan
   * - :doc:`placement_889` (KNOTS 129)
     - 8f3852e
     - placement
     - +9.8
     - 0
     - not repaired
     - n/a
     - n/a
     - 4,659 before scan
   * - :doc:`equivalence`
     - working tree, 8f3852e
     - placement, equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`bench_faults`
     - working tree, 7b72bdf
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`early_signoff`
     - working tree, 8f3852e
     - placement, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`clock_tree`
     - 1a27cf6
     - clock tree
     - +2.5
     - 0
     - +13.9 (FF)
     - n/a
     - n/a
     - not recorded
   * - :doc:`route`
     - 1a27cf6
     - detailed route
     - +33.4
     - 0
     - +12.8 (FF)
     - 0
     - 0 (router)
     - 5,965
   * - :doc:`signoff_1`
     - 1a27cf6
     - whole sign-off: fail
     - +38.6
     - 0
     - +9.0
     - 0
     - 2 rules
     - 5,965
   * - :doc:`signoff_2`
     - 4f833e9
     - whole sign-off: fail (IR drop 3.53%)
     - +15.3
     - 0
     - +7.1
     - 0
     - 0
     - 6,002
   * - :doc:`signoff_3`
     - 7870cad, and c6f27c2 from a clean clone
     - whole sign-off: pass
     - +6.6
     - 0
     - +9.2
     - 0
     - 0
     - 6,012

   * - :doc:`correlation`
     - b8ec571, and the working tree on 844854a
     - final timing against sign-off
     - +6.3 (flow) against +6.6 (sign-off)
     - 0
     - +9.2 (FF), both
     - n/a
     - n/a
     - 6,012
   * - :doc:`clock_tree_hold`
     - working tree on 844854a
     - detailed route
     - +47.2
     - 0
     - +9.2 (FF), +2.7 (shift, FF)
     - 2 edges
     - 0 (router)
     - 5,826
   * - :doc:`setup_margin` (M6 sparser above the LUT row, M7 at 21.6 um)
     - working tree on 844854a, experiment
     - detailed route, power and IR
     - +38.8
     - 0
     - +8.3 (FF)
     - n/a
     - 0 (router)
     - not recorded
   * - :doc:`signoff_4`
     - working tree on 844854a
     - whole sign-off: fail (stale record only)
     - +46.6
     - 0
     - +4.2 (shift, FF)
     - 2 edges
     - 0
     - 5,826
   * - :doc:`signoff_5`
     - 85595a0
     - whole sign-off: pass
     - +34.3
     - 0
     - +9.2 (FF)
     - 3 edges
     - 0
     - 5,785

   * - :doc:`release_1_0`
     - 38278dc, from a clean clone
     - whole sign-off with the release bars: pass
     - +34.3
     - 0
     - +9.2 (FF)
     - 3 edges
     - 0
     - 5,785
   * - :doc:`eco_1_1`
     - d566958 (flow), from the layout of 38278dc
     - ECO routed, flow's final timing
     - +31.8
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,876
   * - :doc:`signoff_6`
     - 8ad254d
     - whole sign-off: pass
     - +32.8
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,876
   * - :doc:`release_1_1`
     - d1a6d90, from a clean clone
     - whole sign-off with the release bars: pass
     - +32.8
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,876
   * - :doc:`study_1g25` (1.25 GHz grade, RTL of release 1.1)
     - 6f91394, from a clean clone
     - routed; sign-off timing only
     - +9.7
     - 0
     - -10.2 (FF)
     - 5
     - n/a
     - 6,015 (cells and taps)
   * - :doc:`study_1g25` (trial, new output queue)
     - working tree, e489f6d's queue on 6f91394
     - global route
     - +30.9
     - 0
     - -9.0 (FF)
     - 6
     - n/a
     - 6,015 (cells and taps)
   * - :doc:`signoff_8` (1.25 GHz grade, first layout, ``build/run1``)
     - 3128731
     - whole sign-off: frozen failed on the pins
     - +9.9
     - 0
     - +3.1 (FF)
     - 7
     - 0
     - 5,975
   * - :doc:`signoff_8` (1.25 GHz grade, ``build/run3``)
     - 57d39d5's flow, recorded at 00feabb
     - whole sign-off with --record: pass
     - +24.5
     - 0
     - +5.9 (FF)
     - 8
     - 0
     - 5,964
   * - :doc:`release_1_2` (release 1.1)
     - fa55cf5, from a clean clone
     - whole sign-off with the release bars: pass
     - +32.8
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,876
   * - :doc:`release_1_2` (1.25 GHz grade)
     - fa55cf5, from a clean clone
     - whole sign-off with the release bars: pass
     - +24.5
     - 0
     - +5.9 (FF)
     - 8
     - 0
     - 5,964
   * - :doc:`release_1_3` (all three)
     - 6b6ad93, from a clean clone
     - whole sign-off with the release bars: pass on all three
     - +32.8, +24.5, +37.0
     - 0
     - +9.3, +5.9, +9.3 (FF)
     - n/a
     - 0
     - 5,876, 5,964, 5,998
   * - :doc:`signoff_7` (release 1.1 from its own sources)
     - f77185a, from a clean clone
     - whole sign-off: pass, figures equal to :doc:`signoff_6`
     - +32.8
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,876
   * - :doc:`signoff_9` (1.25 GHz grade from its own sources)
     - a554efc
     - whole sign-off: pass, figures equal to :doc:`signoff_8`
     - +24.5
     - 0
     - +5.9 (FF)
     - 8
     - 0
     - 5,964
   * - :doc:`power_study` (release 1.1's power by unit)
     - working tree, 0bf69a5
     - reading of sign-off's power report, and timing at SS
     - +122.7 (LUT row)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,876
   * - :doc:`clock_tree_lp` (SRAM gate structures, tree stage)
     - working tree, edda49e
     - clock tree: own check passes
     - +34.8 (flow)
     - 0
     - +24.4 (SS), +9.8 (FF)
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_10` (low-power revision, first layout)
     - edda49e
     - whole sign-off: pass; boundary check fails on `pix_in_cfg`
     - +51.1
     - 0
     - +9.9 (FF)
     - n/a
     - 0
     - 5,938
   * - :doc:`signoff_10` (low-power revision)
     - bcaddba
     - whole sign-off with --record: pass, 54.74 mW
     - +37.0
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,998
   * - :doc:`routed_clock` (release 1.3's layout, read)
     - working tree on 6fcbec0
     - clock of the routed layout: own check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`eco_1_4` (first form of E1, three spare cells)
     - working tree on 6fcbec0, from the layout of 6b6ad93
     - metal-only ECO routed, sign-off subset (equiv, rtl, structure, frozen, timing): pass
     - +36.4
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,998
   * - :doc:`bench_1_4`
     - db6ecc0 to b52eab1
     - bench: ``packets`` fails on release 1.3's RTL, passes on the fix; lockstep equal in 11 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`eco_1_4` (release 1.4)
     - b52eab1, from the layout of 6b6ad93
     - whole sign-off with --record: pass, 54.74 mW; 4 spare cells, 15 nets rerouted
     - +36.0
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,998
   * - :doc:`release_1_4`
     - ca8e266
     - release run from a clean clone: all three SIGNOFF PASS with the release bars, 37 of 37 steps
     - +36.0
     - 0
     - +9.3 (FF)
     - n/a
     - 0
     - 5,998
   * - :doc:`routed_clock` (release 1.2's layout, read)
     - working tree on f894415
     - the grade's clock on its routed layout, buffer taps: own check passes, baseline of release 1.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`eco_1_5` (release 1.5)
     - b745667, from the layout of fa55cf5
     - whole sign-off with --record: pass, 80.67 mW; 6 spare cells, 19 nets rerouted
     - +24.5
     - 0
     - +5.6 (FF)
     - n/a
     - 0
     - 5,964
   * - :doc:`release_1_5`
     - a6140a9
     - release run from a clean clone: all three SIGNOFF PASS with the release bars, 44 of 44 steps
     - +24.5
     - 0
     - +5.6 (FF)
     - n/a
     - 0
     - 5,964
   * - :doc:`power_study_1g25` (release 1.6's power budget)
     - working tree on 8ead7d4
     - reading of the power reports of releases 1.4 and 1.5: budget 61.06 mW against 64.5 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,964
   * - :doc:`bench_1_6`
     - working tree on 8ead7d4
     - gap cases check their outcomes (14 of 14 on both fixed RTLs, the planted fault missed); cases at 889 and 800 ps pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`study_1g25_lp` (after the tree: M5 straps, hold trim, output stems)
     - working tree on b7ec4c4, landed as 8211768
     - final stage of four layouts (a fifth given up)
     - +4.2 to +8.5
     - 0
     - +4.6 to +9.0
     - 0
     - 0
     - not kept
   * - :doc:`signoff_11` (release 1.6)
     - cec965d (sign-off on its working tree on 8211768)
     - whole sign-off, SIGNOFF PASS, 60.73 mW
     - +4.6
     - 0
     - +8.3
     - 0
     - 0
     - 6,015
   * - :doc:`release_1_6`
     - 3078050
     - release run of all four levels from a clean clone, SIGNOFF PASS on each, 166 minutes
     - +4.6 (release 1.6)
     - 0
     - +8.3 (release 1.6)
     - 0
     - 0
     - 6,015 (release 1.6)
   * - :doc:`clock_tree_1_7_1_8` (run 1, 800 ps)
     - working tree on ec8d02f
     - final stage; routed clock 7.6 ps late at FF
     - +2.7
     - 0
     - -1.9
     - 0
     - 0
     - not kept
   * - :doc:`clock_tree_1_7_1_8` (run 1, 889 ps)
     - working tree on ec8d02f
     - final stage; routed clock 12.3 ps late at SS
     - +40.6
     - 0
     - +9.7
     - 0
     - 0
     - not kept
   * - :doc:`clock_tree_1_7_1_8` (runs 2 to 11)
     - working trees on ec8d02f
     - tree stage or final stage, each with its miss
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - not kept
   * - :doc:`signoff_12` (release 1.8)
     - 47bbc24 (views; layout of run 8 on the working tree of ec8d02f, flow as 50e3917)
     - whole sign-off, SIGNOFF PASS, 54.97 mW
     - +40.9
     - 0
     - +8.5
     - 0
     - 0
     - 6,174
   * - :doc:`signoff_12` (release 1.7)
     - 47bbc24 (views; layout of run 12 on the working tree of ec8d02f, flow as 50e3917)
     - whole sign-off, SIGNOFF PASS, 61.46 mW; three own checks fail
     - +2.8
     - 0
     - +0.9
     - 0
     - 0
     - 6,183
   * - :doc:`port_window_1_7` (runs A to L)
     - working trees on dbe12b6's files
     - tree stage or final stage, each with its result
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - not kept
   * - :doc:`signoff_13` (release 1.7)
     - c1fc946 (views; layout of dbe12b6's flow)
     - whole sign-off, SIGNOFF PASS, 61.72 mW; every own check passes
     - +3.4
     - 0
     - +9.7
     - 0
     - 0
     - 6,144
   * - :doc:`admission_bench`
     - 0799def
     - RTL, admission bench and planted faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_14` (releases 1.8 and 1.7)
     - 0799def (layouts of 50e3917's and dbe12b6's flow)
     - whole sign-off of both levels, SIGNOFF PASS, 54.97 and 61.72 mW
     - +40.9 / +3.4
     - 0
     - +8.5 / +9.7
     - 0
     - 0
     - 6,174 / 6,144

The placement picture (:file:`placement.png`) was written by
``flow/picture.py`` from the placed DEF of commit 85595a0, and the IR map
(:file:`ir_map.png`) by ``make ir-map`` from the node voltages of
:doc:`signoff_5`. :file:`signoff.csv` was written by the sign-off tool's
``--record`` option in the run of :doc:`signoff_6`. The layout, clock tree
and spare cell pictures (:file:`layout.png`, :file:`clock_tree.png`,
:file:`spare_cells.png`) are those of the release 1.1 layout, named in
:doc:`release_1_1`; the pictures with ``_1g25`` are those of the grade's
layout from the run of :doc:`release_1_2`, whose layout equals that of
:doc:`signoff_8`. The grade's rows of :file:`signoff.csv` were written by
the run of :doc:`signoff_8`, the revision's by that of :doc:`signoff_10`.
The pictures with ``_lp`` are those of the revision's layout of
:doc:`signoff_10`, drawn by its final stage and ``make ir-map``. The
pictures with ``_1_4`` are those of release 1.4's layout from the run of
:doc:`release_1_4`, drawn by the ECO's final stage, and the revision's rows
of :file:`signoff.csv` are now those of :doc:`eco_1_4`. The pictures with
``_1_5`` are those of release 1.5's layout from the run of
:doc:`release_1_5`, drawn by the ECO's final stage, and the grade's rows of
:file:`signoff.csv` are now those of :doc:`eco_1_5`. The budget by unit of
release 1.6 (:file:`power_budget_1g25_lp.tsv`) is derived in
:doc:`power_study_1g25`. The pictures with ``_1_6`` are those of release
1.6's layout of :doc:`signoff_11`, drawn by its final stage and ``make
grade-lp-ir-map``. The pictures with ``_1_8`` are those of release 1.8 of
:doc:`signoff_12`, drawn by its final stage and ``make ir-map``, and the
release's rows of :file:`signoff.csv` were written by that run. The
pictures with ``_1_7`` are those of release 1.7 of :doc:`signoff_13`, drawn
by its final stage and ``make grade-lp-ir-map``, and the level's rows of
:file:`signoff.csv` were written by that run.
Slacks from the sign-off runs are the tool's own, with extracted
parasitics; the others are the flow's.
