Study of the low-power revision at 800 ps
=========================================

This checkout's RTL (the low-power revision with the grade's output queue and
the E1 and E2 fix) was synthesized at 800 ps and taken through the floorplan
of release 1.2, scan, the revision's clock structure (a clock gate at each
SRAM's clock pin, tapped from the register tree with a 50 ps lead), hold
repair, global and detailed routing and extraction, with the flow of this
checkout unchanged but for the period. The run is ``make grade-lp-final``
on the working tree of commit 8ead7d4 (constraints ``constraints/1g25_lp``,
build folder ``build/1g25_lp``, 8 threads), and sign-off's timing alone on
its routed layout (``signoff run signoff/bodrog_tmo_1g25_lp.toml -D
build=... --only timing``).

The first run stopped at the tree stage, where the own clock check read bank
0's SRAM 65.1 ps ahead of its launching registers against 50 +- 15 ps. The
tree stage was run again with that check's tolerance at 16 ps, given on
make's command line for this study alone, and the run went on unchanged. The
routed clock check then failed on the final layout (bank 0 at 67.1 ps and
bank 6 at 65.3 ps), after the timing and the extraction had been written.

Slack by class
--------------

Each endpoint's worst path in func mode, setup at SS and hold at FF, tabled
by ``scripts/path_classes.py`` from the flow's timing of each stage and from
sign-off's ``sta.tsv``. Sign-off read the routed layout within 0.7 ps of the
flow's final timing in every class.

.. list-table:: Setup at SS, worst slack (ps)
   :header-rows: 1

   * - class
     - global route
     - routed, flow
     - routed, sign-off
     - worst path (sign-off)
   * - ``pix_out_ready``
     - +4.8
     - +4.3
     - +4.9
     - ``pix_out_ready`` to ``u_out_queue.g_entry[1].value[16]``
   * - other inputs
     - +36.2
     - +42.4
     - +43.1
     - ``pix_in_valid`` to ``u_head.accept_q``
   * - outputs
     - +16.6
     - +24.3
     - +23.7
     - ``u_out_queue.g_entry[0].value[7]`` to ``pix_out_data[7]``
   * - enable
     - +118.4
     - +137.5
     - +137.4
     - enable copy 6 to ``u_gamut.g_bank[4].u_bank.hold_node[10]``
   * - SRAM inputs
     - +85.4
     - +98.3
     - +98.4
     - ``u_local.u_prefetch.second_q`` to the grid buffer's ``addr_in[6]``
   * - clock gates
     - +61.5
     - +68.4
     - +68.7
     - ``u_local.payload_s10_q[3]`` to bank 6's S11 gate
   * - within a unit
     - +23.8
     - +30.4
     - +30.5
     - ``u_gamut.vertex_s14[2][0]`` to ``u_gamut.product_s15[2][0][13]``
   * - across units
     - +28.9
     - +39.9
     - +39.9
     - ``u_tone.data_s4[20]`` to ``u_local.u_interp.fraction_z_q[7]``

.. list-table:: Hold at FF, worst slack (ps)
   :header-rows: 1

   * - class
     - global route
     - routed, flow
     - routed, sign-off
   * - ``pix_out_ready``
     - +5.4
     - +13.8
     - +13.2
   * - other inputs
     - +20.2
     - +21.1
     - +20.4
   * - outputs
     - +40.2
     - +34.9
     - +35.5
   * - SRAM inputs
     - +20.3
     - +16.4
     - +16.4
   * - within a unit
     - +14.3
     - +13.8
     - +13.3
   * - across units
     - +14.6
     - +15.8
     - +15.8

The tree stage read -9.1 ps of setup at SS before repair and +4.6 ps after
it. The layout took 1,304 hold buffers (release 1.5: 806, release 1.4:
1,027) and has 110,518 instances at 56% utilization.

Paths of the low-power changes
------------------------------

The worst setup path at SS into each endpoint group that the revision added
or tightened, on the routed layout of the study (flow, extracted wires),
against release 1.4's at 889 ps (:doc:`signoff_10`):

.. list-table::
   :header-rows: 1

   * - endpoints
     - 800 ps
     - 889 ps
     - worst path at 800 ps
   * - ``access_s11`` (the tetrahedron decision into the LUT row)
     - +84.4
     - +173.3
     - ``u_local.payload_s10_q[3]`` to bank 7
   * - ``address_s11`` (64)
     - +63.3
     - +127.3
     - ``u_local.payload_s10_q[11]`` to bank 0's ``address_s11[7]``
   * - the SRAM gates' enables (8 banks)
     - +164.9
     - +299.9 or more
     - enable copy 6 to bank 5's gate
   * - the grid buffer's gate
     - +88.3
     - +141.6
     - ``u_local.u_link.node_q[0]``
   * - SRAM ``addr_in`` (72)
     - +98.3
     - +139.5 (all SRAM inputs)
     - ``u_local.u_prefetch.second_q`` to the grid buffer
   * - SRAM ``ce_in``, ``we_in``, ``wd_in``
     - +185.5, +240.8, +251.7
     -
     - the link's ``node_q[0]``; ``u_gamut.staged_node0[0]``

Every one keeps more than 60 ps at 800 ps. The decision costs the address
paths about the 89 ps of the shorter period and no more, so the revision's
structure needs no change at the grade's period.

Other inputs with the E1 fix (H5)
---------------------------------

The RTL carries the E1 fix, which adds ``pix_in_sof``, ``pix_in_cfg`` and
``pix_in_valid`` to the terms of ``u_head.accept_q``. A fresh synthesis at
800 ps puts the class at +42.4 ps (flow) and +43.1 ps (sign-off), its worst
path being ``pix_in_valid`` to ``accept_q``. ``pix_in_sof`` to ``accept_q``
has +73.9 ps and ``pix_in_cfg`` +69.3 ps. The review's estimate of about -22
ps was for release 1.4's structure at the shorter period, and a fresh
synthesis is not bound to it, so the RTL keeps its form and the clear term
is not moved off the pins' paths.

The pix_out_ready window (H1)
-----------------------------

``pix_out_ready`` reaches the 83 registers of the output queue through a
port buffer, two levels of fanout buffers and an AO22, and in this layout
through one hold buffer (``BUFx2_ASAP7_75t_R``) ahead of the port buffer,
which all 83 paths share. Its input delay counts from the reference
register, the register clock pin nearest the mean arrival (SS:
``u_tone.knot_low_s3[2][9]``, FF: ``u_local.u_prefetch.upper_node_q[51]``,
each within 0.01 ps of the mean). From the flow's reports of the worst
paths on extracted wires:

.. list-table::
   :header-rows: 1

   * - term (ps)
     - setup at SS
     - hold at FF
   * - budget outside the block
     - 578.0
     - 0.0
   * - uncertainty
     - 27.0
     - 8.0
   * - setup or hold time of the SDFH
     - 29.4
     - 6.7
   * - clock term (capture against the reference, with OCV)
     - 45.4
     - 22.4
   * - path allowed
     - at most 120.2
     - at least 37.1
   * - path in the layout
     - 115.9 (hold buffer 25.6)
     - 50.8 (hold buffer 11.2)
   * - slack
     - +4.3
     - +13.8

The clock terms are the reference's late arrival against the capture
register's early one at SS, and the reverse at FF, so they hold both the
OCV derates on some 220 and 150 ps of insertion and the queue registers'
place against the reference. In this layout the queue registers come 0.9 to
5.5 ps before the reference at SS and 1.4 to 4.6 ps before it at FF, where
the grade's tree put them 22 ps after it at FF. With the queue registers
where they are, a path without the hold buffer would have about +30 ps of
setup and +2.5 ps of hold, so the window is some 35 ps wide at SS against
the review's 4 ps on the grade's tree.

One structure serves both ends: the port buffer and two levels of fanout
buffers carry the 83 loads within the setup bound, and the hold repair pads
the shared net ahead of the port buffer when the FF end comes within its
margin (10 ps). The hold requirement that the chip top reads for
``pix_out_ready`` is the FF end as the timing models give it, and release
1.6 may not raise it above release 1.5's (H2). Removing the hold buffer
would lower the path's minimum delay by 11.2 ps at FF and raise that
requirement by as much, so whether release 1.6 keeps it is settled by the
comparison of the models, not by the window.

The own clock check bounds the queue registers against the reference from
these figures: at SS from -9 ps (each ps earlier costs about a ps of the
+4.3 ps of setup, taken at the worst register's -5.2 ps) to +10 ps, and at
FF from -10 ps to +6 ps (each ps later costs about a ps of the +13.8 ps of
hold, taken at -1.4 ps, and keeps 6 ps of it).

Clock
-----

The own check on the study's routed layout (``make grade-lp-routed-clock``
with release 1.6's bounds):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - tree stage, SS
     - routed, SS
     - routed, FF
     - bound
   * - mean register arrival
     - 237.2
     - 220.5
     - 149.5
     - 218.3 +- 10 at SS; 147.7, -10 to +2, at FF
   * - skew
     - 18.9
     - 17.0
     - 16.2
     - 20
   * - port registers from the mean
     - 8.3
     - 6.7
     - 7.9
     - 10
   * - SRAM leads
     - 35.6 to 65.1
     - 35.0 to 67.1
     - 22.6 to 41.0
     - 50 +- 15 at SS
   * - SRAM clock edges
     -
     - 44.7 to 65.8
     - 23.5 to 32.8
     - 80 at SS

The mean, skew and port spread meet release 1.6's bounds, the FF mean with
0.2 ps to spare. Banks 1 to 4 take their gates' clocks from branches of the
register tree and came out 35.0 to 42.1 ps ahead. Banks 0, 5, 6 and 7 and
the grid buffer lie 97 to 191 um from the root's nearest branch point, over
``SRAM_CLOCK_ROOT_REACH``, and hang on the root's net. Their gates see edges
of 165 to 180 ps at the end of those wires, so each size or threshold step
of the gate moves the lead by 10 to 30 ps: an ICGx5 in L led by 65 to 67 ps
and one in R by 40 ps. The tree stage read those gates' edges 20 to 60 ps
slower than the routed wires, so each came out 2 to 5 ps further ahead once
routed, and the register-tapped ones 2.5 to 5 ps less far.

What followed
-------------

Five layouts of the same synthesis and placement followed, each taken
through routing (build folders of their own, 8 threads but for two at 4):

.. list-table::
   :header-rows: 1

   * - change at the tree stage
     - result
   * - ICGx4 and ICGx3 in L and R and the DC family's R gates in the gate
       list, and a tap that misses by more than ``SRAM_CLOCK_TRIM`` chosen
       again
     - the DC gates brought every lead to 41 to 56 ps, but their clock pins
       (5.6 fF against 2.1) slowed the root and put the mean 6.6 ps later
       at the tree stage, over the FF bound; given up
   * - the same with ``SRAM_CLOCK_ROOT_REACH`` at 100 um, so that banks 0
       and 5 hang on the register tree
     - the mean 4 ps later all the same, and the tree left the
       ``pix_out_ready`` paths 10 ps short of hold at FF after repair;
       given up
   * - plain gates only, each kind of tap aiming 4 ps off the lead
       (``SRAM_CLOCK_LEAD_BIAS``) for the estimate's known error
     - the nearest gate on the root's wires was either 61 ps (L) or 32 ps
       (R) ahead, so the choice came down to a fraction of a ps; bank 6 at
       32.5 ps at the tree stage
   * - a trim buffer at the SRAM's pin behind a gate that leaves its SRAM
       early (``SRAM_CLOCK_TRIM_BUFFERS``), with the gate chosen early
     - leads 37.1 to 49.4 ps routed, skew and spread met, but the mean 223.3
       ps at SS and 151.8 ps at FF, 4.1 ps over the FF bound
   * - the gates on the root stand 60 um back from their SRAMs toward the
       root (``SRAM_CLOCK_GATE_SETBACK``), which shortens the root's wires
     - mean 211.6 and 141.5 ps, but the hold repair padded the
       ``pix_out_ready`` paths with a slower buffer and left them at -9.0
       ps of setup
   * - setback of 30 um, and of 40 um beside it
     - 30 um: mean 219.0 and 147.8 ps, leads 37.8 to 52.5 ps,
       ``pix_out_ready`` +6.5 and +11.0 ps; 40 um: 214.6 and 143.9 ps,
       leads 37.9 to 57.0 ps, +5.1 and +12.6 ps

Release 1.6 takes the setback of 30 um, whose mean is release 1.2's within
0.7 ps at SS and 0.1 ps at FF, the point to which the chip top balances.
Each um of setback moved the routed mean by about 0.2 ps at SS, as the
estimate did. No RTL change was needed: the low-power paths and the other
inputs keep 40 ps or more at 800 ps.

After the tree
--------------

Three more faults of the first whole layouts were found on the routed
database, and each was fixed in the flow and the layout built again from
the stage that changed (8 threads, ``build/1g25_lp`` and a worktree of its
own for the third):

.. list-table::
   :header-rows: 1

   * - found
     - change
     - result
   * - the static drop of the layout above was 2.32% on the worst rail, over
       the 2.25% that the chip grid leaves the block (H4); the drop ran along
       the M2 rails between M5 straps 10.8 um apart
     - the core's M5 straps at 5.4 um (``flow/pdn.tcl``)
     - 1.04% (VDD) and 0.96% (VSS) by sign-off's ir check alone on that
       layout; timing within 1 ps
   * - ``pix_out_ready``'s hold requirement at FF in the new model was
       112.73 ps on the falling edge, 1.4 ps over release 1.5's 111.33 ps
       (H2); the seven fastest paths end at output queue registers of one
       clock gate
     - a hold trim on the extracted layout (``flow/hold_trim.tcl``): first
       the clock gate of each endpoint under a target slack at FF one
       threshold faster, then the data cell in front of the endpoint one
       threshold slower, each taken back where setup at SS falls under 4 ps
       or the gate's registers' launched hold under 5 ps
     - with slower data cells alone and a setup margin of 6 ps the fastest
       slack rose only from 8.2 to 9.7 ps (requirement 112.35 ps), since the
       next swap cost about 9 ps of setup for 2 ps of hold; the faster gate
       gave 2.9 ps at FF for 5.9 ps at SS. With the gate first and a target
       of 11.5 ps the requirement came to 110.41 ps
   * - 19 of the 41 ``pix_out_*`` outputs carried two hold buffers on the
       stem that their register shares with its own hold mux and the next
       register's scan input, which made them 25 to 31 ps later at FF (50 to
       71 ps at SS) than release 1.5's with 66 ps of hold to spare at the port
     - the output stems' nets are dont_touch after the port buffers are
       placed (``flow/cts.tcl``); a scan input on such a net hangs behind a
       buffer of its own (41 of them)
     - the outputs' clock-to-output within 11 ps under release 1.5's; with
       the stems held but no buffer for the scan inputs, one of them kept
       only 4.6 ps of hold at FF; with every other load moved behind a buffer,
       hold repair on the tree took back its port buffer on
       ``pix_out_ready`` for setup, which was left at -1.4 ps at FF after
       repair and 7.9 ps after the trim, and that variant was given up

Not checked
-----------

- Sign-off ran its timing groups alone on the study. Power, IR drop and the
  rest were not run on it.
- The window's terms were read from the flow's reports, which agreed with
  sign-off's slack within 0.6 ps on these paths, and not from sign-off's own
  path reports.
