Sign-off 7: release 1.1 from its own sources
============================================

Before the 1.25 GHz grade changes any RTL, constraint or flow setting of
this checkout, release 1.1 is built from the sources of its release commit
(d1a6d90), which ``make release-1.1`` takes from git into
``build/release_1_1/src`` and builds there with their own Makefile. That
Makefile builds release 1.0 from commit 38278dc in turn and then the ECO.
The sign-off configuration ``signoff/bodrog_tmo.toml`` names the design file
``designs/bodrog_tmo.json``, whose RTL, SDC, spec, model and bench data are
those sources.

Run
---

``make signoff`` on a clone of commit f77185a with an empty build folder and
HOME. It rebuilt release 1.0, the ECO of 1.1 and its views, then ran the
whole sign-off and the own checks of release 1.1.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 1299 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bodrog_tmo: 32 passed; not applicable: antenna, levels

All 19 figures that ``runs/signoff.csv`` records for ``bodrog_tmo`` came out
exactly equal, among them setup slack 0.032783 ns, hold slack 0.009252 ns,
cell area 5,876.22 um2, power 72.3822 mW, wire length 258,443 um and 28,863
synthesized cells.

Of the own checks, compare-views, test-compare-views, own-floorplan,
own-clock-tree, own-enable-slack, bench-4state, own-scan-shift and
test-scan-shift-base passed. The two boundary timing steps failed with
``report.json is of another build/flow/final/bodrog_tmo.def``: the check finds
the sign-off's report by the DEF path that the sign-off read, which counts
from this checkout's root and not from release 1.1's sources. Commit 2f5823b
runs both steps from this checkout with the scripts of those sources, and on
the same sign-off folder they passed (every timed port within 2.0 ps at SS
and FF, and the three planted model faults caught).

Not run here: the release bars (``--release``), which the release run of
both grades will use.
