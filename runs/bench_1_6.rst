Bench for release 1.6: gap outcomes, the scripts' period and the two simulators' cycle counts
============================================================================================

The malformed streams of E4 now have their outcomes checked, not only
reported. ``scripts/gap_outcomes.txt`` gives each stream's expected
outcome, in the terms of the interface's section Malformed streams:

- input: every word taken, or stalled until the reset, after which the
  modes and frame B alone must come out right;
- pixel: whether the watched pixel is taken in the cycle after the word
  before it (``next``) or waits for its credit (``waits``);
- frames A, B and C: every pixel out and none differing from the
  well-formed reference (``right``), or every pixel out and some differing
  (``wrong``);
- assertions: whether any of the RTL's assertions fired.

A ``-`` leaves a column unchecked. ``scripts/gap_cases.py`` prints a
``MISS`` line for each column that differs and exits 1. A table that does
not parse, or that names other streams than the script sends, stops the run
with ``CANNOT RUN`` and exit 2.

The packets cases and the gap cases also take the period from the
constraints in use (``--period-ps $(CLOCK_PERIOD)``), where both had 889 ps
written in. The four-state runs get it through ``BENCH_PERIOD_NS``, and
``make cases-1.5`` runs the grade's RTL with the grade's constraints.
``make grade-TARGET`` now sets ``CASES_RTL`` to the grade's sources, so
``make grade-gap-cases`` runs the grade's RTL. Before, it ran this
checkout's RTL with the grade's settings.

Gap outcomes
------------

Both fixed RTLs gave the outcomes of the table for all 14 streams. The
notes that the script prints at 889 ps are the same, line for line, as
before the change.

.. list-table::
   :header-rows: 1

   * - command
     - RTL, period
     - result
     - time
   * - ``make gap-cases``
     - this checkout's, 889 ps
     - 14 streams, 0 not as expected
     - 3 min 18 s
   * - ``make grade-gap-cases``
     - release 1.5's, 800 ps
     - 14 streams, 0 not as expected
     - 3 min 0 s
   * - ``make test-gap-cases``
     - copy with the planted fault, 889 ps, two streams
     - 2 streams, 2 missed (required)
     - 26 s

The planted fault in ``make test-gap-cases`` takes the exemption off the
edge that takes a header (``config_waiting`` without ``~pix_in_sof``), the
first form of E1's fix. Both header streams then miss:

.. code-block:: text

   MISS header_then_pixel: pixel expected next, observed waits
   MISS header_then_pixel: assertions expected fire, observed none
   MISS header_then_pixel_grid_late: pixel expected next, observed waits
   MISS header_then_pixel_grid_late: A expected wrong, observed right
   MISS header_then_pixel_grid_late: assertions expected fire, observed none
   2 streams, 2 not as gap_outcomes.txt expects

The table's reader stopped with exit 2 on a row of five fields, on an
unknown value (``maybe``), on a table without ``reset_continue``, on a
period of 0 ps and on an unknown stream name.

The interface and the RTL agree on every stream. Only the two header
streams fire assertions: ``tmo_head.sv:276`` (a line start spends a credit
that is not there), then ``tmo_local.sv:242``, and with the grid late two
in ``tmo_grid_prefetch.sv``. The interface does not mention them, because
it describes the block at its pins.

Period of the cases
-------------------

.. list-table::
   :header-rows: 1

   * - command
     - RTL, period
     - result
   * - ``make cases``
     - this checkout's, 889 ps
     - 10 runs, 0 not as expected (25 s)
   * - ``make grade-lp-cases``
     - this checkout's, 800 ps
     - 10 runs, 0 not as expected (25 s)
   * - ``make cases-1.5``
     - release 1.5's, 800 ps
     - 10 runs, 0 not as expected (23 s)
   * - ``make errata-1.3``
     - release 1.3's, 889 ps
     - 10 runs, 0 not as expected, the four errata cases fail
   * - ``make grade-lp-errata-1.3``
     - release 1.3's, 800 ps
     - 10 runs, 0 not as expected, the four errata cases fail

Each case gave the same cycle count at 800 ps as at 889 ps (814, 3,925,
928, 10,156 and 8,507 cycles in two states). The assertion of E1 is placed
at cycles 7,774 and 5,707 in both states and at both periods. The scripts
turn the simulators' times into cycles with the period they were given, so
a simulator left at 889 ps under a script at 800 ps would give other
cycles. The gap observer's clock at 800 ps is ``#0.400`` high and low.

``scripts/compare_rtl.py`` also turned assertion times into cycles at
889 ps, while it runs at the design file's period (800 ps for
``compare-1.2``). It now uses the period that it runs at. ``make
compare-1.2`` then passed (11 runs, 0 with a difference, 35 s), but no run
there stops on an assertion, so the new conversion was not exercised in
it.

Two-state and four-state cycle counts
-------------------------------------

The counts differ because the two simulators draw different numbers from
``$urandom`` with the same seed. The bench seeds once with
``$urandom(seed)`` at its first edge and draws for input gaps, grid gaps,
ready stalls, bursts, reset lengths, grid holds and the noise on idle pins.
The language standard does not fix the generator, so every run that draws
for its timing has a count of its own in each simulator. The cause lies in
the locked bench and the simulators, and was left as it is.

A module of eight draws after ``$urandom(1)``, one per clock edge, gave:

.. code-block:: text

   two-state:  29 59 73 83 92 96 64 75
   four-state: 36 15 34 22 87 83 70 56

A wrapper, not kept, instantiated the bench and printed its ports at every
edge of ``+test=stalls +seed=1``. The first word of noise on
`pix_in_data` differs at edge 2 (``524800459`` and ``728197699``), and the
first bench-driven control differs at edge 4, where `pix_out_ready` is low
in two states and high in four. The runs make the same transfers and
differ only in stalled cycles:

.. code-block:: text

   two-state:  RESULT stalls: 22356 input, 12 grid and 16512 output transfers in 35901 cycles, output stalled in 9988
   four-state: RESULT stalls: 22356 input, 12 grid and 16512 output transfers in 36058 cycles, output stalled in 10152

The other causes were ruled out:

- With ``+input_gap=0 +grid_gap=0 +stall=0 +burst=0`` both gave 22,913
  cycles for stalls seed 1.
- The two-state count stayed at 35,901 with ``+verilator+seed+1``, ``2``
  and ``3``, which draw other start states. The four-state count stayed at
  36,058 with the simulator's own ``--seed`` at 1 and 5. The unknown
  outputs before reset (`pix_in_ready`, `pix_out_valid` and `grid_ready`
  at edges 1 to 3) are not transfers to the bench.
- At 800 ps the counts were 35,901 and 36,058, as at 889 ps.

The packets cases have no gaps or stalls but do draw. In
``stray_after_reset`` the input waits for a credit from edge 5,707, and the
held grid is released at edge 6,121 in two states and 5,999 in four, 414
and 292 edges later. The hold is 200 cycles plus a draw below 300, and the
122 cycles between them are the whole difference (8,507 against 8,385).
``curve_word_at_reset`` and ``sof_pixel_at_reset`` differ by four cycles,
which fits the draw of a reset's length (0 to 6 cycles). Those two were not
traced.

.. list-table::
   :header-rows: 1

   * - run (this checkout's RTL, 889 ps)
     - two states
     - four states
   * - stalls 1, stalls 2
     - 35,901, 36,255
     - 36,058, 36,400
   * - config, grid, reset
     - 29,972, 24,529, 28,653
     - 29,904, 24,251, 28,842
   * - midframe, scan, packets
     - 24,819, 17,580, 24,341
     - 24,697, 17,565, 24,397
   * - workload, status, bypass, prefetch
     - 35,329, 6,918, 8,821, 56,269
     - the same

The two-state counts came from ``tb/run_bench.sh`` and the four-state ones
from the simulator's bench script, both with every run passing.

Not checked
-----------

- The gap cases run in two states only, as before.
- Frames after the third were not sent, and the output flags are still not
  compared.
- The assertions column records whether any assertion fired, not which
  one, because line numbers differ between releases.
- ``make gap-cases`` and ``make test-gap-cases`` are not among the CI
  steps.
- No whole sign-off and no ``make bench`` were run. The bench and its
  scripts are unchanged.
