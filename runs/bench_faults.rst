First full bench runs
=====================

The first runs of the full RTL against the bench passed seven of nine runs.
Two faults remained, both at the boundary between the head and the local
unit, and both were faults of the specification rather than slips in the
RTL.

``grid`` hung at input word 18,572 with ``pix_in_ready`` low forever. That
word was a mode packet that disabled the local unit after its last active
frame. The head held every word after that frame's end for the next line's
credit, and no grid was coming. The accept register cannot tell a packet
from a pixel, since it is a register. We now let a configuration word that
is waiting at the pins pass the row check, which the valid/ready rule makes
safe: an offered word must stay at the pins until it is taken.

``config`` gave wrong data from output word 7,192, the first pixel of the
third frame. The grid for that frame had arrived while the local unit was
still on, and the unit then emptied its ring when the disabling packet
passed. The model pairs grids with active frames in link order, whatever
the timing. We removed the flush on disable: the link takes no new word
while the unit is off, but a grid that has started stays and serves the
next active frame.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after (commit 7b72bdf)
   * - config
     - output word 7,192 differs (``01c01565c`` for ``571572dd7``)
     - pass
   * - grid
     - no transfer after input word 18,572
     - pass
   * - other seven runs
     - pass
     - pass

The four-state simulator also stopped on five RTL assertions at the first
clock edge, because the synchronized reset is unknown there. The assertions
now disable themselves while the reset is not a known 0.

Planted fault of the grid buffer enable
---------------------------------------

Finding R1 of the design review asks that the grid buffer's `ce_in` be
`(en AND prefetch read) OR link write`. Before the `prefetch` run, only the
random backpressure of `stalls` reached a stall right after a prefetch read.
`prefetch` paces `pix_out_ready` from the specification's enable, so that
every enabled cycle that brings a word to the output queue is followed by
two stalled cycles, and offers the next grid's words when a column is read.
It counts the reads whose next edge is stalled, with a grid word written on
that edge and the next one taken in the same stall, and fails below 96.

We planted ``tests/faults/r1_ce_in_enable_only.patch``, which drives
`ce_in` from `en` alone, in a copy of the working tree on commit 3f00b9f,
and ran every bench run in Verilator and in the four-state simulator. A grid
word written on a stalled edge is lost, and the next frame reads an old node
(Verilator) or an unknown one (four-state):

.. code-block:: text

   FAIL test=prefetch  BENCH FAIL output word 2118 differs from tests/cases/prefetch/pix_out.hex at cycle 12218
   FAIL test=stalls,seed=1  BENCH FAIL output word 8386 differs from tests/cases/stalls/pix_out.hex at cycle 21821
   FAIL test=config  BENCH FAIL output word 7192 differs from tests/cases/config/pix_out.hex at cycle 18826

.. list-table::
   :header-rows: 1

   * - run
     - without the fault
     - with the fault, Verilator
     - with the fault, four-state
   * - prefetch
     - pass, 112 reads covered
     - output word 2118 differs
     - output word 2112 unknown
   * - stalls, seeds 1 and 2
     - pass
     - output word 8386 differs
     - output words 8449 and 8384 differ
   * - config
     - pass
     - output word 7192 differs
     - output word 7294 differs
   * - workload, grid, reset, status, midframe, bypass
     - pass
     - pass
     - pass

The sign-off configuration plants the patch in every whole sign-off with
``fails = "bench"``. Its bench check runs the runs of ``design.json`` only,
where `prefetch` is not yet listed, so there the fault is caught by
`stalls` (``signoff run ... --only faults``, 1 of 1 items passed).
`prefetch` runs in the sign-off as an extra bench, which counts for
coverage and mutants but not at a release.

The bench's own model of the enable is checked at the ports only: its queue
count must match `pix_out_valid` in every cycle, and no word may be taken
while its `en` is low. These checks failed on a queue entry one stage early
or late and on a queue one word short, but not on status words placed one
slot late. The model was compared once with the design's enable register
over the whole `prefetch` run, through a hierarchical reference in a copy of
the bench that is not kept, and agreed in every cycle after reset. The
limit of 96 failed with the grid words offered freely (0 reads covered),
and the check that a held grid word follows an enabled cycle failed on a
copy of the link that delays every write by one cycle.
