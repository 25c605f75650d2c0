Release 1.0
===========

Release 1.0 of Bodrog-TMO is the layout of commit 85595a0, with the release
views of commit 0cc07a6 under ``views/``. We cloned commit 38278dc into a new
folder, with no build folder and an empty ``HOME``, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It rebuilt everything from synthesis to the GDS and the hand-off views, ran
the whole sign-off with the release bars, and then the project's own
checks. It took 1,744 s (29 minutes) while ``make ci`` ran beside it on a
second clone, and ended with exit 0:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  faults       1 of 1 items passed, 50 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bodrog_tmo: 31 passed; not applicable: frozen, antenna, levels
   ...
   BOUNDARY PASS: every timed port within 2.0 ps at SS, FF
   3 passed, 0 failed
   0 of 8 checks failed
   CLOCK TREE PASSED
   SCAN PASS 8 chains, 8229 flops (11 s)
   8 passed, 0 failed

Nothing was open: the release bars ran with no pending row. The record
check found every main figure within 2% of :file:`signoff.csv`, and each
figure below equals that of the closing run of the same layout
(:doc:`signoff_5`). The rebuilt check found the committed LEF and Liberty
files equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - figure
     - :file:`signoff.csv` (:doc:`signoff_5`)
     - release run
   * - setup, func, SS
     - +34.3 ps
     - +34.3 ps
   * - hold, worst mode and corner
     - +9.2 ps
     - +9.2 ps
   * - power on the workload, TT
     - 72.38 mW
     - 72.38 mW
   * - cell area
     - 5,785.2 um2
     - 5,785.2 um2
   * - wire length
     - 257,810 um
     - 257,810 um
   * - synthesized cells
     - 28,734
     - 28,734
   * - latency, throughput
     - 18 cycles, 1 pixel a cycle
     - 18 cycles, 1 pixel a cycle

Requirement 7, the stall test: the bench runs ``stalls`` (two seeds, 30%
backpressure in bursts) and ``prefetch`` (a stall on the edge after every
prefetch read of the grid buffer) passed bit-exact on the RTL and, through
sign-off's gate-level check, on the synthesized and the final netlist.

Requirement 8, the enable's worst setup slack by endpoint group on the
final layout, from ``make own-enable-slack``:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst slack
   * - pipeline flops
     - 8,229
     - 169.5 ps
   * - clock gates, the copies included
     - 473
     - 214.6 ps
   * - SRAM ``ce_in``
     - 9
     - 309.6 ps
   * - ``pix_in_ready``
     - 1
     - 154.9 ps

The views' checks in the same run:

- ``check-boundary-timing``: every timed port of the SS and FF models
  agreed with the block's own slack on sign-off's database within 0.43 ps.
  The worst port is ``pix_out_ready`` at +34.3 ps setup at SS, +34.27 ps in
  the model.
- ``test-boundary-timing``: the model with the setup arc of
  ``pix_in_data[0]`` removed and the one with ``grid_ready``'s arc 20 ps
  slower both failed, and the clean model passed.
- The scan description traced 8 chains of 1,028 and 1,029 flops, 8,229 in
  all, as the stitcher reported them.

What was not checked is listed in the integration notes
(``doc/integration.rst``, section "Not checked, or resting on estimates")
and in the README's open items.
