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
