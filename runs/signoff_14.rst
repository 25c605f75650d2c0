Sign-off 14: releases 1.8 and 1.7 with the admission bench
==========================================================

Commit 0799def adds the admission bench to the sign-off configurations of
both levels as an extra bench, and a fault row for
``tests/faults/status_hold_bin62.patch`` judged by ``make
admission-bench`` (:doc:`admission_bench`). No layout input changed. With 8
threads in a new build folder, on commit 9db1b2f, ``make final views`` gave
release 1.8's final DEF again (sha256 ``24a209779d92...``), ``make
grade-lp-final grade-lp-views`` release 1.7's (``4da3d97b4713...``), and
the release builds gave the frozen starts of release 1.1
(``d5dc7193db3e...``) and release 1.2 (``194f9f916c53...``). ``make
signoff-run`` and ``make grade-lp-signoff-run`` then ran the whole sign-off
of each level on 0799def's files, one at a time, without ``--record``.
Each first ran synthesis and the tree stage again, whose stamps include
``tools/tools.mk``; both gave the same outputs, so no later stage ran and
the final DEFs stayed as above.

.. code-block:: text

   bodrog_tmo_lp
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 157 s
   PASS  faults       5 of 5 items passed, 63 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=29855 cell_area_um2=6173.9 wire_length_um=2.7285e+05 power_mw=54.972
            period_ns=0.889 setup_slack_ns=0.040853 hold_slack_ns=0.008486 ...
   SIGNOFF PASS bodrog_tmo_lp: 32 passed; not applicable: antenna, levels

   bodrog_tmo_1g25_lp
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 159 s
   PASS  faults       5 of 5 items passed, 63 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=30236 cell_area_um2=6144.1 wire_length_um=2.6631e+05 power_mw=61.724
            period_ns=0.8 setup_slack_ns=0.003418 hold_slack_ns=0.009714 ...
   SIGNOFF PASS bodrog_tmo_1g25_lp: 32 passed; not applicable: antenna, levels

The lines of the other 28 passing checks of each level are left out. Every
figure equals that of :doc:`signoff_12` (release 1.8) and
:doc:`signoff_13` (release 1.7), and the record check passed on
:file:`signoff.csv` as those runs wrote it. Coverage is 99.8% of lines and
99.7% of branches, and 30 of 30 and 20 of 20 mutants were caught, the same
by the locked bench alone. The faults check caught all five planted faults
at both levels, the new one with "at enabled edge 64 of 64" from the
admission bench's runs and the other four in the locked bench's runs as
before.

Not run
-------

The own checks of the layouts were not run again, since no layout, view or
constraint changed. ``make admission-bench`` and ``make
grade-lp-admission-bench``, which ``make signoff`` now runs among them,
passed on 0799def's files. The release run of ``make signoff
SIGNOFF_FLAGS=--release`` was not made, and it would not count the
admission bench.
