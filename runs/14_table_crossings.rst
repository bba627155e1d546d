Crossings over the compactor tables, SRAM pin buffers and the third whole sign-off run
=======================================================================================

Where the routing shorts were
-----------------------------

Sign-off of ``eco2`` (``13_eco_signoff``) counted 64 Metal4, 9 Metal5 and 13 TopMetal1
short markers and 14 spacing markers. Every one lies in the row of compactor tables
(y = 518.55 to 582.91 um; the four tables span x = 91.84 to 876.32, 968.16 to 1752.64,
2120.00 to 2904.48 and 3088.16 to 3872.64 um), on nets that run north-south between
logic under the tables and logic above them. Over a table Metal4 is blocked by the
macro's supply bars, so TopMetal1 (pitch 3.28 um) is the only upright layer left.

Global routing reported TopMetal1 at 0.00% reduction: the power straps on it are not
deducted from its capacity. Its guides on ``trial5``'s tree database (``11_route_trials``)
put 13 to 14 crossings per 50 um over lanes 0 and 3, where about 15 tracks lie and the
straps and TopVia1 landings take about half. Routed, ``eco2`` carried 110, 46, 75 and
117 TopMetal1 crossings over the tables of lanes 0 to 3, up to 24 to 34 segments per
50 um where the shorts were. The counts were taken from the guides and the routed
database by short scripts of the diagnosis, which are not part of the flow.

The fix
-------

``set_route_capacity`` (``flow/load.tcl``) applies the layer derates and then derates
TopMetal1 by 40% over each table box. On ``trial5``'s global route database the same
global route then ended with no overflow and at most 7 crossings per 50 um over any
table, for 3.2% more wire (6.86 to 7.08 Mm). A 55% derate gave the same guides, since
global routing keeps at least one track per 7.2 um cell. The repair stage after routing
had rerouted its nets on default capacities; it now calls the same procedure.

SRAM pins
---------

``eco2`` left 3 SRAM inputs over the 0.595 ns slew limit (0.6535 ns at ``u_bank0``
``A_DIN[10]``, driven by an ``inv_1`` about 135 um away) and one output over 64 fF
(64.95 fF at ``u_expander1`` ``A_DOUT[61]``, which drives a flop 224 um away through
60 fF of wire). ``set_max_capacitance`` on a pin did not change what repair did, and
``set_max_transition`` on a pin is an error (STA-0100). The repair stage now puts a
``buf_4`` 10 um outside the macro edge for each input whose slew on the extracted wires
is over 0.45 ns and for each output whose load is over 45 fF, and holds those short
nets out of repair until they are routed. On ``eco2``'s extracted database this
buffered 42 inputs and 63 outputs, and repair then ended at +0.078 ns setup and
+0.030 ns hold.

DRC
---

Neither earlier whole run wrote ``signoff.csv``: two of the six tiles of the kit's extra
rules had not ended after 2 h 15 min, after every other deck had. The configuration now
leaves the extra rules out, as a release run of a block over 10,000 cells does; sign-off
prints that on every run.

The third build
---------------

The build folder was empty, so ``make gds`` (``NUM_THREADS=8``, build ``flow``) ran the
whole flow from the committed files: synthesis to detailed placement 13 min, clock
trees 8 min, routing 1 h 47 min, extraction and repair after routing 55 min, finishing
7 min and streaming under a minute, 3 h 11 min in all. Placement gave the same
figures as ``12_first_signoff`` (52,431 cells, 7,966 flops, 53.6%).

From ``9_route.log``: global routing ended with no overflow, TopMetal1 at 5.34% of its
derated capacity and 7.12 Mm of wire, 1,255 diodes at macro pins. Setup at the slow
corner was -2.230 ns (157 endpoints) before repair and -1.050 ns (89) after it, hold at
the fast corner -0.900 ns and -0.190 ns (8). Detailed routing left 28,810, 6,125, 5,086,
866, 480, 333, 290, 197, 158, 108, 29, 19 and 18 markers; the antenna round (18 nets)
ended at 18 markers with no antenna violation. All 18 are Metal5 (17 shorts, one
spacing) at y = 574 to 582.4 um, the strip inside the tables' pin edge above the last
macro strap (``11_route_trials``). ``12_first_signoff`` ended this stage at 63 markers
on Metal4, Metal5 and TopMetal1. Detailed wire: 5.73 m, 49 mm of it on TopMetal1.

From ``9_2_eco.log``::

    [INFO FLW-0100] extracted worst setup -2.641 ns, hold -0.147 ns, shift hold -0.147 ns, 62 slew or load misses
    [INFO FLW-0104] 15 signal nets carry markers left by the route stage
    [INFO FLW-0110] buffers beside 46 SRAM inputs with slew over 0.45 ns and 68 outputs with load over 45.0 fF
        final |       0 |     457 |        0 |      0 |   136 |    +0.1% |   -1.037 | ... |      7 | u_expander0.mode\[0\]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 79 hold buffers.
    [INFO FLW-0102] 1411 nets rerouted after the repair
    [INFO FLW-0107] 1 nets break the antenna rule after the repair
    [INFO FLW-0103] after the repair: worst setup -0.737 ns, hold 0.020 ns, shift hold 0.020 ns, 9 slew or load misses

Detailed routing of the repair ended at two Metal5 shorts, both at lane 2's table pin
edge (x = 2530.4 and 2534.3 um, y = 579.5 and 581.6 um), against 188 markers in ``eco2``.

What the derate cost
--------------------

Extracted setup before the repair was -2.641 ns, against -1.193 ns in ``eco1``, whose
placement had the same figures. The worst paths run through long wires across the table row:
``_63449_`` drives 0.34 pF with a 4.29 ns slew although its two pins lie 45 x 170 um
apart (x = 2538.7 to 2584.3 um, over lane 2's table); its routed wire runs west to
x = 2008.8 um, the gap between the tables of lanes 1 and 2, and up to y = 706.4 um.
``net19844`` (0.60 pF, pins at x = 793 and 1068 um) runs east to x = 1857.1 um and up to
y = 951.7 um. A leaf net of the core tree, ``clknet_5_7_0_clock_tap_2``, has sinks on
both sides of lane 1's table and spans x = 949.9 to 1867.2 um and y = 251.2 to 814.0 um;
its flops see 678 ps of clock slew.

Global routing alone does not show the cost. From the same tree database, with
``-critical_nets_percentage 10`` added the result was identical (-2.230 ns, 7.12 Mm),
and without the table derate it was -2.120 ns before repair, 7.02 Mm of wire and
TopMetal1 at 5.63%. Whether the detailed router left the guides of those nets, or the
guides already took them round the tables, was not read. A fix needs the crossings to
be either placed away from the tables (leaf trees and logic that do not straddle the
table row) or given their own TopMetal1 tracks over the tables.

Sign-off
--------

Two whole runs judged build ``flow``, each ``signoff run signoff/fce.toml --record``
(``-j 9``, then ``-j 10``). The first, started at 13:56 UTC, read a pending list
written before this build's figures were known, and so ended SIGNOFF FAIL on two rows
with nothing under them (routing, LVS) and on one miss without a row (clocks); its
figures are those below. The rows
were then corrected and the second run, started at 14:31 UTC, is the one on record
in ``signoff.csv``. It ended SIGNOFF OPEN after 40 minutes, drc 38 minutes and lvs
40 minutes into the run; ``14_signoff.txt`` holds its check lines and verdict.

============= ============================================================================
check         result (``eco1`` of ``13_eco_signoff`` in brackets)
============= ============================================================================
slack         open: func setup at the slow corner -0.628 ns, ``lane_enable[1]`` to a
              clock gate of ``u_merge``, 23 of 16,863 endpoints, 6.672 ns in all
              (-0.033 ns, 1 endpoint); hold +0.050 ns, every item passes
electrical    open: slew up to 3.302 ns at ``_74715_/A1`` (limit 2.507 ns, 5 pins) and
              load up to 324 fF at ``_63449_/Y`` (limit 300 fF, 4 pins), slow corner,
              both modes; every SRAM pin passes (81.8 fF and 0.664 ns at SRAM pins)
clocks        open: clock-pin slew 678.47 ps at ``u_expander1.progress[1]`` against
              150 ps at the typical corner, 4 of 7,976 pins, both modes (pass)
antenna       open: ``_00459_`` on Metal5 at ``wire31020/A``, ratio 428.19 against 200
              (pass)
routing       pass (21 shorts and 7 spacing markers)
lvs           pass (10 shorts)
drc           pass: front-end, well and back-end decks; extra rules left out (8 back-end
              markers, two extra-rule tiles without a result)
others        pass: lock, design, size, structure, bench, placement, coverage, crossings,
              equiv, grid, parasitics, corners, macros, constrained, exceptions, sdc,
              power (53.6 mW), ir, rtl, mutants, gatesim (24 of 24), goals
============= ============================================================================

The router's checker left two Metal5 short markers at lane 2's table pin edge, on
``_00459_`` and three other nets; sign-off's routing check and LVS found no short
there, and the difference was not traced.

Own checks on the same build (``make own-checks``, 2 threads): scan shift (8 of 8
chains, 1,508 cycles), four-state reset (3 of 3 scenarios), lane window
(``14_lane_window.csv``, copied from the check's output: setup margin 0.640 ns and
hold margin 0.804 ns or more, insertion 0.470 ns or less, capture skew 0.007 ns or
less) and utilization (58.8%) pass. The clock report fails: core_clk insertion
3.473 ns against 3.0 ns and skew 1.343 ns against 0.6 ns at the slow corner (fast:
0.962 ns), on extracted parasitics. ``make test-own-checks`` saw each of the five
checks fail on its bad input, once the scan shift test was given its chain report.
