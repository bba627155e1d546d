Closure build: registered read answers, the tree on each side of the table row, corner-scaled estimates
=========================================================================================================

This build (``flow``, flow of commit 8b7865e) takes the RTL batch of commit 4a2d56d through the whole flow
from an empty build folder at 12 threads. It was made to close the items that the third whole
run left open (``14_table_crossings``): slack, electrical, antenna, clocks and the project's own
clock report.

RTL batch
---------

The clock report of ``14_table_crossings`` traced part of its skew to the answer registers of the
register bridge, whose clock the repair stage delayed by 0.6 ns so that the strip-long read select
met setup. The bridge now registers each source beside it (the lane STATUS bits, and each table's
read word behind a clock gate of its own) ahead of the select, and a table read takes one more
core cycle, which the AHB handshake absorbs. No core register gets a deliberate clock offset any
more. The worst setup path of that run, ``lane_enable[1]`` into the clock gate of ``u_merge``
region 6, came from one enable net spanning the strip; each lane and the merge now have a
register copy of ``lane_enable``. The same batch counts the expander's holding flag in
``STATUS.lane_busy``, holds AHB requests for seven ``fab_clk`` cycles after a fab reset (a fault
that the review of the answer path found, ``doc/design_review.rst``) and lets the expander's
assertion wait for a reset. The bench side is in ``16_bench_weaknesses``.

Estimates before routing
------------------------

Placement and the tree stage timed both corners on the platform's nominal wire values, and the
repair after routing met about 0.5 ns more loss. ``set_corner_rc`` (``flow/load.tcl``) now gives each
corner the per-layer values times the extraction's spread (capacitance x1.12 slow, x0.88 fast).

Placement across the table row
------------------------------

We tried three times to fence the lane logic north of the table row and the merge, window and
writer south of it. Each failed in global placement with GPL-0301, because the placer sizes a
region by its bounding box and counts the fixed macros inside it wrongly:

===================================================== ============== ========================
fence                                                 region, um2    placer's utilization
===================================================== ============== ========================
north and south halves of the core, split mid-row     1,614,697      145.352%
the same, boxes cut round the macros                  (bounding box) 145.352%
north: the channel between row and banks              638,986        -39.584%
south: core bottom to the row                         2,008,157      136.215%
both shrunk by a 20 um halo                           484,080 and    -32.914% and 156.222%
                                                      1,930,704
===================================================== ============== ========================

On the placement of ``14_table_crossings``, 1,237 of 52,915 nets crossed the row, and ``u_merge`` had
38,600 um2 of cells north of it against 147,128 south. The flow keeps the unfenced placement, and the
cause stays open.

Core clock tree on each side of the table row
---------------------------------------------

``flow/clock_trunk.tcl`` now finds the table row (y = 518.55 to 582.91 um, gaps at x = 45.9, 922.2,
1,936.3 and 2,996.3 um) and gives every eighth of the strip a south tap on the trunk and a north tap
in the nearest gap, with gate copies, gate drivers and early gate drivers split the same way, so no
leaf net has sinks on both sides of the row. The tree stage reported (``8_cts.log``)::

    [INFO FLW-0083] region 1: 443 flops south and 320 north of the table row, 10 gates, 0 early gates, ...
    [INFO FLW-0083] region 6: 313 flops south and 395 north of the table row, 10 gates, 6 early gates, ...

On the tree database, with corner-scaled estimates at the slow corner, the core registers arrived
between 2.183 and 3.363 ns (skew 1.180 ns) with clock-pin slew up to 0.334 ns (``cts_tree.txt``).
Grouping the 7,646 register clock pins by the tap or gate driver above them (a short script of the
diagnosis, not part of the flow) showed where the spread comes from:

================================================ ======= ============= ==============================
group                                            sinks   late, ns      what it serves
================================================ ======= ============= ==============================
region 4 north, gate driver 1                    271     3.003-3.363   lane 1's head-buffer entries of
                                                                       ``u_merge``, x = 899 to 2,250 um
region 4 north, gate driver 0                    128     2.871-3.325   the same, lane 0's region copy
region 7 north tap                               108     3.187-3.204   lane 3 logic, 400 to 800 um east
                                                                       of the gap that feeds it
region 0 north, side buffer                      26      2.627-2.663   registers straight on the side
                                                                       buffer
region 5 south, side buffer                      34      2.653-2.705   the same
================================================ ======= ============= ==============================

The late end is the merge's head buffers of lanes 0 and 1, which the placer spreads over 1,350 um
north of the row, so their gated trees are long and slow; the 16 registers with the slow edges are
three bits of each of lane 0's head entries, about 300 um from their leaf buffer. The early end is
registers hung straight on a side buffer. Both are placement effects of the open row crossing, and
the tree reaches neither target.

Global routing
--------------

The route stage needed four starts on the same tree database (``9_route.log`` of each):

====================================================== ==================================================
route stage as run                                     outcome
====================================================== ==================================================
30 rounds, no overflow allowed (as in the third build) stopped with GRT-0116 after 9 min: 9 overflow on
                                                       Metal3 (5), Metal4 (1) and Metal5 (3), all in one
                                                       column at x = 1,634 to 1,642 um, y = 568 to 749 um
50 rounds, up to 20 overflowing edges allowed          12 edges after 17 min; setup at global route
                                                       -8.180 ns before repair (long unbuffered nets into
                                                       the table macros' inputs), -0.290 ns after it;
                                                       the incremental route after repair then ran over
                                                       30 min on one thread with its default 50 rounds,
                                                       and was stopped
30 rounds, incremental calls allowed 5 rounds          9 edges; setup -10.780 ns before repair, -0.944 ns
                                                       after (``u_window.update_any[2]``), hold -0.159 ns;
                                                       ``repair_antennas`` stopped the stage with
                                                       GRT-0232 (congestion) after 51 min
Metal3 derated by 40% instead of 50%                   see below
====================================================== ==================================================

The column is the channel between lane 1's table and its fail bank, next to the bank's east edge
(x = 1,653.65 um), where the lane's buses leave for the centre and the dedup window's registers
stand among the lane logic. Every ``global_route`` call resets the congestion flag and the round
count, so the stages now pass both to each call.

With Metal3 at 40% alone, global routing left four edges (Metal4 and Metal5) in the same column,
and the detailed router refused the congested guides (DRT-0352) after 25 min. With Metal4 and
Metal5 underated as well, global routing ended in 2 min 40 s with no overflow (29.3% of the
capacity used), and the stage now stops on any overflowing edge. From ``9_route.log`` of that start:

====================================== ==================================================
setup at global route, before repair   -2.670 ns (185 endpoints), -7.647 ns at a table
                                       macro's ``A_BM`` input before electrical repair
setup at global route, after repair    -0.355 ns (3 endpoints, ``u_window.update_any[2]``)
hold at global route, after repair     -0.191 ns at ``u_expander0.u_table.u_macro/A_BM[32]``
antenna repair before routing          56 nets, 73 diodes, then none left
detailed routing                       29,553 markers after the first pass, none after
                                       the 13th (about 20 min)
antenna round after routing            16 nets; repaired and rerouted, no marker and no
                                       antenna violation left
wire                                   5.61 m (Metal3 36%, Metal5 30%, Metal2 18%)
setup and hold on nominal extraction   -0.280 ns (5 endpoints), hold -0.190 ns (1)
====================================== ==================================================

The route stage took 33 min, against 1 h 47 min in the third build, where Metal2 to Metal5 carried
detailed-route markers into the later iterations.

Repair after routing
--------------------

From ``9_2_eco.log`` (15 min, against 55 min in the third build)::

    [INFO FLW-0100] extracted worst setup -0.738 ns, hold -0.176 ns, shift hold -0.176 ns, 70 slew or load misses
    [INFO FLW-0104] 0 signal nets carry markers left by the route stage
    [INFO FLW-0105] mean clock arrival at the slow corner: core_clk 2.420 ns, fab_clk 0.889 ns
    [INFO FLW-0113] 6 clock nets with register clock edges over 0.15 ns at the slow corner
    [INFO FLW-0106] 12 delay buffers at fab_clk, whose mean arrival is now 1.870 ns
    [INFO FLW-0114] 6 buffers beside registers with slow clock edges
    [INFO FLW-0110] buffers beside 26 SRAM inputs with slew over 0.45 ns and 70 outputs with load over 45.0 fF
    [INFO FLW-0102] 516 nets rerouted after the repair
    [INFO FLW-0107] 0 nets break the antenna rule after the repair, 1 rounds
    [INFO FLW-0103] after the repair: worst setup -0.052 ns, hold 0.033 ns, shift hold 0.033 ns, 16 slew or load misses

The first antenna round (the repair command's own) left no net, so the diode round was not needed
on this build. Detailed routing of the 516 nets stopped at its eighth iteration with 10 markers,
all Metal5 shorts at y = 576 to 582 um over lane 1's table, the strip inside the tables' pin edge
above the last macro strap where the third build's route stage also ended (``14_table_crossings``).
The fab clock delay stopped at its cap of 12 buffers, 0.55 ns before the core tree's mean arrival
instead of 0.4 ns.

The finished database has 59.6% utilization (``make own-checks``) and 5.61 m of wire.

Checks on the finished database
-------------------------------

``signoff run --only slack,clocks,electrical,antenna,routing,parasitics,corners`` (``build/signoff/quick``)
and ``make own-checks`` on the same database:

=========================== ================================== ==========================================
item                        third build (``14_table_crossings``) this build
=========================== ================================== ==========================================
func setup, slow            -0.628 ns, 23 endpoints            +0.103 ns (sign-off), -0.050 ns (flow)
hold, both modes            met                                shift: -0.041 ns at ``ahb_hrdata[16]``
                                                               (fast, 25 of 107 outputs), -0.006 ns (typ)
clock-pin slew, typical     678 ps at 4 pins                   170 ps at 5 pins (``u_merge`` lane 0 head
                                                               entries)
slew, slow                  3.302 ns at 5 pins                 3.889 ns at 11 pins
load, slow                  324 fF at 4 pins                   313.4 fF at 3 pins
antenna                     ``_00459_``, ratio 428             passes
routing                     passes                             one Metal5 short, net30069 to net31255 at
                                                               (1144.8, 577.5) um
core_clk insertion, slow    3.473 ns                           3.149 ns
core_clk skew, slow         1.343 ns                           1.090 ns
lane windows                8 of 8                             8 of 8 (``15_lane_window.csv``)
scan shift, four-state,     pass                               pass
utilization
=========================== ================================== ==========================================

The clock report now reads the finishing stage's corner-scaled SPEF (``final_slow.spef``), where the
third build's figures were on nominal wires, so the two columns differ in that too.

What the first repair left
--------------------------

- The shift hold misses at the AHB outputs followed from the fab clock delay's cap: the tree moved
  later with the registered answer path gone, and 12 buffers no longer reached it.
- The one routing short was among the 10 Metal5 markers that the repair stage's router left after
  its eighth iteration, in a strip where the route stage itself had ended with none.
- Slew, load and clock-pin slew misses sit on nets that the repair stage rerouted after its last
  repair, and on the merge's head buffers north of the row.
- Core clock insertion and skew stay over their targets while the placement keeps lane logic, the
  merge's head buffers and the dedup window's registers on both sides of the table row (second
  attempt at the tree targets; the first was ``14_table_crossings``).

The fourth whole run
--------------------

``signoff run signoff/fce.toml --record`` on this build (``build/signoff/fce15``, 20 min at ``-j 10``)
ended::

    SIGNOFF OPEN fce (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every open item had its row in ``signoff/pending`` (commit 3fcfe24), with the figures of the table above. LVS compared
407,872 instances and 61,641 nets and found only the Metal5 short (net31255 with net30069); DRC ran
590 rules with no marker; gate-level simulation passed 24 of 24 runs on both netlists. Static IR drop
was 0.238% on VDD and 0.149% on VSS, and power 57.8 mW on the workload run at the typical corner.
``make views`` wrote the 14 hand-off views from this database and read back all nine.

Times at 12 threads: synthesis to detailed placement 8 min, clock trees 8.5 min, routing 33.5 min,
repair after routing 15 min, finishing 2.5 min, streaming 8 s.

Second and third repair runs
----------------------------

The fourth whole run left three items that belong to the repair stage itself: the routing short, the
shift hold at the AHB outputs and the clock edges. We changed ``flow/9_2_eco.tcl`` and ran the repair,
finishing and streaming stages again on copies of the build folder (the same commands that ``make``
runs, at 12 threads), judging each with ``signoff run --only slack,clocks,electrical,antenna,routing``:

- The router in the repair stage now stops after 15 iterations instead of 8. The route stage had
  cleared the same kind of markers in its 13th, the first on stubborn tiles.
- The fab clock delay brings the fab tree within 0.3 ns of the core tree's mean instead of 0.4 ns, with
  a cap of 20 buffers instead of 12.
- The second run also lowered the clock-edge limit from 0.15 to 0.12 ns.

================================ ========================== ========================== ==========================
item                             first repair (``fce15``)   second (limit 0.12 ns)     third (limit 0.15 ns)
================================ ========================== ========================== ==========================
fab delay buffers, mean arrival  12, 1.870 ns               15, 2.150 ns               15, 2.150 ns
router markers left              10 (Metal5 shorts)         0                          0
sign-off routing                 one short                  passes                     passes
shift hold at the AHB outputs    -0.041 ns (25 outputs)     passes                     passes
hold inside the block            passes                     -0.049 ns, two head-buffer passes (+0.040 ns)
                                                            entries of the merge
clock-pin slew, typical          170 ps at 5 pins           219 ps at 15 pins          186 ps at 5 pins
slew and load, slow              11 and 3 pins              11 and 3 pins              11 and 3 pins
================================ ========================== ========================== ==========================

The lower clock-edge limit buffered one more leaf net of the merge's head buffers, and after
rerouting it left more slow edges than it cured and moved two capture registers late enough to miss
hold, so the third run keeps 0.15 ns.

The fifth whole run
-------------------

``signoff run signoff/fce.toml -D build=build/flow3 --record`` on the third repair run
(``build/signoff/fce15b``, 15 min at ``-j 14``) ended::

    SIGNOFF OPEN fce (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.103 ns (func, slow) and hold +0.040 ns, every mode and corner. Routing, antenna, DRC (590
rules) and LVS (407,856 instances, 61,644 nets) pass, and so do gate-level simulation (24 of 24), IR
(0.238% on VDD, 0.149% on VSS) and power (57.8 mW). ``signoff.csv`` holds this run. ``make own-checks`` on
the same database passed scan shift, four-state reset, lane windows (``15_lane_window.csv``),
utilization (59.6%) and antenna ratios, and failed the clock report at 3.143 ns insertion and 1.084 ns
skew. ``make views`` wrote its 14 views and read back all nine.

Open, each with its row in ``signoff/pending``:

- Slew at 11 pins (up to 3.894 ns against 2.507) and load at 3 (up to 317.1 fF against 300), slow
  corner. The worst are ``o21ai_1`` cells driving nets that cross the table row where no upright layer
  is free, for example ``_27654_`` from y = 380 to 614 um at x = 615 um over lane 0's table, so the
  route detours to a gap. Repair sized them on the route stage's wires, before the detour grew.
- Clock-pin slew up to 186 ps at 5 head-buffer registers of ``u_merge`` (typical corner).
- Core clock insertion and skew (the project's clock report).

All three go back to the placement across the table row, which the next attempt has to change: lane
logic, the merge's head buffers and the window's registers kept on their own side, or the nets that
must cross given a register at the row.
