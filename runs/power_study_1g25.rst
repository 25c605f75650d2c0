Power study of release 1.6
==========================

Release 1.6 lays this checkout's RTL out afresh at the grade's 800 ps under
the level ``bodrog_tmo_1g25_lp``. Its goal is at most 64.5 mW on the bench's
``workload`` test at TT, with each SRAM at the specification's 3.34 mW plus
its view's power. The RTL is release 1.4's (``git diff b52eab1 HEAD --
rtl/`` is empty): a clock gate per SRAM on its ``ce_in`` term, reads of the
four vertex banks, the grade's output queue and the E1 and E2 fix. Release
1.5, the grade without the gates and the four-bank reads, signed off at
80.67 mW. We broke that run's per-instance power report down by unit and
by kind, built the new level's budget from the revision's changes as they
came out at 889 ps, and priced what is left.

Run
---

Two sign-off runs were read, and nothing was laid out or signed off:

- release 1.5, the sign-off of the layout of :doc:`eco_1_5`
  (``build/signoff/bodrog_tmo_1g25`` of the main checkout,
  ``power_mw`` 80.6676);
- release 1.4, the sign-off of the layout of :doc:`eco_1_4`
  (``build/signoff/bodrog_tmo_lp``, ``power_mw`` 54.74).

Release 1.1's figures are those of :doc:`power_study` and
:doc:`signoff_10`, from the run of :doc:`signoff_7`, whose folder was not
at hand.

.. code-block:: text

   make power-by-unit POWER_SIGNOFF=build/signoff/bodrog_tmo_1g25 \
       POWER_LIMITS=signoff/bodrog_tmo_1g25.limits.toml \
       POWER_COMPARE=build/signoff/bodrog_tmo_lp \
       POWER_COMPARE_LIMITS=signoff/bodrog_tmo_lp.limits.toml \
       POWER_BUDGET=runs/power_budget_1g25_lp.tsv
   make test-power-by-unit POWER_SIGNOFF=build/signoff/bodrog_tmo_1g25 \
       POWER_LIMITS=signoff/bodrog_tmo_1g25.limits.toml

Both runs' tables add up to their ``power_mw`` within 0.01 mW, and each
SRAM's clock pin and other pins give its internal power in the report. The
second command passed 8 of 8 cases (see `Script`_).

The clock tree shares and the figures of single registers and gates below
were read from the same ``instances.tsv`` and ``final.v`` by a one-off
reading that is not part of the project. It gives each clock tree cell's
power to the sinks below it in proportion to their clock pin capacitance
in the kit's TT Liberty, with 25 fF for an SRAM pin, and counts no wire.

Release 1.5 by unit and kind
----------------------------

In mW at TT on the workload, 800 ps for release 1.5 and 889 ps for release
1.4. The budget is derived below.

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - SRAMs
     - cells
     - release 1.5
     - share (%)
     - release 1.4
     - budget of release 1.6
   * - input/head
     - 0.000
     - 0.483
     - 0.483
     - 0.6
     - 0.455
     - 0.515
   * - statistics
     - 0.000
     - 0.535
     - 0.535
     - 0.7
     - 0.504
     - 0.567
   * - tone
     - 0.000
     - 2.683
     - 2.683
     - 3.3
     - 2.358
     - 2.747
   * - grid buffer
     - 6.841
     - 0.031
     - 6.872
     - 8.5
     - 3.294
     - 3.658
   * - local
     - 0.000
     - 4.641
     - 4.641
     - 5.8
     - 4.135
     - 4.632
   * - gamut
     - 54.804
     - 6.702
     - 61.506
     - 76.2
     - 40.620
     - 45.227
   * - output queue
     - 0.000
     - 0.487
     - 0.487
     - 0.6
     - 0.432
     - 0.519
   * - enable copies
     - 0.000
     - 0.014
     - 0.014
     - 0.0
     - 0.013
     - 0.014
   * - reset
     - 0.000
     - 0.004
     - 0.004
     - 0.0
     - 0.003
     - 0.003
   * - clock tree
     - 0.000
     - 3.441
     - 3.441
     - 4.3
     - 2.927
     - 3.181
   * - spare cells, others
     - 0.000
     - 0.000
     - 0.000
     - 0.0
     - 0.000
     - 0.000
   * - total
     - 61.645
     - 19.022
     - 80.668
     - 100.0
     - 54.740
     - 61.063

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - release 1.5
     - share (%)
     - release 1.4
   * - SRAM
     - 61.645
     - 76.4
     - 38.378
   * - flops behind a clock gate
     - 5.220
     - 6.5
     - 4.238
   * - flops without a clock gate
     - 2.344
     - 2.9
     - 2.113
   * - clock tree
     - 3.434
     - 4.3
     - 2.920
   * - clock gates
     - 1.507
     - 1.9
     - 1.364
   * - repair buffers
     - 1.676
     - 2.1
     - 1.468
   * - hold buffers
     - 0.149
     - 0.2
     - 0.149
   * - port buffers
     - 0.068
     - 0.1
     - 0.102
   * - other logic
     - 4.553
     - 5.6
     - 3.939
   * - leakage
     - 0.071
     - 0.1
     - 0.069
   * - total
     - 80.668
     - 100.0
     - 54.740

.. list-table:: SRAMs of release 1.5 (mW), with release 1.4's clock pin and duty
   :header-rows: 1

   * - instance
     - clock pin
     - other pins and switching
     - leakage
     - adder
     - total
     - ``ce_in`` (%)
     - ``we_in`` (%)
     - release 1.4 clock pin
     - release 1.4 ``ce_in`` (%)
   * - ``u_gamut.g_bank[0]``
     - 3.3625
     - 0.0184
     - 0.1289
     - 3.3400
     - 6.8498
     - 81.8
     - 0.69
     - 1.7747
     - 58.6
   * - ``u_gamut.g_bank[1]``
     - 3.3625
     - 0.0182
     - 0.1289
     - 3.3400
     - 6.8496
     - 81.8
     - 0.69
     - 1.1993
     - 39.6
   * - ``u_gamut.g_bank[2]``
     - 3.3625
     - 0.0184
     - 0.1289
     - 3.3400
     - 6.8497
     - 81.8
     - 0.69
     - 1.1295
     - 37.3
   * - ``u_gamut.g_bank[3]``
     - 3.3625
     - 0.0190
     - 0.1289
     - 3.3400
     - 6.8504
     - 81.8
     - 0.69
     - 1.1256
     - 37.2
   * - ``u_gamut.g_bank[4]``
     - 3.3625
     - 0.0216
     - 0.1289
     - 3.3400
     - 6.8529
     - 81.8
     - 0.69
     - 1.1922
     - 39.4
   * - ``u_gamut.g_bank[5]``
     - 3.3625
     - 0.0189
     - 0.1289
     - 3.3400
     - 6.8502
     - 81.8
     - 0.69
     - 0.9982
     - 33.0
   * - ``u_gamut.g_bank[6]``
     - 3.3625
     - 0.0192
     - 0.1289
     - 3.3400
     - 6.8506
     - 81.8
     - 0.69
     - 1.0963
     - 36.2
   * - ``u_gamut.g_bank[7]``
     - 3.3625
     - 0.0198
     - 0.1289
     - 3.3400
     - 6.8512
     - 81.8
     - 0.69
     - 1.4738
     - 48.7
   * - ``u_local.u_grid_buffer``
     - 3.3625
     - 0.0094
     - 0.1289
     - 3.3400
     - 6.8409
     - 4.0
     - 0.06
     - 0.1225
     - 4.0

Every SRAM's clock pin in release 1.5 costs 3.3625 mW, which is
2 x 1.345 pJ x 1.25 GHz: the view charges each edge, and with no gate the
pin sees both edges of every cycle. Nine of them give 30.263 mW, and
30.060 + 30.263 + 1.160 + 0.163 = 61.645 mW is the SRAM figure (adders,
clock pins, leakage, other pins and switching). The duties equal release
1.1's at 889 ps, because the bench counts cycles, not time. In release 1.4
a gated clock pin costs 3.0259 mW times its ``ce_in`` duty at 889 ps,
within the rounding of the duty.

Budget
------

The budget starts from release 1.5 and applies each change that the
revision made at 889 ps, release 1.1 against release 1.4, scaled by
889/800 = 1.111. Every change is in energy per cycle of the same workload,
so it scales with the clock. For an SRAM clock pin the scaled figure equals
3.3625 mW times the duty. The cell leakage is scaled too, an error of
under 0.001 mW.

.. list-table:: Changes of the revision (mW)
   :header-rows: 1

   * - cause
     - at 889 ps, release 1.1 to 1.4
     - at 800 ps
   * - gate per LUT bank SRAM, at release 1.1's 81.8% duty
     - -4.406
     - -4.896
   * - four-bank reads, mean bank duty 81.8% to 41.3%
     - -9.812
     - -10.903
   * - gate at the grid buffer, duty 4.0%
     - -2.903
     - -3.226
   * - SRAM other pins and switching
     - -0.038
     - -0.042
   * - S12 and S13 registers of the banks not read (flops behind a gate)
     - -0.357
     - -0.397
   * - clock tree, SRAM taps replaced by the gates and the tree built again
     - -0.234
     - -0.260
   * - clock gates, the nine SRAM gates (0.064 mW in release 1.4) less the
       bank gates' quieter outputs
     - +0.030
     - +0.033
   * - other logic, the tetrahedron decision less the unread banks' select
     - -0.047
     - -0.052
   * - hold buffers, 903 to 1,027
     - +0.056
     - +0.062
   * - repair buffers
     - +0.052
     - +0.058
   * - flops without a gate, port buffers, cell leakage
     - +0.017
     - +0.019
   * - total
     - -17.642
     - -19.605

Applied to release 1.5 unit by unit, the changes give the budget in the
first table, 61.06 mW, which is 3.44 mW under the goal of 64.5 mW. It is
committed as ``runs/power_budget_1g25_lp.tsv``, and ``make
grade-lp-power-by-unit`` prints it beside release 1.6's run.

- SRAMs 42.58 mW: 30.06 in adders, 11.10 on the LUT banks' clock pins,
  0.14 on the grid buffer's, 1.16 of leakage, 0.12 on other pins and
  switching.
- Cells 18.49 mW, of which the clock tree is 3.18 mW.

The cell changes outside the gamut unit and the clock tree (input and head,
statistics, tone and output queue, +0.16 mW at 800 ps) come from a new
layout, with part of the E1 and E2 fix, which release 1.5 already carries.
They are kept, so the budget errs high. Scaling release 1.4 whole to
800 ps, with the adders at 3.34 mW and its cells by the grade's own
ratio to release 1.1 (19.022 / 16.845), gives 61.05 mW, the same within
0.01 mW. The revision's own layout came out 0.52 mW under its budget at
889 ps (54.74 against 55.26 mW).

Further causes
--------------

Every figure in this table is at 800 ps. It comes from release 1.5's
report, except where release 1.4 is named, whose figures are scaled by
1.111. The bench's block enable ``en`` is high in 99.97% of the workload's
cycles, so stalls are rare.

.. list-table::
   :header-rows: 1

   * - cause
     - mW
     - planned change
     - saving (mW)
   * - adders, 9 x 3.34 mW
     - 30.06
     - none, the figure is the specification's
     - 0
   * - LUT bank clock pins after the gates (budget)
     - 11.10
     - none. Each pixel needs its four vertices
     - 0
   * - SRAM leakage
     - 1.16
     - none
     - 0
   * - prefetch column queue, ``u_local.u_prefetch.entry_q``, 768 flops
       without a gate: own 1.073, clock tree share 0.551
     - 1.62
     - a clock gate per entry on its write enable, ``lower_arrives & (tail
       == e)``
     - about 1.5
   * - LUT bank read hold, 288 ``hold_node`` flops and 8 ``held`` flops:
       own 0.450, clock tree share 0.352, cells reading them 0.022
     - 0.82
     - a clock gate per bank on the present enable (see below)
     - about 0.74
   * - clock tree (budget)
     - 3.18
     - none of its own. Of release 1.5's 3.44 mW, 1.86 feed the 451 clock
       gates, 1.38 the flops without a gate and 0.20 the SRAM taps
     - the 0.9 in the two gates above
   * - flops behind a clock gate, other logic (budget)
     - 9.32
     - none, the pipeline moves a pixel each cycle
     - 0
   * - repair buffers, clock gates (budget)
     - 3.27
     - none. The 451 gates serve 253 enables, the rest are the tree
       stage's copies of gates near their registers
     - 0

Two more causes were priced and fall under 0.5 mW:

- Each bank's S12 clock gate has exactly the SRAM gate's clock in every
  mode, because the SRAM gate's extra ``~scan_en`` term is overridden by
  its test enable. In release 1.4 the eight S12 gates draw 0.016 mW and
  their tree share is 0.019 mW, 0.039 mW at 800 ps. We plan no change.
  Sharing would hang ``slot_s12``'s two flops on the SRAM's leading clock
  at the macro pin, whose lead and edge the gate is sized for.
- The 806 hold buffers of release 1.5 draw 0.149 mW, and release 1.4's
  1,027 drew 0.149 mW at 889 ps (0.166 mW at 800 ps). A hold buffer
  switches with its data, not with the clock. The budget carries 0.21 mW,
  and we plan no change.

The local unit's ``upper_node_q`` (0.20 mW with its tree share) and
``u_link.word_q`` (0.22 mW) are also enable registers without a gate.
``upper_node_q`` could take the change of the column queue, since its
enable is high in about 2% of the cycles. Neither is counted above.

Column queue
~~~~~~~~~~~~

The grid buffer's ``ce_in`` is high in 4.0% of the cycles, and each column
takes two reads into one of four entries, so an entry is written in about
0.5% of the cycles. Its 192 flops are clocked in every cycle and hold their
value through a feedback gate. A gate per entry with the write enable as
its enable keeps the function of every cycle, so an equivalence proof
against today's RTL covers it. The saving is the flops' clock power and
most of their tree share, less four gates at about 5 uW each with their
tree share.

Read hold
~~~~~~~~~

The read hold is in ``rtl/tmo_lut_bank.sv`` (section READ HOLD): ``held``
and ``hold_node[35:0]`` on the ungated ``clk``, with ``hold_node`` taking
``selected`` when ``~en & read_s12 & ~held``. The specification gives its
reason in section Gamut read hold:

   The LUT banks' `ce_in` follows `en`. If the pipeline stalls on the edge
   after a read, the SRAM output becomes unknown. Each bank therefore has
   a 36-bit read-hold register after its slot select. [...] With the SRAM
   clock gates of the low-power revision a stalled macro gets no edge and
   keeps its output, but the read hold stays, so that the behaviour does
   not rest on the gate.

In release 1.5 the 296 flops draw 0.450 mW and in release 1.4 0.403 mW at
889 ps, almost all of it on the clock pin, since ``hold_node`` took a new
value in none of the workload's cycles. Their tree share is 0.352 and
0.240 mW.

- Gating: one clock gate per bank for ``hold_node``, enabled by its present
  enable ``~en & read_s12 & ~held``, with ``scan_en`` on its test enable.
  ``held`` stays on ``clk``. The function is unchanged in every cycle and
  the specification's reason is kept. It saves about 0.74 mW (0.438 mW of
  ``hold_node`` flops and 0.340 mW of tree share, less eight gates).
- Removal: S13 takes ``selected`` directly, and the flops, their feedback
  gates and S13's select go. It saves about 0.82 mW, only 0.08 mW more, and
  the node read before a stall is then correct only because the SRAM gate
  gives the stalled macro no edge. The change would need the
  specification's paragraph rewritten, and an assertion in
  ``tmo_lut_bank`` that ``read_data`` stays stable over every stalled edge
  from a read until S13 takes it. The locked bench must pass unchanged,
  the four-state bench included, whose SRAM model makes the data unknown
  after an edge with ``ce_in`` low. The RTL would no longer be equal to
  today's, so it could only be proved against itself.

We recommend no RTL change for release 1.6. The budget meets the goal with
3.44 mW to spare on this checkout's RTL. If more margin is wanted, the two
gates above (about 2.2 mW) bring the estimate to about 58.8 mW and keep
the function of every cycle. We would not remove the read hold, because it
gains 0.08 mW over gating and moves correctness onto the SRAM gate.

Script
------

``scripts/power_by_unit.py`` now takes two options:

- ``--compare DIR`` (with ``--compare-limits``) reads another sign-off run
  through the same checks and puts its figures beside each table, with the
  difference. It stops when the two runs' SRAMs differ.
- ``--budget FILE`` reads a budget by unit, a TSV with the header ``unit
  srams_mw cells_mw total_mw``, every unit of the tables once and a
  ``total`` row, and prints it as a column with the difference. It stops on
  a line that it cannot parse, an unknown, repeated or missing unit, a row
  whose SRAMs and cells do not give its total, and units that do not add
  up to the total (0.0015 mW of rounding a row).

``make test-power-by-unit`` runs ``scripts/test_power_by_unit.py``, which
gives the script the good budget and seven faulty inputs. Each fault
stopped it with its message:

.. code-block:: text

   power_by_unit: build/lp/power_faults/unknown_unit.tsv:6: unknown unit 'local unit'
   power_by_unit: build/lp/power_faults/unparsed_line.tsv:6: cannot parse 'local	0,000	4.632	4.632'
   power_by_unit: build/lp/power_faults/row_that_does_not_add_up.tsv:6: local gives 0.000 + 5.132 mW, not 4.632 mW
   power_by_unit: build/lp/power_faults/units_that_do_not_add_up.tsv: the units add up to 61.063 mW, the total is 62.063 mW
   power_by_unit: build/lp/power_faults/missing_unit.tsv: no row for reset
   power_by_unit: build/lp/power_faults/cut_run/power/instances.tsv:75880: cannot parse '_32007_	INVx1_ASAP7'
   power_by_unit: build/lp/power_faults/other_total: the units add up to 80.668 mW, sign-off's power_mw is 81.668 mW
   POWER FAULTS PASS 8 of 8 cases

Without the new options the script prints what it printed before, with the
level's name added to its last line.

Not done, or unchecked
----------------------

- Nothing was synthesized, laid out or signed off. Every figure for release
  1.6 is an estimate from releases 1.4 and 1.5, and no saving in
  `Further causes`_ was tried.
- The scaling by 889/800 takes each event's energy as unchanged. The
  grade's cells drew 12.9% more than release 1.1's, against 11.1% from the
  clock, because they were sized for 800 ps. On the 0.54 mW of cell changes
  that is under 0.01 mW. A new layout at 800 ps may size the gamut unit
  otherwise.
- Release 1.1's figures are the three-decimal tables of :doc:`power_study`.
  Its sign-off folder was not read.
- The clock tree shares come from a one-off reading by pin capacitance
  that counts no wire, is not committed and cannot be rerun from the
  project. The tree that a gate leaves behind was not built.
- Each bank's duty under four-bank reads is release 1.4's. Only their sum
  is exact for any image.
- The view's internal power on ``addr_in`` and ``wd_in`` is not counted by
  sign-off, nor here. By :doc:`power_study` it was about 2.3 mW at 889 ps
  with eight reads, and ``wd_in`` follows the data in every pixel, gated
  or not.
- The SRAM figures rest on the kit's typical-only view and its flat clock
  energy.
- ``make test-power-by-unit`` is in neither CI nor the sign-off steps,
  because it needs a sign-off folder.
