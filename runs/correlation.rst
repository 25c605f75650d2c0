Flow timing against sign-off
============================

On the signed-off layout of commit b8ec571 the flow's final timing read
-7.8 ps of setup at SS, where sign-off read +6.6 ps. The SPEF and the
Liberty models of the hand-off came from the flow's own extraction, so chip
integration would have timed a block other than the one signed off. We
timed the same layout in the layout tool with sign-off's own SPEF, and then
with the flow's, to split the difference.

Causes
------

- Port budgets. The SDC counts every port budget from the register nearest
  the mean clock arrival, and its helper picks that register when the SDC
  is read. Sign-off reads one corner at a time, after the SPEF. The flow
  read both corners into one mode, before any parasitics, and the helper
  took the register that sits best between SS and FF. It chose
  ``u_local.u_interp.blend_q[2][10]``, 13 ps after the SS mean, where
  sign-off chose ``u_local.u_prefetch.reserve_q[1]``, 0.1 ps after it.
  Every input budget therefore started 9 ps later in the flow. This was
  14.9 ps of the 15.1 ps difference at SS.
- Extraction. Both extract with the kit's one set of rules, but with
  different engines. The layout tool's extractor gave 43.67 pF on the
  39,825 nets that both name, and sign-off's (OpenROAD's) 40.00 pF; the
  median net read 12% lower in sign-off. That was worth 2.8 ps of setup at
  SS and 2.2 ps of hold at FF.

Derates, CRPR, clock propagation and SDC order were compared too and
matched: with sign-off's SPEF and sign-off's reference register the layout
tool read +6.3 ps setup and +9.2 ps FF hold, against sign-off's +6.55 and
+9.19 ps.

Fix
---

- ``flow/corners.tcl`` makes each pair of mode and corner a mode of its
  own (``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``), and
  reads its SDC while the session shows the budget helper only that scene.
  Every stage reads the modes again once its parasitics are estimated or
  extracted, so the reference register follows the wires.
- The final stage writes the SPEF with OpenROAD's extractor from the final
  DEF, with the kit's via resistances (``flow/extract.tcl``), and times the
  layout from that SPEF (``flow/final_timing.tcl``). On the layout of this
  record's second table, the flow's SPEF equals sign-off's ``SS.spef`` but
  for the date line.

Results
-------

The worst setup path at SS on the layout of commit b8ec571, from
``pix_out_ready`` to ``u_out_queue.flags[1][2]``:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - its late arrival (ps)
     - slack (ps)
   * - flow, before
     - ``u_local.u_interp.blend_q[2][10]``
     - 303.7
     - -7.8
   * - layout tool, sign-off's SPEF, old reference
     - ``u_local.u_interp.blend_q[2][10]``
     - 303.7
     - -8.8
   * - layout tool, sign-off's SPEF, per-scene reference
     - ``u_local.u_prefetch.entry_q[0][106]``
     - 294.8
     - +6.3
   * - flow, after (own extraction, per-scene reference)
     - as above
     - not read
     - +3.5
   * - sign-off
     - ``u_local.u_prefetch.reserve_q[1]``
     - 294.9
     - +6.6

The worst slacks of the layout built by the working tree on commit 844854a,
in the flow's final stage and in the whole sign-off run of
:doc:`signoff_4`:

.. list-table::
   :header-rows: 1

   * - check
     - flow (ps)
     - sign-off (ps)
   * - setup, func, SS
     - +47.2
     - +46.6
   * - hold, func, FF
     - +9.2
     - +9.2
   * - hold, shift, FF
     - +2.7
     - +4.2

The shift-mode hold differs by 1.5 ps at ``scan_in[1]``, an input port.
The helper's two implementations rank registers of nearly equal arrival
differently: the flow took ``u_stats.g_bin[40].count[16]`` and sign-off
``u_local.u_prefetch.column_q[3]``, whose early arrivals at FF differ by
1.5 ps. The Liberty
views of the hand-off are written one corner to a session from the final
SPEF, so they carry the same wires as sign-off.
