Equivalence of the placed netlist
=================================

The first proof of the placed, scan-stitched netlist against the RTL, on
the working tree on commit 8f3852e, ended with no answer after 822 s. The
reference read past the end of the grid link's three-entry vector of row
lengths, which gave it an unknown value that the checker had to carry
through the whole design. The equivalence script then let every unknown of
the RTL take any value (``golden_x`` set to ``dont_care``) whenever the
reference's findings named one, and at commit 8f3852e the proof passed in
26 s. That setting would also hide a real unknown in the RTL, so we have
removed it and fixed the read instead.

Cause
-----

The reference's findings held two lines of unknowns:

.. code-block:: text

   x Const in bodrog_tmo
   x Index in bodrog_tmo

``x Index`` is a read past the end of an array. It came from the prefetcher,
which registered the length of the top row as
``row_length_q <= slot_length[top_slot]``. ``slot_length`` has three entries
and ``top_slot`` is two bits wide. The logic never sets ``top_slot`` to 3,
but the reference reads entry 3 as x. The grid link's assertion
``occupied_q[row_slot_q]`` had the same form. The reference drops
assertions, so it gave no finding, but a simulator reads past the end there
when ``row_slot_q`` is 3.

``x Const`` is not in the RTL, which holds no x or z literal. The reference
writes an if/else-if chain whose tests it finds exclusive as a parallel
select with an x default, and the register's enable never selects that
default. Following each x forward through the reference gives 18 such
selects, which reach 16 registers:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - head
     - ``modes_open``
   * - tone
     - ``modes_open``, ``curve_open``, ``shadow_complete``, ``in_range``,
       ``pointer``
   * - local
     - ``target_q``
   * - grid link
     - ``discard_q``, ``row_count_q``, ``row_open_q``, ``node_q``,
       ``complete_q`` (three selects)
   * - gamut
     - ``modes_open``, ``lut_open``, ``pointer``, ``node_count``

Fix
---

The prefetcher now selects the top row's length with an explicit case over
the three slots, with slot 0 as the default, and registers that. The
assertion decodes the open row's slot to one hot, so a slot number of 3
fails the check instead of reading past the end. The function is unchanged,
because ``top_slot`` is either 2 or ``{0, top_hit[1]}``. Synthesis of the
fixed RTL gives a netlist identical byte for byte to the one in
``build/flow/synth``, made from the RTL before the fix (28,743 cells, 8,229
registers).

The equivalence script always runs with ``golden_x: free``, under which the
netlist must match whatever value an x of the reference takes. Before the
proof it stops on any x, z, undriven or case finding, with one exception.
An ``x Const`` finding passes only if every x constant of the reference
reaches nothing but the 16 registers above, which the script lists. An x
that reaches another register, a macro, a cell instance or an output fails
the run, and so does a listed register that no x reaches any more.

Lint
----

The lint step (``make lint``) runs Verilator with ``-Wall`` on the RTL. It
does not warn about a variable index that can pass the end of an array. The
RTL before this fix, with its two-bit index into three entries, passes lint
without a warning. Lint catches only a constant index past the end
(SELRANGE), which ``make test-lint`` plants. The fault class of this record
is caught by the equivalence script's check of the findings.

Results
-------

The first two rows are the earlier runs at 8f3852e. The others ran on the
working tree on commit b8ec571 with the fix, at 4 threads, and their time
covers the whole script (reference, check of the findings and proof). Each
was run twice on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - ``golden_x``
     - check of the findings
     - verdict
     - time
   * - placed, 8f3852e
     - before the fix
     - free
     - none
     - no answer
     - 822 s
   * - placed, 8f3852e
     - before the fix
     - dont_care
     - none
     - equivalent
     - 26 s
   * - none (the check stops first)
     - before the fix
     - free
     - fail: ``x Index in bodrog_tmo``
     - not run
     - n/a
   * - synthesized from the fixed RTL
     - fixed
     - free
     - pass: 18 selects, 16 listed registers
     - equivalent
     - 24 and 30 s
   * - placed, from ``build/flow/place`` (RTL before the fix)
     - fixed
     - free
     - pass: 18 selects, 16 listed registers
     - equivalent
     - 28 and 30 s

The check of the findings was also seen to fail on a copy of the RTL with an
x literal as the default of the new case
(``an x constant reaches u_local.u_prefetch.row_length_q, which is not
listed``), and on a list with a register that no x reaches.

With the fixed RTL, the bench, coverage and mutants of the sign-off tool
pass: 9 of 9 runs, 99.77% of lines (865 of 867), 99.64% of branches (277 of
278), 30 of 30 and 20 of 20 mutants. The four-state runs of the bench were
made by calling the simulator directly with another output folder, because
``make bench-4state`` writes to the bench's fixed folder ``build/tb``. All 9
passed with the same cycle counts as before the fix. ``make equivalence``
itself was not run, because it writes ``build/flow``.
