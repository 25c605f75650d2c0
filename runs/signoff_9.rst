Sign-off 9: the 1.25 GHz grade from its release commit's sources
================================================================

Since commit e5d80b3, ``make release-1.2`` takes the sources of release
1.2's commit fa55cf5 from git into ``build/release_1_2/src`` and builds the
grade there with their own Makefile, as ``make release-1.1`` does for
release 1.1. The grade's sign-off configuration names the design file
``designs/bodrog_tmo_1g25.json``, whose RTL, SDC, specification, model and
bench are those sources, and its planted fault has a copy of its own
(``tests/faults/r1_ce_in_enable_only_1g25.patch``). The build folder was
the one that the release run of fa55cf5 (:doc:`release_1_2`) had built from
a clean clone, laid into ``build/release_1_2/src/build/1g25``; the stage
stamps, which hash the inputs' content, found every stage up to date.

``make signoff-run-1.2`` at commit a554efc, then the grade's own checks
(``make check-boundary-timing-1.2 test-boundary-timing-1.2`` and
``make release-1.2-STEP`` for the floorplan, clock tree, enable slack,
four-state bench and scan shift):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        14 of 14 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 347 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  frozen       3 of 3 items passed, 376 s
   PASS  faults       1 of 1 items passed, 137 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bodrog_tmo_1g25: 32 passed; not applicable: antenna, levels

   BOUNDARY PASS: every timed port within 2.0 ps at SS, FF
   PASS utilization: 55.7% of the 225.936 x 149.040 um core (cells, taps and SRAMs), ceiling 60%
   CLOCK TREE PASSED
   SCAN PASS 8 chains, 8229 flops, 9 SRAMs held off in 2316 shift cycles (10 s)

The record check found all 21 recorded figures of the grade equal to those
of :doc:`signoff_8` (setup +24.5 ps, hold +5.9 ps, 80.67 mW, 29,554
synthesized cells). The frozen check passed against release 1.1's final
DEF, built from d1a6d90. Both boundary fault tests failed as they must, the
four-state bench passed its 11 runs, and the enable slack record gave the
figures of :doc:`signoff_8`. Release 1.1 was not changed.
