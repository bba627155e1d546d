First clock trees and routing
=============================

This run took the 16-entry trial placement (``05_test_controls``, 62,540 cells,
outline 3,976.80 x 994.14 um) through the clock trees and global routing, and
into detailed routing, which was stopped after seven iterations because it was
converging too slowly to finish in the time we had.

The core clock tree is the stock ``clock_tree_synthesis`` with a cluster size of
8, a cluster diameter of 60 um and 500 um between buffers, because the kit's
fanout limit of 8 binds the tree too. It misses both targets::

    clock     sinks   corner  count    min_ns    max_ns  skew_ns   slew_ns
    core_clk  flops   slow     7694     2.557     3.501    0.945     0.435
    stb_clk0  flops   slow      101     0.384     0.458    0.074     0.038

A hand-built trunk (16 taps on balanced branches along the central channel, with
the clock gates hung higher on the trunk) brought the ungated flops to 2.30 to
3.0 ns, but the gated branches arrived at 3.55 ns and the skew rose to 1.26 ns,
so it was not adopted. It needs the gated branches balanced one by one. Every
lane strobe meets its targets: 0.46 ns of insertion to every lane flop at the slow
corner and 0.065 ns of skew over the capture flops.

Global routing with Metal2 and Metal3 reduced by 65% and 50% and no reduction
above converged with no overflow. With 15% on the upper layers it left 1,414
overflowed gcells, mostly Metal5 over lane 1's bank and channel, where the window
logic had been placed. Antenna repair found 104 violations and left none, besides
1,255 diodes at the SRAM pins.

============================= ================ ================
core_clk, slow corner         before repair    after repair
============================= ================ ================
setup WNS                     -2.96 ns         -0.25 ns
setup TNS                     -114.5 ns        -0.46 ns
hold WNS (fast corner)        -0.48 ns         -0.06 ns
============================= ================ ================

Detailed routing left 35,893, 9,485, 8,795, 2,386, 2,148, 1,950 and 1,832
violations after its first seven iterations, most of them Metal4 shorts (1,141)
and Metal4 spacing (249) over the SRAMs. With no reduction on Metal4 and above,
global routing was too optimistic there. Two causes remain to fix upstream: the
window logic in lane 1's channel, and the upper-layer adjustment (about 0.05 to
0.1 is the next value to judge at global route).

One constraint finding came out of the tree: the path from ``scan_in[0]`` to the
scan input of an AHB slave flop misses its 8.0 ns crossing bound by 0.80 ns,
because its budget counts from the core clock's mean arrival (3.3 ns of tree)
plus 40% of the period, and chain 0 starts at the west end of the strip, 3.8 mm
from the scan pins. Starting each chain at the east end would cure it.
