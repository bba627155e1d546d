Routing trials on the frozen outline
====================================

Detailed routing of ``10_frozen_outline`` stalled at about 1,170 markers. These
trials looked for the causes, each from a tree database and judged at global route
and over the first iterations of detailed routing, on 8 threads unless noted.
Detailed routing gave the same marker counts on 6 and on 8 threads.

TopMetal1 tracks
----------------

The floorplan made TopMetal1 tracks at a 2.28 um pitch, which the technology LEF
gives as 3.28 um (1.64 um wires at 1.64 um spacing). Global routing therefore
counted 44% more upright capacity over the SRAMs than exists. With the tracks at
3.28 um on the same tree database (``trial``, commit f9d96b2 flow), global routing
overflowed with no upper-layer derate and converged only in its extra iterations:

======================================= =============================================
upper-layer derates (Metal4, 5, TM1)    global route
======================================= =============================================
0, 0, 0                                 no overflow after extra iterations
0.15, 0.15, 0.15                        still overflowing after 24 extra iterations
0.1, 0.05, 0 (adopted)                  no overflow; Metal2 57%, Metal3 63%, Metal4 18%,
                                        Metal5 30%, TopMetal1 7% of derated capacity
======================================= =============================================

Detailed routing then fell much faster than before, at about a minute an iteration:
27,280, 4,997, 4,681, 511, 392, 334, 306, 274, 264, 245 and 225 markers. The
twelfth iteration stood at 40% for over 17 minutes and the run was stopped. Of the
264 markers after nine iterations, 183 were Metal4 shorts against SRAM supply bars,
all over the compactor tables and most over lane 0's. The tables leave narrow
Metal4 gaps between their supply bars, which nets crossing a table used.

Metal4 obstruction, macro straps and lane 0's table
---------------------------------------------------

A Metal4 obstruction now covers every macro, and the Metal5 straps over the macros
went from a 10 um to a 25 um pitch. ``main`` was built with these and the designed
core tree (commit 76ad78b). Its tree passed the clock report (insertion 2.883 ns,
skew 0.528 ns, estimated parasitics), and global routing had no overflow. Detailed
routing left 28,093, 6,531, 5,420, 1,258, 831, 602, 509, 404, 308, 257, 208, 229,
203, 223 and 175 markers, at five to seven minutes an iteration after the tenth.
After nine iterations, 229 of 308 lay over lane 0's table: the register file sits
under it at the west end, and 272 nets had all their pins within the table's width
on both sides of it.

``alt`` centred lane 0's table in its quarter, opening a 92 um channel at the west
edge (commit 4e28c55). Over lane 0's table the markers after five iterations fell
from 145 plus 48 to 70 plus 49, but the total was no better (714 against 831), since
Metal5 shorts now gathered at every table: 533 of the 714 lay in the strip inside a
table's pin edge, above the last macro strap, where no layer below is open. At the
10 um strap pitch a strap had covered that strip.

An 8 um Metal5 obstruction along each macro's pin edge (commit 50af20c, ``trial4``
and ``fin``) closed that strip, but then Metal5 no longer reached the table pins
from above. Global routing detoured (7.43 m of wire against 7.07 m, TopMetal1 use
down from 7% to 2%) and left three overflowed gcells, and setup at the slow corner
fell to -8.4 ns before repair and -1.5 ns after it, with hold at -0.95 ns. It was
dropped again (commit 9d8bc79), and the final build routes as ``alt`` did, bounded
at 12 iterations.

Not judged here: timing after detailed routing, antennas after detailed routing,
and whether the sparser macro straps cost IR drop (the whole sign-off run measures
it).
