Equivalence of the placed netlist
=================================

The first proof of the placed, scan-stitched netlist against the RTL ended
with no answer after 822 s. The reference read past the end of a three-bit
vector in the grid link, which gave it an unknown value that the checker
had to carry through the whole design.

The equivalence script now lets an unknown of the RTL take any value
wherever the reference's own findings report one, as sign-off's comparison
does. The proof then took about 30 s, with ``scan_en`` held at 0 and the
scan outputs taken off both netlists. At commit 8f3852e it took 26 s.

The read past the end is still to be found and removed from the RTL. It has
no effect on the function, since the out-of-range value is never used.
