Admission bench
===============

The locked bench compares every output word, and checks that the input
stays closed for at least 64 cycles after a counted frame's last pixel and
8 cycles after a configuration word with `pix_in_eof`. Nothing in it
checks that `pix_in_ready` rises again when the specification says (Head,
in :doc:`../doc/plan`). Its latency and gap checks run only with
`pix_out_ready` held high, where `en` never falls, and the enable model of
its `prefetch` run follows the words as they are taken. A fault that keeps
the input closed one enabled cycle too long in a stall therefore passes all
twelve runs, with every output word right and one cycle later.

``tests/faults/status_hold_bin62.patch`` is such a fault. With `en` low in
the cycle where S1 holds status bin 62, the head keeps the input closed, so
the first word after the status packet is taken on the 66th enabled edge
after the frame's last pixel instead of the 65th.

The bench
---------

``tests/admission/bodrog_tmo_admission_tb.sv`` drives the whole block with
a seeded stream of 400 short frames (1 to 4 lines of 1 to 40 pixels) with
statistics on in most of them, between and inside which come modes packets,
headers without data, packets for no target, data words outside a packet
and packets cut short by a new header. The local unit, tone and gamut stay
off. `pix_out_ready` falls in bursts of 1 to 7 cycles, and the source
sometimes waits into a hold before it offers the next word.

- An enable model, built from the next-state rule of `en` (Enable and
  stall, in :doc:`../doc/plan`), the 17 stages to the output queue and the
  64 status words behind each counted frame, must agree with
  `pix_out_valid` in every cycle.
- In every cycle from the seventh after reset, `pix_in_ready` must equal
  the model's `en`, low while fewer than 64 enabled edges have passed since
  a counted frame's last pixel was taken, or fewer than 8 since a
  configuration word with `pix_in_eof`.
- Output words come in input order with their flags and data unchanged,
  each status packet carries the bench's own histogram, and a stalled
  output word holds still.
- Each run must stall every enabled-edge offset of both holds, 0 to 65 and
  0 to 9, at least 4 times with a word waiting.

The sign-off configurations of releases 1.8 and 1.7 run it as an extra
bench with seeds 1 to 3, which sign-off builds and runs only inside its
coverage and mutants checks. ``make admission-bench`` runs the same seeds in
four states at the level's period, and ``make test-admission-bench`` runs
them on a copy of the RTL with the fault, where all three seeds must fail
at enabled edge 64. CI runs both, and ``make signoff`` the first, among
the own checks of each new layout.

Results
-------

The faults below were planted one at a time in a copy of commit 0799def's
``rtl/tmo_head.sv``. The admission bench ran seeds 1 to 3 in four states at
889 and 800 ps, and the locked bench its twelve runs in two states at 889
ps with ``tb/run_bench.sh``. The admission bench gave the same first
failing cycle at both periods.

.. list-table::
   :header-rows: 1

   * - change
     - admission bench
     - locked bench
   * - `s1_bin < 6'd62` to `<= 6'd62` with `en` low (the fault)
     - 3 of 3 fail: `pix_in_ready` low at enabled edge 64 of 64
     - pass
   * - the configuration gap counts every cycle, not only enabled ones
     - 3 of 3 fail: high at enabled edge 4 of 8
     - pass
   * - a configuration gap of 9
     - 3 of 3 fail: low at enabled edge 8 of 8
     - pass
   * - `s1_bin < 6'd61` to `< 6'd60` with `en` high
     - 3 of 3 fail: high at enabled edge 63 of 64
     - 8 of 12 fail
   * - `s1_bin < 6'd62` to `< 6'd61` with `en` low
     - 3 of 3 fail: high at enabled edge 63 of 64
     - 4 of 12 fail
   * - a configuration word with `pix_in_eof` opens the input
     - 3 of 3 fail: high at enabled edge 0 of 8
     - 12 of 12 fail

On the unchanged RTL of 0799def, seeds 1 to 60 passed in four states at
both periods, and the fewest stalls at any offset of any run was 10.
``make bench`` and ``make grade-lp-bench`` on 0799def passed with the same
figures as before the extra bench: lines 99.8%, branches 99.7%, mutants 30
of 30 and 20 of 20. ``signoff run --only faults`` passed 5 of 5 faults at
both levels, with the fault row of this patch judged by ``make
admission-bench`` and ``make grade-lp-admission-bench`` printing "at
enabled edge 64 of 64".

What it does not check
----------------------

- Sign-off gives an extra bench no item of its own, so in its fault check a
  failing run of this bench counts as an error of the coverage check and
  not as a catch. The fault row therefore names the bench's own four-state
  runs as its command.
- An extra bench does not bind at a release run (``--release``).
- With the local unit off, the row check never holds the input, so
  `pix_in_ready` is not compared in frames that wait for a grid.
- Tone and gamut stay in bypass, because their tables are not reset and no
  packet loads them. A first run that enabled them without tables stopped
  on the SRAM wrapper's enable assertion in four states.
- `pix_in_ready` is checked low in the first two cycles after reset and
  compared from the seventh. The specification gives no cycle for its first
  rise.
