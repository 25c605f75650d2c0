Release 1.1 from a clean clone
==============================

The release commit is d1a6d90. We cloned it into a new folder, with an
empty build folder and an empty HOME, and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The run built release 1.0 from the sources of commit 38278dc (``make
base``), the ECO of release 1.1 on it, the views and the synthesized 1.1
netlist, all from committed files, and finished in 1,614 s on 15 cores.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bodrog_tmo: 32 passed; not applicable: antenna, levels
   ...
   11 passed, 0 failed

With the release bars nothing may be open, and no pending row exists. The
record check compared the run's figures with :file:`signoff.csv` from
:doc:`signoff_6`, and every figure of the two runs is equal but the RTL
simulation's run time. The final DEF is byte-identical to the one that
:doc:`signoff_6` judged.

The own checks all passed in the same run:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - boundary timing and its fault test
     - every timed port within 0.42 ps at SS and FF; both bad models fail
   * - views against release 1.0 and its fault test
     - LEF equal to 1.0's; every table within 1 ps or its listed bound;
       a slower and a missing arc both fail
   * - floorplan and scan targets
     - 8 of 8, 48 spare flops on no chain
   * - clock tree
     - latest register clock 261.8 ps at SS, skew 17.8 ps
   * - enable slack
     - pipeline flops 169.5, clock gates 214.6, SRAM ``ce_in`` 279.6,
       ``pix_in_ready`` 151.8 ps
   * - four-state bench
     - 11 of 11 runs
   * - scan shift, release 1.1
     - ``SCAN PASS 8 chains, 8229 flops, 9 SRAMs held off in 2314 shift cycles``
   * - scan shift, release 1.0
     - fails on every macro, as it must

The pictures :file:`layout.png`, :file:`clock_tree.png` and
:file:`spare_cells.png` were drawn by this run (``flow/picture.py``, titled
with commit d1a6d90). The unit picture counts the 843 cells of the ECO
among the repair buffers, since their names carry no unit; the spare cell
picture shows them.

``make ci`` on a clean clone of the same commit, with an empty HOME,
passed 13 of 13 steps in 380 s.
