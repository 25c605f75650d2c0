Sign-off 8: the 1.25 GHz grade
==============================

The grade's layout was built from synthesis up with the flow of commit
57d39d5 (output queue of e489f6d, second hold pass of 3128731, pins from
release 1.1's abstract of cc6b659, Vt swaps first of e017c6a), in
``build/run3`` with 8 threads: ``make final views``, ``make release-views``,
then ``make signoff-run SIGNOFF_FLAGS=--record`` and the grade's own checks,
all with ``BUILD=build/run3``. A first layout with the flow of 3128731
(``build/run1``) met timing in sign-off (+9.9 ps setup, +3.1 ps hold) but
failed the frozen check on 162 pins whose places the pin placer had chosen
anew, which led to cc6b659.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 256 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 771 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  rtl          7 of 7 items passed, 998 s
   SIGNOFF PASS bodrog_tmo_1g25: 31 passed; not applicable: antenna, levels, record

The record check was not applicable because the run wrote the grade's rows
of ``runs/signoff.csv``. The own checks all passed: boundary timing of the
new models (every timed port within 2.0 ps at SS and FF) and its check on
two bad models, floorplan (8 of 8), clock tree, enable slack, the four-state
bench (11 runs), and the scan shift of the routed netlist (8 chains, 8,229
flops, every SRAM's ``ce_in`` and ``we_in`` low in all 2,316 shift cycles).
The grade's LEF is byte-identical to release 1.1's.

Against release 1.1
-------------------

Release 1.1's figures are from :doc:`signoff_7`, the grade's from this run;
both are sign-off's unless an own check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (889 ps)
     - 1.25 GHz grade (800 ps)
   * - setup slack, func, SS / FF
     - +32.8 / +146.1 ps
     - +24.5 / +96.8 ps
   * - setup slack, shift, SS / FF
     - +832.3 / +859.2 ps
     - +748.2 / +771.3 ps
   * - hold slack, func and shift, SS / FF
     - +29.1 / +9.3 ps
     - +25.5 / +5.9 ps
   * - enable slack: pipeline flops, clock gates, SRAM ``ce_in``, ``pix_in_ready`` (flow)
     - 169.5, 214.6, 279.6, 151.8 ps
     - 174.9, 219.0, 320.6, 76.3 ps
   * - static IR drop, worst rail
     - 2.30% (16.1 mV)
     - 2.25% (15.7 mV)
   * - power on the workload, TT
     - 72.38 mW (SRAMs 55.54)
     - 80.67 mW (SRAMs 61.65)
   * - placed cells, synthesized cells
     - 33,913, 28,863
     - 34,751, 29,554
   * - SLVT share (own floorplan check)
     - 9.5%
     - 9.8%
   * - cell area
     - 5,876.2 um2
     - 5,963.7 um2
   * - utilization, cells, taps and SRAMs (own check)
     - 55.4%
     - 55.7% (ceiling 60%)
   * - wire length
     - 258,443 um
     - 268,561 um
   * - mean clock arrival at SS / FF
     - 215.8 / 145.8 ps
     - 218.3 / 147.7 ps
   * - skew at the registers, SS
     - 17.2 ps
     - 27.5 ps
   * - port registers from the mean arrival
     - 7.3 ps
     - 18.0 ps
   * - latest register clock, SS / FF (own check, late derate)
     - 262 / 183 ps
     - 271.3 / 189.3 ps
   * - hold buffers
     - 903
     - 806
   * - spare cells
     - 816 in 48 groups (ECO)
     - 884 in 52 groups, 4 at the enable copies (placed with the design)

The flow's final timing read +24.2 ps of setup at SS and +6.7 ps of hold at
FF, within 0.8 ps of sign-off's.

Worst paths by class
--------------------

Each endpoint's worst path in func mode, setup at SS and hold at FF, tabled
by ``scripts/path_classes.py`` from sign-off's ``sta.tsv`` of this run and
from the flow's final timing (``build/run3/final/classes.md``), whose
levels are given.

.. list-table::
   :header-rows: 1

   * - class
     - setup, sign-off
     - setup, flow
     - hold, sign-off
     - hold, flow
     - levels (setup / hold, flow)
   * - ``pix_out_ready``
     - +24.5
     - +24.2
     - +5.9
     - +6.7
     - 4 / 4, one hold buffer
   * - other inputs
     - +44.5
     - +44.2
     - +21.0
     - +21.8
     - 8 / 4
   * - outputs
     - +77.8
     - +56.1
     - +38.5
     - +28.2
     - 2 / 2
   * - enable
     - +175.0
     - +174.9
     - +55.6
     - +55.6
     - 7 / 2
   * - SRAM inputs
     - +122.5
     - +122.6
     - +23.7
     - +23.6
     - 9 / 1
   * - SRAM reads
     - no endpoint's worst
     - +294.2
     - no endpoint's worst
     - +135.5
     - 2 / 1
   * - clock gates
     - +160.2
     - +160.1
     - +64.3
     - +64.3
     - 5 / 2
   * - within a unit
     - +36.4
     - +36.3
     - +15.8
     - +15.8
     - 20 / 1
   * - across units
     - +62.2
     - +62.2
     - +14.6
     - +14.6
     - 16 / 2

The worst setup path is ``pix_out_ready`` to
``u_out_queue.g_entry[1].value[2]``, the worst hold path ``pix_out_ready``
to ``u_out_queue.g_entry[0].value[35]``. All 83 ``pix_out_ready`` paths run
through one hold buffer (a BUFx2 on the port's net, ahead of the tree),
and one branch has a second; the specification's aim of no hold buffer on
that path is not met. Without them the short branches would miss hold at FF
by about 10 ps, because the queue's registers are clocked later than the
reference register at FF (design review, S1).

No hold buffer on pix_out_ready: three attempts
-----------------------------------------------

The specification aimed at no hold buffer on the ``pix_out_ready`` paths.
Three changes, each at a cause, were tried:

.. list-table::
   :header-rows: 1

   * - attempt
     - cause addressed
     - result
   * - ``pix_out_ready`` as the last select (e489f6d), on the global routes
       of the trial in :doc:`study_1g25`
     - 4 to 7 levels with different branches for setup and hold
     - setup +35.9 ps at SS, hold -9.0 ps at FF (70 ends); the first hold
       pass would not pad them
   * - a second hold pass down to 8 ps of setup (3128731), this run
     - the 25 ps setup margin of the hold repair
     - sign-off setup +24.5 ps, hold +5.9 ps, with one buffer at the port
       on all 83 paths and one more on one branch
   * - the ready tree's 12 buffers and inverters swapped to RVT and held
       there through the repair at the clock tree stage (a trial on the
       flow of fa55cf5, not kept)
     - SLVT on the short branches, too fast at FF
     - at the clock tree stage setup -33.2 ps at SS, hold +9.5 ps at FF;
       the repair added 12 cells on the tree's nets and still missed
       setup, so the trial was stopped there

The best is this run's, with one buffer at the port. What limits it is the
queue registers' clock at FF (design review S1): they are clocked after the
reference register at FF but not at SS, which takes about 38 ps of the hold
window at FF, and any delay added in cells costs about 2.5 times as much at
SS.

Pictures
--------

:file:`layout_1g25.png` (cells by unit), :file:`clock_tree_1g25.png`,
:file:`spare_cells_1g25.png` and :file:`ir_map_1g25.png` (``make ir-map`` from
the sign-off's node voltages) are from the release run of
:doc:`release_1_2`, whose layout is byte-identical to this one.
The IR hotspot is again the LUT channel of banks 4 and 5.

Not run: the release bars, which the release run uses.
