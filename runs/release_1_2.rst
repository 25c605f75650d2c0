Release 1.2 from a clean clone
==============================

Release 1.2 is release 1.1 at 1.125 GHz, built from the sources of its
release commit d1a6d90, and the 1.25 GHz grade. The release run is

.. code-block:: text

   git clone ... && cd ... && HOME=$(mktemp -d) make signoff SIGNOFF_FLAGS=--release

on commit fa55cf5 with an empty build folder, 8 threads a layout step, on 15
cores that also ran ``make ci`` for its first 13 minutes. It rebuilt release
1.0 from commit 38278dc and the ECO of release 1.1 in
``build/release_1_1/src``, signed that off with its own checks, then built
the grade from synthesis up in ``build/1g25``, with its views, and signed it
off with its own checks.

.. code-block:: text

   SIGNOFF PASS bodrog_tmo: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bodrog_tmo_1g25: 32 passed; not applicable: antenna, levels
   19 passed, 0 failed
   real	67m33.846s

Both verdicts are with the release bars, so no item was open, and both
record checks passed (21 of 21 figures within 2% of ``runs/signoff.csv``).
The 19 own steps: release 1.1's boundary timing and its check on bad models,
its views against release 1.0's and that comparison's check, floorplan,
clock tree, enable slack, four-state bench, scan shift, and the shift
simulation failing on release 1.0's netlist; then the grade's boundary
timing and its check, floorplan, clock tree, enable slack, four-state bench
and scan shift.

Figures
-------

Both grades came out equal to their sign-off records, figure by figure:
release 1.1 to :doc:`signoff_7` (setup +32.8 ps, hold +9.3 ps, 72.38 mW,
IR 2.30%), the grade to :doc:`signoff_8` (setup +24.5 ps, hold +5.9 ps,
80.67 mW, IR 2.25%). The grade's final DEF is byte-identical to that of
``build/run3`` in :doc:`signoff_8` (sha256 194f9f916c53...), and its models to
the committed ``views/bodrog_tmo_1g25_*.lib``.

The pictures with ``_1g25`` in ``runs/`` are this run's: the layout by unit,
the clock tree and the spare cells from the final stage, and the IR map from
``make ir-map`` on this run's sign-off.

Not run: nothing of ``make signoff`` was left out. ``make ci`` was run apart
(13 minutes, 15 of 15 steps, on commit cfc284e).
