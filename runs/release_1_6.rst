Release 1.6 from a clean clone
==============================

The release run signs off all four levels: release 1.1 at 1.125 GHz from
the sources of its release commit d1a6d90, release 1.4 (release 1.3's
layout with the metal-only ECO of this checkout's RTL), release 1.5
(release 1.2's layout with the metal-only ECO of the grade's fixed RTL) and
release 1.6 (this checkout's RTL laid out afresh at 800 ps). It was

.. code-block:: text

   git clone -q /work/main CLONE && cd CLONE && HOME=EMPTY_FOLDER make signoff SIGNOFF_FLAGS=--release

on commit 3078050, whose code and views equal cec965d's (later commits add
records and documents only), with an empty build folder and an empty HOME,
on 15 cores that ran nothing else. It started at 14:48:20 UTC and ended
after 9,988 s (166 minutes):

.. code-block:: text

   SIGNOFF PASS bodrog_tmo: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_lp: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_1g25: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS bodrog_tmo_1g25_lp: 31 passed; not applicable: lock, antenna, levels
   62 passed, 0 failed
   RELEASE rc=0 in 9988 s

All four verdicts are with the release bars, so no item of any level was
open, and all four record checks passed (21 of 21 figures against
``runs/signoff.csv``). The lock check was not applicable, because the clone
lay where no locked limits are beside it; ``make ci`` and the run of
:doc:`signoff_11` compared the lock.

Figures
-------

Releases 1.1, 1.4 and 1.5 came out equal to their records, as in
:doc:`release_1_5`: the rebuilt releases 1.2 and 1.3 passed their ECO
stages' start checks (final DEFs and synthesized netlists equal to the
released ones by hash, views equal to those committed at their release
commits). Release 1.6 was built from synthesis up in ``build/1g25_lp`` and
its final DEF is byte-identical to that of :doc:`signoff_11` (sha256
``407f830fd65d...``); its sign-off figures equal that record (setup +4.6
ps, hold +8.3 ps, 60.73 mW).

- The boundary checks put every timed port within 2 ps on all four levels.
- The floorplan checks read 55.4%, 55.8%, 55.7% and 55.8% with 9.5%,
  10.9%, 9.8% and 9.2% SLVT (releases 1.1, 1.4, 1.5 and 1.6).
- Release 1.6's own IR check read 1.044% against 2.25%, its port comparison
  with release 1.5's models passed with ``pix_out_ready``'s hold bound met,
  and its routed clock check passed at the final stage.
- The scan shift of each routed netlist passed with every SRAM's ``ce_in``
  and ``we_in`` low in every shift cycle.
- Each errata run had exactly the four fault cases fail, the cases and gap
  cases passed on the fixed RTLs, and the lockstep comparisons with the RTL
  of releases 1.3 and 1.2 found no differing output.

``make ci`` on a clean clone of cec965d with an empty HOME passed all 21
steps in 12 minutes 55 seconds, before this run.
