Runs
====

These are the flow runs of ``fce``, from the RTL to a detailed-placed database
(``make dpl``) and, in the later runs, on through the clock trees and routing
(``make layout``), on 8 threads unless a record says otherwise. Setup is at the slow corner and hold at the fast
corner, both in the functional mode with ideal clocks, estimated parasitics, the
SDC's uncertainty and 5% derates, and with propagated clocks once the trees are built. Each run that decided something has a record
beside this file. The RTL changed between most runs, so the flop count is given
with each.

.. image:: routed.png
   :width: 100%

The picture shows the routed layout of the ninth build of ``18_clock_guides``: the fail banks on the north edge, the compactor
tables under them (lane 0's centred in its quarter), the record buffers on the south edge, and each lane's
strobe block under its pins in the gap beside its bank. ``placed.png`` shows the placement of
``10_frozen_outline``.

.. list-table::
   :header-rows: 1

   * - record
     - flops
     - stage
     - core_clk WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - util.
     - time
   * - 01_first_placement
     - 8,728
     - placed
     - -5.270
     - -2442.68
     - -0.220
     - not run
     - not run
     - 72,719
     - 56.5%
     - 20 min
   * - 02_prefix_adders
     - 7,993
     - placed
     - -0.340
     - -5.28
     - -0.210
     - not run
     - not run
     - 59,929
     - 52.7%
     - 8 min
   * - 03_lane_blocks
     - 8,158
     - placed
     - -0.030
     - -0.11
     - -0.220
     - not run
     - not run
     - 62,383
     - 53.3%
     - 7 min
   * - 05_test_controls, clock gates on scan_en
     - 8,188
     - placed
     - -0.020
     - -0.02
     - -0.220
     - not run
     - not run
     - 61,116
     - 52.8%
     - 7 min
   * - 05_test_controls, clock gates fixed
     - 8,188
     - placed
     - -0.040
     - -0.29
     - -0.230
     - not run
     - not run
     - 61,053
     - 52.9%
     - 6 min
   * - 05_test_controls, scan_en buffered
     - 8,188
     - placed
     - -0.050
     - -0.31
     - -0.230
     - 114
     - not run
     - 62,540
     - 53.1%
     - 7 min 25 s
   * - 06_shared_ties, flow as it stood
     - 7,966
     - placed
     - -0.030
     - -0.05
     - -0.210
     - not known
     - not run
     - 58,901
     - 51.9%
     - 6 min 34 s, 4 threads
   * - 06_shared_ties, ties shared
     - 7,966
     - placed
     - +0.040
     - 0.00
     - -0.210
     - 9
     - not run
     - 52,285
     - 50.6%
     - 6 min 50 s
   * - 07_lane_channel
     - 7,966
     - placed
     - +0.060
     - 0.00
     - -0.190
     - 0
     - not run
     - 52,209
     - 50.6%
     - 7 min 55 s
   * - 09_first_route (16 entries, old outline)
     - 8,188
     - detailed route, stopped
     - -0.250 (after global route)
     - -0.46
     - -0.060
     - 0
     - 1,832 (iteration 7)
     - 62,540 (placed)
     - 53.1% (placed), 58.0% (tree)
     - 1 h 20 min
   * - 10_frozen_outline
     - 7,966
     - detailed route, not converged
     - -0.080 (after global route)
     - -0.39
     - +0.060
     - 0
     - 1,170 (iteration 11, stopped)
     - 52,484 (placed)
     - 53.6% (placed), 58.8% (tree)
     - 2 h 10 min
   * - 12_first_signoff
     - 7,966
     - routed, whole sign-off run
     - -1.075 (sign-off)
     - -36.0
     - met (func); -0.496 (shift outputs)
     - 0
     - 63 markers, 12 shorts
     - 52,431 (placed), 61,386 (finished)
     - 53.6% (placed), 58.4% (finished)
     - 15 min to the tree, 1 h 50 min routing (6 threads)
   * - 13_eco_signoff, ``eco1``
     - 7,966
     - repaired after routing, whole sign-off run
     - -0.033 (sign-off)
     - -0.033
     - met, both modes
     - 0
     - 110 markers, 21 shorts
     - 61,436 (finished)
     - 58.4% (finished)
     - 3 min extraction, 1 h 50 min repair and routing (6 threads)
   * - 13_eco_signoff, ``eco2``, margins
     - 7,966
     - repaired after routing, partial sign-off run
     - +0.167 (sign-off)
     - 0.00
     - +0.048 (sign-off)
     - 0
     - 188 markers, 24 shorts
     - 61,482 (finished)
     - 58.5% (finished)
     - 40 min repair and routing (4 threads)
   * - 14_table_crossings, ``flow``
     - 7,966
     - from an empty build folder to GDS, whole sign-off run
     - -0.628 (sign-off)
     - -6.67
     - +0.050 (sign-off)
     - 0
     - 2 router markers; sign-off routing, DRC and LVS pass
     - 52,431 (placed), 62,279 (finished)
     - 53.6% (placed), 58.8% (finished)
     - 3 h 11 min to GDS (8 threads)
   * - 15_closure_build, ``flow``, first repair
     - 8,126
     - from an empty build folder to GDS, whole sign-off run
     - +0.103 (sign-off)
     - 0.00
     - -0.041 (sign-off, shift outputs)
     - 0
     - 10 router markers; sign-off finds 1 Metal5 short (routing, LVS); DRC passes
     - 52,697 (placed), 62,238 (finished)
     - 54.0% (placed), 59.6% (finished)
     - 1 h 8 min to GDS (12 threads), after three route starts that stopped
   * - 15_closure_build, ``flow``, third repair
     - 8,126
     - repair, finishing and GDS again, whole sign-off run
     - +0.103 (sign-off)
     - 0.00
     - +0.040 (sign-off)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 62,241 (finished)
     - 59.6% (finished)
     - 18 min from the routed database (12 threads)
   * - 17_tree_balance, sixth build
     - 8,126
     - ``make signoff`` on a clean clone (commits 0eb0695 and 4501b7c)
     - -0.568 (sign-off)
     - -6.70
     - +0.057 (sign-off)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 52,697 (placed), 62,479 (finished)
     - 54.0% (placed), 59.7% (finished)
     - 77 min to the end of sign-off (12 threads)
   * - 17_tree_balance, seventh build
     - 8,126
     - ``make signoff`` on a clean clone (commit 8eec25d)
     - +0.197 (sign-off)
     - 0.00
     - +0.056 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS
     - 52,697 (placed), 62,511 (finished)
     - 54.0% (placed), 59.7% (finished)
     - 81 min to the end of sign-off and views (12 threads)
   * - 17_tree_balance, eighth build
     - 8,126
     - ``make signoff`` on a clean clone (commit 1f9ad2f), stopped after routing
     - not run
     - not run
     - not run
     - 0
     - 15 router markers left by the route stage
     - 52,697 (placed)
     - 54.0% (placed)
     - 39 min to the end of routing (12 threads)
   * - 18_clock_guides, ninth build
     - 8,126
     - ``make signoff`` on a clean clone (commit 175662b)
     - +0.248 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, every own check passes
     - 52,697 (placed), 62,492 (finished)
     - 54.0% (placed), 59.7% (finished)
     - 92 min to the end of sign-off and views (12 threads)
   * - 19_release_rebuild
     - 8,126
     - ``make layout`` from an empty folder (commit 53ef26e)
     - +0.248 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS (30), every own check passes
     - 62,492 (finished)
     - 59.7% (finished)
     - 75 min to GDS (12 threads, beside other runs)
   * - 20_eco1, first complete database
     - 8,190
     - ``make eco-layout`` on 19's ``final.odb`` (commit ee9e361)
     - -0.040 (flow, void)
     - -0.04
     - +0.010 (flow, void)
     - 0
     - 0 router markers; 1,430 nets without wires, sign-off ``parasitics`` fails
     - 1,430 added, 1,265 removed
     - 59.8% (finished)
     - about 95 min (12 threads)
   * - 20_eco1, second complete database
     - 8,190
     - ``make eco-layout`` on 19's ``final.odb`` (commit 118d0ab)
     - -0.040 (sign-off)
     - -0.04
     - +0.068 (sign-off)
     - 0
     - 0 router markers; SIGNOFF FAIL: slack, electrical (2 slew pins, 2 unbuffered ports), antenna (1 net)
     - 1,452 added, 1,265 removed, 15 resized, 0 moved
     - 59.8% (finished)
     - 66 min to GDS (12 threads)
   * - 20_eco1, fourth run
     - 8,190
     - ``make eco-layout`` on 19's ``final.odb`` (commit 4c0ad25)
     - +0.125 (sign-off)
     - 0.00
     - +0.051 (sign-off)
     - 0
     - 10,920 sign-off routing markers (patches dropped by extraction), 3 M2.b; SIGNOFF FAIL
     - 1,454 added, 1,265 removed, 19 resized, 0 moved
     - 59.8% (finished)
     - 82 min to GDS (12 threads)
   * - 20_eco1, fifth run
     - 8,190
     - ``make eco-layout`` from stage 5 on (commit 1a65261)
     - +0.125 (sign-off)
     - 0.00
     - +0.051 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS (30), every own check passes
     - 1,454 added, 1,265 removed, 19 resized, 0 moved
     - 59.8% (finished)
     - 33 min from the route stage's database to GDS (12 threads)
   * - 21_release12
     - 8,190
     - ``make signoff`` on a clean clone (commit c6da1bf): release 1.1 and ECO 1
     - +0.248 / +0.125 (sign-off)
     - 0.00
     - +0.060 / +0.051 (sign-off)
     - 0
     - SIGNOFF PASS at ``fce`` (29) and ``fce_eco1`` (29), every own check passes on both
     - 1,454 added, 1,265 removed, 19 resized, 0 moved
     - 59.7% / 59.8% (finished)
     - 159 min from an empty folder to the end of both sign-offs and views (12 threads)
   * - 22_grade_trials, first build
     - 8,190
     - 133 MHz grade, global route (stopped)
     - -1.18 (after repair)
     - -17.76
     - +0.08 (global route)
     - 0
     - not run
     - 54,453 placed
     - 54.8% (placed)
     - about 25 min to global route (12 threads)
   * - 22_grade_trials, second build
     - 8,194
     - 133 MHz grade, routed; repair after routing stopped (DRT-0352)
     - -1.30 (extracted)
     - -75.53
     - -0.22 (extracted)
     - 0
     - 31 after detailed routing
     - 54,899 placed
     - 55.1% (placed)
     - about 55 min (12 threads)
   * - 22_grade_trials, third build
     - 8,194
     - 133 MHz grade, global route (stopped)
     - -1.41 (after repair)
     - -22.64
     - -0.17 (global route)
     - 0
     - not run
     - 54,899 placed
     - 55.0% (placed)
     - about 25 min to global route (12 threads, shared)
   * - 22_grade_trials, fourth build
     - 8,194
     - 133 MHz grade, routed; repair after routing stopped (DRT-0352)
     - -1.00 (global route, after repair); -3.13 (extracted)
     - -4.19
     - +0.01 (global route)
     - 0
     - 39 after detailed routing
     - 54,386 placed
     - 54.8% (placed)
     - about 55 min (12 threads, shared)
   * - 23_grade_closure, fifth build
     - 8,194
     - 133 MHz grade, routed and repaired twice after routing (stopped before the closure rounds)
     - -0.252 (global route, after rounds); -0.318 (extracted, after repair)
     - -1.98
     - +0.031 (extracted)
     - 0
     - 0 after the second repair (26 after detailed routing)
     - 54,386 placed
     - 54.8% (placed)
     - about 86 min from the tree (12 threads, shared)
   * - 23_grade_closure, sixth build
     - 8,194
     - 133 MHz grade, finished; SIGNOFF PASS
     - +0.143 (sign-off); +0.108 (flow extraction)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 64,714 finished, no fill
     - 60.9% (finished)
     - 2 h 30 min with four closure runs (12 threads, shared)
   * - 24_grade_area, seventh build
     - 8,194
     - 133 MHz grade, sixth build's closure database, area recovery, finished; SIGNOFF PASS
     - +0.142 (sign-off); +0.081 (flow extraction)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 64,902 finished, no fill
     - 59.6% (finished)
     - 56 min from the closure (12 threads, shared)
   * - 24_grade_area, clean checkout
     - 8,194
     - release 1.1, ECO 1 and the grade rebuilt in a clean clone, then ``make signoff``: SIGNOFF PASS for all three
     - +0.248 / +0.125 / +0.142 (sign-off)
     - 0
     - +0.060 / +0.051 / +0.059 (sign-off)
     - 0
     - 0
     - every database byte for byte as recorded
     - 59.7% / 59.8% / 59.6%
     - ``make signoff`` 65 min on the built layouts (12 threads)
   * - 25_revision03, 120 MHz
     - 8,294
     - revision 03 from synthesis, closure rounds, finished; SIGNOFF PASS; own utilization check fails
     - +0.190 (sign-off); +0.092 (flow extraction)
     - 0
     - +0.052 (sign-off)
     - 0 (Metal3 derated 25%)
     - 0
     - 67,815 finished, no fill
     - 61.6% (finished)
     - about 3 h from the route stage with a rerun closure stage (6 threads, shared)
   * - 25_revision03, 133 MHz
     - not counted
     - revision 03 from synthesis, four closure rounds; not finished
     - -0.194 (flow extraction)
     - -0.422 (flow extraction)
     - +0.031 (flow extraction)
     - 0 (Metal3 derated 15%)
     - 58 (Metal4 shorts)
     - not counted
     - not counted
     - about 2 h 20 min from the route stage (7 threads, shared)
   * - 26_revision03_full_bank, 120 MHz
     - 8,298
     - revision 03 with the full-bank mend from synthesis, wires from 1,000 um, closure rounds
       with chains removed, finished; SIGNOFF PASS, own checks and views pass
     - +0.250 (sign-off); +0.112 (flow extraction)
     - 0
     - +0.054 (sign-off)
     - 0 (Metal3 derated 25%)
     - 0
     - 64,182 finished, no fill
     - 59.6% (finished)
     - about 3 h 20 min from synthesis with two reruns of the closure stage (6 threads, shared)
   * - 26_revision03_full_bank, 133 MHz
     - 8,302
     - revision 03 with the full-bank mend from synthesis, wires from 700 um, closure rounds at
       0.03 pF, area recovery missed, finished from the closure; SIGNOFF PASS; own utilization
       check fails
     - +0.085 (sign-off); +0.047 (flow extraction)
     - 0
     - +0.068 (sign-off)
     - 0 (Metal3 derated 15%)
     - 0
     - 66,461 finished, no fill
     - 61.1% (finished)
     - about 4 h 30 min from synthesis with a rerun closure stage (7 threads, shared)
   * - 27_revision03_grade_recovery, 133 MHz
     - 8,302
     - revision 03's 133 MHz closed database, area recovery at 0.2 ns with repair rounds and nets
       across a macro left as routed, finished; SIGNOFF PASS, own checks and views pass
     - +0.074 (sign-off); +0.029 (flow extraction)
     - 0
     - +0.072 (sign-off)
     - 0 (Metal3 derated 15%)
     - 0
     - 66,710 finished, no fill
     - 59.9% (finished)
     - about 55 min for the recovery stage (7 threads, beside a second trial)

The other clocks and the shift mode of ``07_lane_channel``:

========== ============= ============= ============
clock      setup WNS     setup TNS     hold WNS
========== ============= ============= ============
stb_clk0   +0.240 ns     0             +0.120 ns
stb_clk1   +0.240 ns     0             +0.150 ns
stb_clk2   +0.240 ns     0             +0.160 ns
stb_clk3   +0.240 ns     0             +0.140 ns
fab_clk    +7.020 ns     0             +0.090 ns
test_clk   +15.710 ns    0             -0.190 ns
========== ============= ============= ============

The last three runs have the window at 12 entries. Tie cells are shared after
global placement, at most 8 pins to a cell (``06_shared_ties``), and a short
timing repair follows legalization. ``make congestion`` routed the last run
globally in 1 minute 30 seconds with no overflow, with Metal2 and Metal3 reduced
by 65% and 50% and the layers above by 15% (``07_lane_channel``). Nothing has been
routed in detail, so there is no DRC count. The hold misses are the record buffer
and compactor table write inputs at the fast corner, which wait for the clock tree
and hold repair. ``04_ci_checks`` records the CI checks on bad inputs, and
``08_ci_early`` the early sign-off run that ``make ci-flow`` now ends with.

``13_eco_signoff`` records the repair stages after routing and the second whole
sign-off run. ``signoff.csv`` is written by a whole run made with ``--record``; the first
to end was that of ``14_table_crossings``, which records the TopMetal1 derate over the
tables, the SRAM pin buffers and the third whole run.

``11_route_trials`` records the routing trials between ``10_frozen_outline`` and
``12_first_signoff``: TopMetal1 tracks, upper-layer derates, Metal4 kept off the
macros, sparser macro straps, and lane 0's table centred in its quarter.

``15_closure_build`` records the closure build: the RTL batch of registered read answers and local
lane enables, corner-scaled wire estimates before routing, the core tree split at the table row, the
three fence attempts that global placement refused, four starts of the route stage, and the fourth
whole sign-off runs on the first and third repair runs; ``signoff.csv`` holds the second. ``16_bench_weaknesses`` records the bench checks
that answer the weaknesses listed after the third run, each shown failing on the older RTL or on a
bad input, and the mutant draws before and after.

``17_tree_balance`` records the clock tree's balance at its gates, taps and leaves, the second repair
round after routing, and the sixth to eighth builds, each made by ``make signoff`` on a clean clone
with an empty build folder (the eighth, a north clock tree, stopped after routing and reverted). The seventh ends with SIGNOFF PASS; ``signoff.csv`` holds its run and
``17_lane_window.csv`` its lane window table (written by ``make lane-window``).

``18_clock_guides`` finds why global routing sent seven clock nets round the table row (its own map
counts TopMetal1 over the tables full), records the route stage's straight guides for them, and the
ninth build made with them, which ends with SIGNOFF PASS and passes every own check; ``signoff.csv``
now holds its run and ``18_lane_window.csv`` its lane window table (written by ``make lane-window``).

``19_release_rebuild`` finds why the tree stage did not always repeat (a sort on odb handles, whose text
holds addresses) and rebuilds release 1.1 with the fix, with the ninth build's sign-off figures.
``20_eco1`` is ECO 1 (revision 02) on that database. Its first complete database was open, so its
figures stand for nothing. The second (new gates placed where the release's old gates stood, every
signal net routed again from its guides, setup repair on the extracted wires) missed sign-off by one
setup endpoint (-0.040 ns), one slew net, two unbuffered ports and one antenna net. Repair in rounds,
a new buffer on ``rec_ready`` for its new load, and extraction in a session of its own (the closure
stage's own extraction had dropped the router's patches) gave the fifth run's database, which ends with SIGNOFF PASS
and passes every own check. ``eco1_routed.png`` is that database.

``21_release12`` is release 1.2's run from a clean checkout: ``make signoff`` rebuilt release 1.1 with
route databases equal byte for byte to those of commit 175662b's route stage, ran ECO 1 on it to a final
database equal byte for byte to the fifth run's, and ended with SIGNOFF PASS for both configurations
and every own check passing on both. It also holds ``signoff run --release`` on the ECO database.

``22_grade_trials`` is the 133 MHz grade (revision 02 at 7.5 ns, ``make grade-layout``): placement
with the read registers at their macro pins, the read clock schedule, and four builds, two of them
through detailed routing, none of which closes (best -1.00 ns after repair at global route, fourth
build). ``placed_133.png`` is the fourth build's placement. The same record holds the release rebuild
made with the grade's changes to the shared scripts.

``23_grade_closure`` finds why the grade lost its time between global and detailed routing (nets that cross
the table row detour to the gaps between tables, which the repair at global route did not see), and holds
the fifth build (repair rounds on the global routes, own antenna diodes after routing) and the sixth
(the same scripts from an empty build folder, then closure rounds on the extracted wires, which also
move three late window registers to their clock gates and reorder one synchronizer in its scan chain).
The sixth build ends with SIGNOFF PASS at ``fce_133``; its utilization, 60.9%, is over the project's own
60% band.

``24_grade_area`` finds where the grade's area went (buffers added or sized up by repair for 7.5 ns)
and adds an area recovery stage on the closed database: 4,755 data cells with 0.5 ns of slack or more
take a smaller drive, their nets are routed again, and the extracted result is judged before it is
kept. The seventh build (the sixth build's databases up to the closure, then the new stage) fills 59.6%
of the core and ends with SIGNOFF PASS at ``fce_133`` with every own check and its views passing.
A clean clone then rebuilt release 1.1, ECO 1 and the grade byte for byte and passed ``make signoff``
for all three. ``routed_133.png`` is the seventh build's final database.

``25_revision03`` is revision 03: the two faults that revisions 01 and 02 share (a failing start word
took a second lane slot, so short patterns overflowed the lane FIFO; registers in front of the tables'
enables and address reset between clock edges), the three versions of the expander's one-slot start
word and their placement figures, the new bench parts and the table reset check with their runs on
both revisions, the latency of a failing start word with lagging strobes, the global-route derates
that revision 03's placements need, and how far the two layouts got: the repair stages after routing
with their own antenna diodes (the repair command's reroute had left guides that detailed routing
refused), a closure stage that moves a run of synchronizer first stages away from a lockup latch, the
120 MHz layout closed and signed off but over the project's utilization band, with three area
recovery bounds, and the 133 MHz layout left at -0.194 ns after four closure rounds.
``routed_rev03.png`` is the 120 MHz final database.

``26_revision03_full_bank`` adds the last case of revision 03's first fault (a fail word behind a marker
that a full bank held back stopped the FIFO read, so a full bank overflowed the FIFO) with its bench
cases, and lays both grades out again. The 120 MHz layout's area came from the tree stage's 400 um
repeaters. With 1,000 um it closes after the closure rounds take out 111 chained rebuffer cells, and
fills 59.6% of the core with SIGNOFF PASS at ``fce_rev03`` and every own check passing. At 133 MHz the
range compares of every lane sit beside the bridge's range registers, and a registered copy per lane
did not move them. With 700 um wires and a lower load threshold in the closure rounds the layout closes
timing, but the area recovery misses setup after its reroute, so the grade fills 61.1% of the core.
``routed_rev03_133.png`` is its final database.
``routed_rev03.png`` is now the new 120 MHz final database.

``27_revision03_grade_recovery`` finds why the 133 MHz layout's area recovery missed: the reroute of the
resized cells' nets lengthened neighbouring nets, and the failing paths had no resized cell on them.
The recovery stage now repairs timing in its rounds after routing as the closure rounds do, and leaves
cells on nets across a macro at their size, since such nets ended with a Metal5 short over a table
that came back in every round. At a 0.2 ns bound it brings the layout from 61.1% to 59.9% of the core,
and release 1.5 gives SIGNOFF PASS at ``fce_rev03_133`` with every own check and its views passing.
``routed_rev03_133.png`` is now its final database.
