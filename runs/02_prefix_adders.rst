Prefix adders, fixed capture flops and rebuffer chains
======================================================

Three changes followed the first placement.

Synthesis now maps carry chains to Kogge-Stone prefix trees
(``-extra-map +/choices/kogge-stone.v``), so that every serial-number key compare
is a few levels deep instead of a 30-bit ripple. The RTL changed between the two
runs as well (7,993 flops against 8,728), so the gain is not the adders' alone.
The worst path at global placement went from -5.23 to -0.97 ns.

The floorplan fixes each lane's capture flops two to four rows under their own
pins, in three staggered rows because a scan flop (16.8 um) is wider than the pin
pitch (8 um). The lane inputs went from -1.05 to +0.24 ns.

After ``repair_timing`` the flow removes every ``rebuffer`` cell that drives or is
driven by another one, and repairs again without buffering::

    worst slack max -0.37
    [INFO FLW-0060] 33 rebuffer cells in chains
    worst slack max -0.30

========== ============= ============= ============ ===========
figure     first run     this run      target       met
========== ============= ============= ============ ===========
core_clk   -5.270 ns     -0.340 ns     -0.42 ns     yes
TNS        -2442.68 ns   -5.28 ns
stb_clk    -1.050 ns     +0.240 ns     0            yes
merge pick                -0.01 ns     0            no
SRAM read                 +0.27 ns     0            yes
cells      72,719        59,929
util.      56.5%         52.7%         53%
runtime    20 min        8 min
========== ============= ============= ============ ===========

The whole flow took 8 minutes 18 seconds on 8 threads.

The lane blocks were not held together. Lane 1's FIFO storage was placed at
x = 40 um, 1.8 mm from its strobe pin, and lane 2's under lane 3, which no
0.8 ns strobe tree could reach. The next record deals with that.
