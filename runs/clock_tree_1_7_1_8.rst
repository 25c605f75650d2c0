Clock tree of releases 1.7 and 1.8
==================================

The RTL with the five-entry column queue (E5 and E6 of the design review)
was laid out at 800 ps (release 1.7, ``make grade-lp-final``) and at 889 ps
(release 1.8, ``make final``) with the flow of release 1.6. Both trees came
out about 10 ps late against the mean register arrival that the chip top
balances to, which the routed clock check bounds. The runs below were made
on working trees of the commits that carry the RTL change (the flow settings
of each run are named in its row), at 8 threads. Figures are the routed
clock check's on the extracted final layout unless the tree stage is named.

Cause
-----

With the old RTL the same flow on this machine gave a mean of 233.8 ps at
SS at the tree stage (release 1.6's layout routed to 217.9 ps), against
243.5 ps with the new RTL. That run was stopped after the tree stage. The tree builder's own latency was the same (196 to
211 ps) on both, so the difference lies after it. A path through the root
showed it:

.. code-block:: text

   old RTL   clkbuf_0_clk 27.9 ps   clkbuf_1_0__f_clk (BUFx16f, 37 fF)  68.3 ps
   new RTL   clkbuf_0_clk 28.3 ps   clkbuf_1_0_0_clk  (BUFx16f, 51 fF)  84.9 ps

The builder placed the first buffer under the root 80 um from the root at
the clock pin, where the old tree had it at 43 um, with five buffers below
it instead of three and a leaf. Moving the SRAM gates that hang on the root
behind a buffer of their own, as an experiment on the tree-stage database,
made every register 41 ps earlier, so those gates' wires on the root set
the mean much more than the register tree does. Upsizing the first buffer
to BUFx24 made the mean 4.7 ps later, and splitting it into two made it 3
ps earlier at SS and 1 ps later at FF.

Fix
---

- ``SRAM_CLOCK_GATE_SETBACK`` went from 30 to 55 um. On the tree-stage
  database 15 um more setback moved the mean by 6 ps at both corners, with
  the SRAMs on the root unmoved and their edges unchanged.
- A tap later than its target by more than ``SRAM_CLOCK_TRIM`` is taken
  only where no earlier one is, since a trim buffer can delay an early
  clock but nothing speeds a late one. With the larger setback three SRAMs
  on the register tree had been left 31 to 34 ps ahead of their registers.
- A gate hung on a buffer that the root drives (a trunk) stands at the
  trunk's nearest pin, with a trim buffer at its SRAM, so that the SRAM's
  wire does not load the buffer that drives the whole register tree.
- The trim keeps the estimated SRAM clock edge 3 ps under the 80 ps limit
  (``SRAM_CLOCK_SLEW_MARGIN``): bank 6 read 79.5 ps at the tree stage and
  80.2 ps routed.
- At 800 ps the clock gates of the `pix_out_ready` registers whose latest
  register stands within 1 ps of the queue window's late end at FF take
  the SLVT cell of their footprint at the tree stage (two of five gates).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - 800 ps (release 1.7)
     - 889 ps (release 1.8)
   * - 1
     - the RTL change, release 1.6's flow
     - mean 226.7 / 155.3 ps at SS / FF, FF mean 7.6 ps late (2 allowed)
     - mean 228.1 / 154.9 ps, SS mean 12.3 ps late (10 allowed)
   * - 2
     - no SRAM tap on a trunk
     - tree stage: bank 3 leads by 34.9 ps (35 to 65 allowed)
     - mean 224.5 / 152.4 ps; banks 0, 1 and 5 lead by 33.7 to 34.5 ps
   * - 4
     - the trunk buffer moved 40% of the way to the root
     - tree stage: skew 24.8 ps (20 allowed), a port register 15.5 ps from
       the mean, banks 2 and 3 lead by 29.0 and 30.7 ps
     - not run
   * - 5
     - an SRAM whose best tap is a trunk hung on the root
     - setup -4.6 ps at SS before the trim; stopped
     - mean 224.8 / 152.9 ps; bank 5 leads by 34.1 ps
   * - 6
     - setback 55 um, run 1's taps
     - mean 217.1 / 146.6 ps; banks 2 and 3 lead by 32.4 and 31.0 ps
     - mean 220.4 / 148.3 ps; bank 5 leads by 33.9 ps
   * - 7
     - early taps first, gates on a trunk set back
     - tree stage: a `pix_out_ready` register 6.0 ps late at FF (6 allowed)
     - mean 224.1 / 152.6 ps; bank 6's SRAM edge 80.2 ps (80 allowed)
   * - 8
     - the trim's slew margin of 3 ps
     - as run 7
     - passes: mean 223.3 / 151.8 ps, skew 17.4 ps, leads 37.8 to 59.0 ps
   * - 9
     - every `pix_out_ready` clock gate to SLVT
     - tree stage: a port register 10.6 ps from the mean (10 allowed)
     - not run
   * - 10
     - only the late `pix_out_ready` gates to SLVT
     - mean 150.4 ps at FF, 2.7 ps late; `pix_out_ready`'s fastest hold
       at FF 1.2 ps after the trim
     - not run
   * - 11
     - setback 65 um at 800 ps
     - tree stage: a port register 10.7 ps from the mean
     - not run

Runs 3 (the trunk moved before the SRAM taps, stopped at the tree stage)
and 11 were given up. Release 1.8 is run 8's layout; its sign-off record is
:doc:`signoff_12`. Run 10's layout was release 1.7's first, signed off in
:doc:`signoff_12` with three own checks missed; the layout that replaces it
is that of :doc:`port_window_1_7`, signed off in :doc:`signoff_13`.

What was not done
-----------------

The tree builder's placement of the first buffer was not traced further
than the sinks' spread, and no tree was built with other builder options
through routing (a shorter buffer spacing and a tighter skew limit were
tried at the tree stage only and gave 259.5 and 246.1 ps at SS). The
`pix_out_ready` window at 800 ps (setup at SS against hold at FF) is
narrower than on release 1.6's layout, and was not studied.
