Frozen outline, through global routing
======================================

This is the run of the frozen RTL (commit 20c572e, DEDUP_ENTRIES = 12) on the
outline derived from its stitched scan netlist, 3,872.64 x 967.68 um, built with
``make BUILD=build/final NUM_THREADS=6 layout``. It reached detailed routing,
which did not converge and was stopped, so there is no routed database, GDS or
sign-off run of it yet.

Placement and the trees::

    cells 52484  flops 7966  ties 1301  buffers 9006  utilization_pct 53.6
    clock     sinks   corner  count    min_ns    max_ns  skew_ns   slew_ns
    core_clk  flops   slow     7473     2.471     3.579    1.108     0.705
    stb_clk0  flops   slow      101     0.380     0.453    0.073     0.037

The lane strobes meet their targets in every lane (0.46 ns or less to every lane
flop, 0.07 ns or less over the capture flops), and every lane meets its window at
both corners (``make lane-window``: setup margin 0.63 ns, hold margin 0.82 ns at
the slow corner, estimated parasitics; the whole table is ``10_lane_window.csv``). The core tree is still the stock one and
misses insertion and skew (``make clock-report``: 3.597 ns and 0.782 ns against
3.0 and 0.6, skew taken over late arrivals).

================ ============= ============= ============= ============
core_clk         placed        tree          global route  global route
                                             before repair after repair
================ ============= ============= ============= ============
setup WNS, slow  +0.01 ns      -0.27 ns      -2.26 ns      -0.08 ns
setup TNS, slow  0             -2.21 ns      -68.47 ns     -0.39 ns
hold WNS, fast   -0.22 ns      +0.06 ns      -0.20 ns      +0.06 ns
================ ============= ============= ============= ============

Global routing converged with no overflow (6.85 m of wire). Antenna repair found
85 violations, added 46 diodes and left none, besides 1,255 diodes at the SRAM
pins. Detailed routing left 18,586, 6,942, 6,813, 2,869, 2,682, 2,525, 2,394,
2,274, 2,173 and 1,180 violations after its first ten iterations, at about seven
minutes each. The eleventh iteration still had 1,170 after 40 minutes and 70% of
the die, so we stopped the run as not converging, the same slow tail as
``09_first_route``. Its cause there was Metal4 over the SRAMs,
where global routing had no reduction on Metal4 and above.

Running the own checks on this build found a fault in one of them: the scan shift
check read the chain lengths from the main build folder, not from the database's
own, and failed every chain (995 flops measured against 1,023 expected). It now
reads the stitch report beside the database, and all 8 chains shift exactly their
length (995 or 996 flops, 10 lockup latches).

Not run: detailed routing to the end, the GDS, the whole sign-off, and the clock
slew against sign-off's 150 ps at the typical corner, which the 0.705 ns at the
slow corner puts at risk.
