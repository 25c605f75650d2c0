Release 1.3 from a clean clone
==============================

Release 1.3 is release 1.1 at 1.125 GHz, built from the sources of its
release commit d1a6d90, the 1.25 GHz grade of release 1.2, built from the
sources of its release commit fa55cf5, and the low-power revision of the
1.125 GHz block, built from this checkout. The release run is

.. code-block:: text

   git clone ... && cd ... && HOME=$(mktemp -d) make signoff SIGNOFF_FLAGS=--release

on commit 6b6ad93 with an empty build folder, 8 threads a layout step, on 15
cores that also ran ``make ci`` on a clean clone of 091a45e for part of the
time. It rebuilt release 1.0 from commit 38278dc and the ECO of release 1.1
in ``build/release_1_1/src`` and signed that off with its own checks, then
built the grade in ``build/release_1_2/src`` and signed it off with its own
checks, then built the revision from synthesis up in ``build/lp``, with its
views, and signed it off with its own checks.

.. code-block:: text

   SIGNOFF PASS bodrog_tmo: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_1g25: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_lp: 31 passed; not applicable: lock, antenna, levels
   27 passed, 0 failed
   real	91m36.736s

All three verdicts are with the release bars, so no item was open, and all
three record checks passed (21 of 21 figures against ``runs/signoff.csv``).
The lock check was not applicable, because the clone lay where no locked
limits are beside it; ``make ci`` and the runs of :doc:`signoff_9` and
:doc:`signoff_10` compared the lock. The 27 own steps: release 1.1's
boundary timing and its check on bad models, its views against release
1.0's and that comparison's check, floorplan, clock tree, enable slack,
four-state bench, scan shift and the shift simulation failing on release
1.0's netlist; then the grade's boundary timing and its check, floorplan,
clock tree, enable slack, four-state bench and scan shift; then the same
for the revision.

Figures
-------

Each of the three came out equal to its sign-off record: release 1.1 to
:doc:`signoff_7` (setup +32.8 ps, hold +9.3 ps, 72.38 mW), the grade to
:doc:`signoff_8` and :doc:`signoff_9` (setup +24.5 ps, hold +5.9 ps,
80.67 mW), the revision to :doc:`signoff_10` (setup +37.0 ps, hold +9.3 ps,
54.74 mW). The final DEFs of all three are byte-identical to those of the
records' builds. The boundary checks put every timed port within 2 ps, the
floorplan checks read 55.4%, 55.7% and 55.8%, and the scan shift held all
nine SRAMs off in 2,314, 2,316 and 2,318 shift cycles.

``make ci`` on a clean clone of 091a45e (same code as 6b6ad93, with records
and documents added) with an empty HOME passed all 15 steps in 10 minutes
34 seconds, beside this run.

