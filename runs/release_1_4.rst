Release 1.4 from a clean clone
==============================

Release 1.4 is release 1.1 at 1.125 GHz, built from the sources of its
release commit d1a6d90, the 1.25 GHz grade of release 1.2, built from the
sources of its release commit fa55cf5, and the low-power revision as
release 1.3's layout, built from the sources of its release commit 6b6ad93,
with the metal-only ECO of this checkout. The release run is

.. code-block:: text

   git clone ... && cd ... && HOME=$(mktemp -d) make signoff SIGNOFF_FLAGS=--release THREADS=8

on commit ca8e266 with an empty build folder, on 15 cores that also ran
``make ci`` on a clean clone of 30a910c and other work for part of the
time. It rebuilt release 1.0 from commit 38278dc and the ECO of release 1.1
in ``build/release_1_1/src`` and signed that off with its own checks, then
built the grade in ``build/release_1_2/src`` and signed it off with its own
checks, then built release 1.3 from synthesis up in
``build/release_1_3/src``, made the ECO in ``build/eco`` with its views,
and signed release 1.4 off with its own checks.

.. code-block:: text

   SIGNOFF PASS bodrog_tmo: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_1g25: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_lp: 31 passed; not applicable: lock, antenna, levels
   37 passed, 0 failed
   real	106m36.444s

All three verdicts are with the release bars, so no item was open, and all
three record checks passed (21 of 21 figures against ``runs/signoff.csv``).
The lock check was not applicable, because the clone lay where no locked
limits are beside it; ``make ci`` and the run of :doc:`eco_1_4` compared
the lock. The own steps of releases 1.1 and 1.2 are those of
:doc:`release_1_3`. Those of release 1.4: the build of release 1.3, the
boundary timing and its check on bad models, the views against release
1.3's and that comparison's check, floorplan, the routed clock and its
check on bad tables, enable slack, four-state bench, scan shift, the ECO's
checks on a bad layout, each ``packets`` case alone on this RTL and on
those of releases 1.1, 1.2 and 1.3, and the lockstep comparison with
release 1.3's RTL.

Figures
-------

Release 1.1 and the grade came out equal to their records, as in
:doc:`release_1_3`. The rebuilt release 1.3 passed the ECO stage's hash
check, so its final DEF and synthesized netlist equal release 1.3's. Release
1.4 came out equal to :doc:`eco_1_4` (setup +36.0 ps, hold +9.3 ps,
54.74 mW, 15 nets rerouted, no cell changed), and its final DEF and patched
synthesis are byte-identical to those of that record's build. The boundary
checks put every timed port within 2 ps, the floorplan checks read 55.4%,
55.7% and 55.8%, the scan shift held all nine SRAMs off in 2,314, 2,316 and
2,318 shift cycles, the four errata runs each had the four fault cases fail
and the stalled LUT word pass, and no output differed from release 1.3's in
the eleven earlier runs.

The pictures ``layout_1_4.png``, ``clock_tree_1_4.png`` and
``spare_cells_1_4.png`` were drawn by this run's final stage and name
commit ca8e266 and the start's commit.

``make ci`` on a clean clone of 30a910c (same code as ca8e266, with records
and documents added) with an empty HOME passed all 16 steps in 9 minutes 45
seconds, beside this run, and on a clone of 8f48a04 in 13 minutes 32
seconds.
