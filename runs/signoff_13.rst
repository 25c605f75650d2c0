Sign-off 13: release 1.7 with pix_out_ready's window mended
=============================================================

Release 1.7, this checkout's RTL at 800 ps (level ``bodrog_tmo_1g25_lp``),
was laid out afresh from synthesis up by ``make grade-lp-final`` on commit
dbe12b6, at 8 threads, in ``build/1g25_lp``: the SRAM gates on the root 75
um back from their SRAMs, two BUFx2 SLVT cells at `pix_out_ready`'s pin, the
port gate guard and the hold trim's setup step (:doc:`port_window_1_7`).
The final DEF is sha256 ``4da3d97b4713...``. ``make grade-lp-views`` wrote
its views and ``make grade-lp-release-views`` copied them to ``views/``
(commit c1fc946); the abstract is unchanged. ``make grade-lp-signoff-run
SIGNOFF_FLAGS=--record`` then ran the whole sign-off, with release 1.2's
final DEF (sha256 ``194f9f916c53...``, built here from its release commit)
as the frozen start. Release 1.8's layout, built again on the same commit
in ``build/lp``, gave the same final DEF as in :doc:`signoff_12`
(``24a209779d92...``), so its record stands.

Sign-off
--------

.. code-block:: text

   PASS  slack        33 of 33 items passed, 325 s
   PASS  clocks       10 of 10 items passed, 849 s
   PASS  frozen       3 of 3 items passed
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  power        3 of 3 items passed, 907 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  rtl          7 of 7 items passed, 1153 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 120 s
   figures: ... synth_cells=30236 cell_area_um2=6144.1 wire_length_um=2.6631e+05 power_mw=61.724
            period_ns=0.8 setup_slack_ns=0.003418 hold_slack_ns=0.009714 ...
   SIGNOFF PASS bodrog_tmo_1g25_lp: 31 passed; not applicable: antenna, levels, record

The lines of the other 22 passing checks are left out. The power goal of at
most 64.5 mW is met with 61.72 mW, of which 42.58 mW the SRAMs and 1.26 mW
leakage. The worst setup is +3.4 ps at SS, from `pix_out_ready` to
`u_out_queue.g_entry[1].value[33]`; hold is +22.1 ps at SS and +9.7 ps at
FF, neither on `pix_out_ready`. The static drop is 0.94% (6.6 mV). The
port registers stand within 6.2 ps of the mean at SS in functional mode.

Own checks
----------

.. code-block:: text

   FIGURE PASS ir_drop_pct 0.937, at most 2.25 (the chip's grid keeps the rest of the specification's 3%)
   PORTS bound fast pix_out_ready hold_fall no higher: reference 110.14, model 105.87, margin +4.26 ps, met
   PORTS bound fast pix_out_ready hold_rise no higher: reference 107.95, model 104.24, margin +3.71 ps, met
   PORTS PASS every port within 1 ps or its listed bound, and no bounded figure rose (1 given)
   LEF equal to release 1.2's
   PASS Vt mix: LVT 10.8%, RVT 69.8%, SLVT 19.5% of 36097 logic cells, taps aside
   FIGURE clock func_fast mean_ps 144.9 insertion_ps 169.1 skew_ps 16.6 port_spread_ps 9.4 sram_lead_min_ps 30.3 sram_lead_max_ps 47.9
   FIGURE clock func_slow mean_ps 214.8 insertion_ps 247.3 skew_ps 19.1 port_spread_ps 9.5 sram_lead_min_ps 41.6 sram_lead_max_ps 61.2
   FIGURE queue func_fast reference_ps 144.9 queue_registers 83 offset_min_ps 2.3 offset_max_ps 4.1
   CLOCK TREE PASSED

   BOUNDARY PASS: every timed port within 2.0 ps at SS, FF
   SCAN PASS 8 chains, 8432 flops, 9 SRAMs held off in 2364 shift cycles (10 s)
   14 streams, 0 not as gap_outcomes.txt expects

Each ran as ``make grade-lp-TARGET`` on the same build, with the fault
tests of the IR target (a drop 0.01% over it fails), the boundary timing
(3 of 3 planted faults caught), the port comparison (9 of 9), the routed
clock, the scan shift (8 of 8) and the gap cases (both planted streams missed). The models lie within 0.58 ps of the
block on every timed port group; at FF `pix_out_ready`'s worst hold is
13.82 ps on the block and 13.74 ps on the model. The enable slack record
gives 153.0 ps for the pipeline flops, 188.8 ps for the clock gates, 253.8
ps for the SRAM enables and 136.3 ps for `pix_in_ready`. The four-state
bench and the packets cases (14 runs) passed. The floorplan check passed
with a utilization of 56.2% (ceiling 60%).

Not run
-------

The release run of ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone was not made. Release 1.6's layout was built here from its release
commit (``make release-1.6-grade-lp-final``) only to read its
`pix_out_ready` paths. Its final DEF equalled that of its record
(sha256 ``407f830fd65d...``, :doc:`signoff_11`); its sign-off was not run.

Figures against release 1.7's first layout
------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - this layout
     - first layout (:doc:`signoff_12`)
     - release 1.6 (:doc:`signoff_11`)
   * - setup at SS, func
     - +3.4 ps
     - +2.8 ps
     - +4.6 ps
   * - hold at SS / FF, func
     - +22.1 / +9.7 ps
     - +13.9 / +0.9 ps
     - +26.4 / +8.3 ps
   * - mean register arrival at SS / TT / FF
     - 214.8 / 168.9 / 144.9 ps
     - 221.4 / 174.8 / 150.4 ps
     - 218.0 / 171.6 / 147.2 ps
   * - `pix_out_ready` hold requirement at FF, falling / rising
     - 105.87 / 104.24 ps
     - 124.35 / 123.90 ps
     - 110.14 / 107.95 ps
   * - `pix_out_ready` setup requirement at SS, falling / rising
     - -35.45 / -37.40 ps
     - not tabled
     - -42.98 / -47.27 ps
   * - power on the workload at TT
     - 61.72 mW
     - 61.46 mW
     - 60.73 mW
   * - SLVT share of logic cells
     - 19.5%
     - 12.6%
     - 9.2%
   * - static drop
     - 0.94%
     - 0.99%
     - 1.04%
