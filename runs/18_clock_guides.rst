Clock guides over the table row: ninth build
============================================

The seventh build (``17_tree_balance``) ended with SIGNOFF PASS, and the project's clock report failed
on it: core clock insertion 3.200 ns and skew 0.845 ns against 3.0 and 0.6 ns (slow corner, extracted).
Every sink but 284 arrived between 2.354 and 2.952 ns; the 284 north of the row in the third eighth hung
on a node net that was routed 2,455 um for pins 214 um apart. This record finds why the router sent that
net round, gives the route stage a fix for it, and records the ninth build, made with the fix.

Why global routing sent the clock nets round
--------------------------------------------

A short script (not part of the flow) read the global-routing map that the route stage leaves in the
database (``9_global_route.odb`` of the seventh build): capacity and usage of TopMetal1 in each 7.2 um
cell over the four compactor tables (rows 73 to 79, the cells wholly over a table):

==================== ======= ============ ============ ============
table                cells   full cells   capacity     usage
==================== ======= ============ ============ ============
lane 0 (x 92-876)    756     756          1,659        1,659
lane 1 (x 968-1,753) 756     689          1,659        1,592
lane 2 (x 2,120-2,904) 756   497          1,659        1,400
lane 3 (x 3,088-3,873) 756   756          1,666        1,666
==================== ======= ============ ============ ============

Capacity is every TopMetal1 track (about 2.2 a cell); usage counts the 40% derate over the tables
(``set_route_capacity``), the supply straps and the signal crossings. Over the tables TopMetal1 is the
only upright layer (Metal2 and Metal4 are blocked by the macros and by the route stage's Metal4
obstruction), so in global routing's own map a net could cross lanes 0 and 3 only in a gap, and lane 1
only in a tenth of its cells. As routed in detail, the same tables carry 3 to 17 TopMetal1 wires in each
100 um of about 30 tracks (``17_tree_balance``). The derate keeps global routing from filling TopMetal1
with signal crossings, which had left shorts at the macros' supply bars (``14_table_crossings``); it
also takes the tracks from the few clock branches that must cross, since global routing orders clock nets
like any other net. The guides of the third eighth's node net ran east along Metal5 to the gap at
x = 1,796 um, north on Metal4 past the table, west along Metal5 at y = 845 um over bank 1 and down on the
far side, as the route came out.

Seven clock nets had guides over 1.5 times their pins' half perimeter plus 150 um: three of the eight
node nets that cross the row (third, eighth and first eighths) and four leaf nets of lane 0's and lane
3's table groups, whose registers stand on both sides of the table.

The fix: a spine for each clock net that was sent round
-------------------------------------------------------

The detailed router takes its paths from the guides stored in the database. ``flow/clock_guides.tcl``,
run by the route stage after the last global route and before the database is written, replaces the
guides of each such clock net: a TopMetal1 spine three cells wide over the median pin column, from the
lowest pin's row to the highest, a Metal5 rib from the spine to each pin more than one column away, and
a stack of Metal1 to TopMetal1 over three by three cells around each pin. A net keeps its guides when the
spine would not be shorter. Signal nets keep global routing's guides and the derate, so the table
crossings that the derate was set for are unchanged. The global route's own parasitic estimate still
sees the old route for those seven nets; the stages after routing extract the wires as routed.

Trial on the seventh build's tree database
------------------------------------------

The route stage and the stages after it were run with the fix on a copy of the seventh build's folder up
to the tree database (``8_cts.odb``, same scripts up to there), 12 threads. Global routing came out as on
the seventh build (no overflow), the stage logged the same seven nets, and detailed routing ended with 29
markers after its first pass and 29 after the antenna round (14 and 15 on the seventh build); both repair
rounds after it ended their routing with none.

====================================================== ============ =============== ===============
clock net                                              pins apart   seventh build   with spine
====================================================== ============ =============== ===============
node net, third eighth (``clock_branch_west_east_west``) 214 um     2,455 um        271 um (232 on
                                                                                    TopMetal1)
node net, eighth eighth (``clock_branch_east_east_east``) 218 um    1,323 um        232 um
node net, first eighth (``clock_branch_west_west_east``)  218 um    516 um          223 um
lane 3 table group, leaf ``_1_0``                      414 um       1,376 um        482 um
lane 0 table group, leaf ``_2_0``                      511 um       1,224 um        512 um
lane 0 table group, leaf ``_1_0``                      560 um       1,152 um        617 um
lane 0 table group, leaf ``_0_3``                      376 um       1,195 um        478 um
====================================================== ============ =============== ===============

The own clock report (``checks/clock_report``) on the databases that the stages wrote, slow corner:

================================================ ================= ================= =================
database and parasitics                          insertion, ns     skew, ns          earliest, ns
================================================ ================= ================= =================
seventh build, route stage extraction            3.203             0.846             2.357
trial, route stage extraction                    2.699             0.360             2.339
trial, final database and its slow SPEF          2.699             0.360             2.339
================================================ ================= ================= =================

The two repair rounds after routing ended at setup -0.493 ns after the first (seventh build -0.692 ns)
and +0.047 ns after the second, hold +0.032 ns, no slew or load miss (the flow's own extraction; the
seventh build's second round ended at +0.059 ns, and sign-off read +0.197 ns on it).

Ninth build
-----------

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of commit 175662b with an empty
build folder took 92 min to the end of the views (the first 30 of them beside the trial's sign-off run at
3 threads). Up to the tree database it is the seventh build again (``8_cts.odb`` equal byte for byte),
and its repair database after routing is equal to the trial's, so the trial's figures above are this
build's too. ``signoff run signoff/fce.toml --record`` (``build/signoff/fce`` of the clone) ended::

    SIGNOFF PASS fce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable there because the clone has no locked limits beside it; ``signoff lock`` on
the working checkout passes. Figures from that run (``signoff.csv``) and the own checks of the same run:

================================ ===================================== =====================================
item                             seventh build (``17_tree_balance``)   ninth build
================================ ===================================== =====================================
func setup, slow                 +0.197 ns                             +0.248 ns
hold, every mode and corner      +0.056 ns                             +0.060 ns
clock-pin slew, typical          63 ps                                 65 ps
slew and load, slow              none over                             none over
IR drop, VDD / VSS               0.132% / 0.149%                       0.132% / 0.149%
power, workload, typical         58.3 mW                               58.1 mW
LVS                              406,579 instances, 61,905 nets        406,879 instances, 61,889 nets
wire                             5.59 m                                5.59 m
cells, finished without fill     62,511                                62,492
core_clk insertion, slow         3.200 ns                              2.699 ns
core_clk skew, slow              0.845 ns                              0.360 ns
core_clk insertion, fast         1.491 ns                              1.184 ns
================================ ===================================== =====================================

``make own-checks`` passed all six: scan shift (8 chains of 1,528 cycles, 10 lockup latches), four-state
reset, lane windows (``18_lane_window.csv``: 8 of 8 lane corners, setup margin at least 0.645 ns and
hold 0.802 ns), the clock report (``CLOCK_REPORT PASS``, core clock 2.699 and 0.360 ns, strobes at most
0.475 ns and 0.018 ns over all their flops), utilization (59.7%) and antenna ratios. ``make views``
wrote its 14 views and read back all nine.

Release run
-----------

``signoff run signoff/fce.toml --release --out build/signoff/release -j 12`` on the ninth build's folder
ended::

    SIGNOFF PASS fce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone has no locked limits beside it, so ``lock`` had nothing to compare there.

Route stage again after the comment change
------------------------------------------

The commit after the ninth build changed only the comments of ``flow/clock_guides.tcl``, which changes
the route stage's input stamp. The route stage was run again with those comments on the trial's folder
(12 threads): ``9_global_route.odb`` and ``9_route.odb`` came out equal byte for byte to the ninth
build's, so the stages after it, whose inputs are compared by content, do not run again.
