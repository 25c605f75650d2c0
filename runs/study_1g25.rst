Study of the 1.25 GHz grade at 800 ps
======================================

The RTL of release 1.1 was synthesized at 800 ps and taken through the
floorplan of release 1.1, scan, the clock tree with the SDC read again,
hold repair, global routing and detailed routing, with the flow of release
1.1 unchanged but for the period. The run is ``make final`` followed by
``make timing-classes`` on a clean clone of commit 6f91394 (build folder
``build/1g25``, 8 threads). The first study, on the working tree that became
that commit, gave the same figures to the tenth of a picosecond.

Each table gives, for every class of path, the worst endpoint in func mode:
setup at SS, hold at FF. The flow's tables come from ``scripts/path_classes.py``
on each stage's own timing (``classes.md`` in the stage's folder; placement and
clock tree from the same script run on their databases); sign-off's from
its ``sta.tsv`` of ``signoff run --only timing`` on the routed layout. Sign-off
cannot time the global-routed database, since its extraction finds no routed
net there ("extraction found no routed net"), so the study was taken on
through detailed routing, with no other change, to compare the two.

Setup at SS, worst slack (ps)
-----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - clock tree, repaired
     - global route
     - routed, flow
     - routed, sign-off
     - worst path (routed, sign-off), levels (flow)
   * - ``pix_out_ready``
     - +17.1
     - +8.0
     - +7.4
     - +11.1
     - +9.7
     - ``pix_out_ready`` to ``u_out_queue.flags[1][1]``, 4
   * - other inputs
     - +58.3
     - +42.5
     - +52.9
     - +61.6
     - +60.2
     - ``pix_in_valid`` to ``u_head.credit_count[3]``, 10
   * - outputs
     - +81.2
     - +29.5
     - +25.8
     - +33.5
     - +58.8
     - ``u_out_queue.g_entry[0].value[20]`` to ``pix_out_data[20]``, 2
   * - enable
     - +176.6
     - +112.1
     - +126.5
     - +166.4
     - +166.5
     - ``u_enable.g_copy[2]`` to ``u_local.u_prefetch.count_q[1]``, 8
   * - SRAM reads
     - +347.3
     - +359.7
     - +344.5
     - +338.0
     - not an endpoint's worst path
     - ``g_bank[3]`` ``rd_out[13]`` to ``g_bank[3].u_bank.node[13]``, 4
   * - SRAM inputs
     - +222.6
     - +82.3
     - +75.3
     - +99.2
     - +99.0
     - ``u_local.frame_active_q`` to the grid buffer's ``addr_in[6]``, 9
   * - clock gates
     - +191.6
     - +168.3
     - +178.0
     - +191.5
     - +191.5
     - ``u_head.s1_valid`` to ``u_tone.g_shadow[92]`` gate, 7
   * - within a unit
     - +20.8
     - +30.7
     - +21.6
     - +37.3
     - +37.4
     - ``u_gamut.weight_first_s14[1]`` to ``product_s15[0][1][19]``, 15
   * - across units
     - +36.0
     - +48.2
     - +48.0
     - +61.4
     - +61.4
     - ``u_stats.pending_read[0]`` to ``u_tone.select_s2[1][30]``, 17

Hold at FF, worst slack (ps)
----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - clock tree, repaired
     - global route
     - routed, flow
     - routed, sign-off
   * - ``pix_out_ready``
     - +24.4
     - -17.4 (82 ends)
     - -18.5 (81 ends)
     - -11.1 (45 ends)
     - -10.2 (37 ends)
   * - other inputs
     - +17.7
     - +8.7
     - +15.3
     - +12.5
     - +13.4
   * - outputs
     - +27.8
     - +35.0
     - +33.6
     - +32.3
     - +47.7
   * - SRAM inputs
     - -5.2 (93 ends)
     - +17.0
     - +26.5
     - +24.3
     - +24.2
   * - within a unit
     - +30.3
     - +12.5
     - +14.3
     - +14.2
     - +14.2
   * - across units
     - +19.0
     - +10.7
     - +11.9
     - +12.0
     - +12.1

At placement the clock is ideal and hold is not repaired, so that column
shows neither the capture clock's skew nor the SRAMs' clock lead.

Sign-off's verdict on the routed study: setup met in both modes and every
corner (+9.7 ps at SS), hold missed only on ``pix_out_ready`` paths, by
10.2 ps at FF, 5.7 ps at TT and 0.3 ps at SS, in both modes.

Causes
------

- ``pix_out_ready``: the one class that fails. The RTL of release 1.1 gave
  4 to 7 levels from the pin, with different branches for the two checks:
  the setup path ran through an OR2, an inverter, a buffer and an AO332
  (126 ps at SS), the hold path through an AND2 and the same AO332 (41 ps at
  FF). Sign-off's clock terms were 33.5 ps at SS (reference register late
  against the queue register early) and 37.8 ps at FF, where the queue's
  registers at the east edge are clocked 22 ps after the reference, since
  their branch has long wires that scale less with the corner than the
  buffers. Hold repair would not pad the paths, since that took setup
  below its 25 ps margin. The window is derived in the specification
  (the 1.25 GHz grade).
- Outputs: the flow reads 25 ps less slack than sign-off on the port
  paths to ``pix_out_*``; both pass with room.
- Within and across units: met with 37 and 61 ps at sign-off, against the
  -38 and -12 ps that release 1.1's slacks less 89 ps had suggested. The
  synthesis at 800 ps restructured the gamut products and the tone
  selects, and repair did the rest, with SLVT at 8.5% of the cells.
- SRAM inputs and reads, the enable and the clock gates: over 90 ps of
  setup slack.

Clock tree and size
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - study
   * - insertion, latest register (flow, placement wires)
     - 277.4 ps at SS, 201.2 ps at FF
   * - skew at the registers (flow)
     - 24.4 ps at SS, 29.4 ps at FF
   * - port registers' spread from the mean (flow)
     - 11.8 ps at SS, 14.4 ps at FF
   * - hold buffers
     - 375 at the clock tree, 353 at global route
   * - global route overflow after repair
     - 5 tracks on 5 edges, tightest 118% at (138, 6) um
   * - utilization (cells, taps and SRAMs)
     - 55.4% of the core, as release 1.1
   * - Vt mix
     - LVT 20.5%, RVT 71.0%, SLVT 8.5% of 33,803 cells

Cell-area budget against the locked die: the core is 33,673.5 um2, of which
the SRAMs take 12,640.3 um2. The study's cells and taps fill 6,015 um2
(55.4% in all). The grade's ceiling of 60% leaves 20,204 um2, so cells and
taps may grow to 7,564 um2, 1,549 um2 (26%) over the study.

Trial with the new output queue
-------------------------------

The queue of commit e489f6d (``pix_out_ready`` as the last select) was taken
to global route with the study's flow, on the working tree of 6f91394 with
that file changed (``build/trial_rtl``). On global routes the
``pix_out_ready`` paths read +35.9 ps of setup at SS (study: +7.4) and
-9.0 ps of hold at FF (study: -18.5), now through 5 levels of a buffer and
inverter tree; within a unit +30.9 ps, overflow 6 tracks. The hold repair
again left these ends alone, since padding them took setup below its 25 ps
margin, which led to the second hold pass of commit 3128731.

Not run on the study: the rest of sign-off (it was taken to timing only),
views, IR drop and power.
