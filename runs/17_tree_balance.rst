Tree balance and a second repair round: sixth to eighth builds
==============================================================

The fifth whole run (``15_closure_build``) left three items open: slew and load at 14 pins, clock-pin
slew at 5 registers, and the core clock's insertion and skew in the project's clock report (3.143 and
1.084 ns against 3.0 and 0.6 ns, slow corner, extracted). This record traces the clock items to the
tree itself, not only to the placement, and the electrical items to the way the repair stage times
the nets it rebuilds. The builds here ran ``make signoff`` at 12 threads from a clean clone with an
empty build folder.

Where the skew came from
------------------------

A short script of the diagnosis (not part of the flow) read the late arrival of all 7,646 core
register and macro clock pins of the fifth build's final database with its slow-corner SPEF, and
grouped them by the clock gate or tap above them:

========================================================= ======= ============= ================================
group                                                     sinks   late, ns      cause
========================================================= ======= ============= ================================
``u_merge`` lane 0 head entries, gate copies ``_region9`` 20-22   2.80-3.14     one copy for registers spread
                                                          each                  over x = 892 to 2,208 um north
                                                                                of the row, joined to the
                                                                                nearest copy
``u_window.g_entry[5]``, ``[9]`` gates                    20 each 3.01-3.03     gate chosen a south driver at
                                                                                (1,225, 487) um, then stood at
                                                                                (1,500, 650) after the tree
                                                                                was built
``lane_enable`` gates of lanes 0 to 3                     1 each  2.06-2.25     one register straight on a
                                                                                gate, no leaf buffer
``u_bank0`` SRAM group                                    26      2.22-2.24     a group close to its node
========================================================= ======= ============= ================================

Everything else arrived between 2.38 and 2.88 ns (1st to 99th percentile 2.378 to 2.876 ns), so the
skew was set by about 2% of the sinks at either end.

Changes to the tree stage
-------------------------

``flow/clock_trunk.tcl`` and ``flow/8_cts.tcl``, commits 0eb0695 and 8eec25d:

- Every clock gate that is not copied stands at the centre of its registers before its driver is
  chosen, as the tree builder would move it there afterwards (FLW-0087: 48 gates).
- A group of fewer than four registers of a gate joins a copy on its own side of the row in the same
  or the next eighth of the strip; where there is none it gets a copy of its own.
- North taps stand at the centre of their registers instead of in a gap.
- Every north side buffer and north early-gate driver stands over its eighth's table, so the node net
  crosses the row on TopMetal1 (see the sixth build below for why not in the gaps).
- Early leaves: after the tree is built, each leaf net whose latest register arrives more than
  0.15 ns before the median (slow corner, corner-scaled estimates) gets a ``buf_4`` in front of its
  driver, one a round, up to four rounds (FLW-0088/0089).

Each change was judged on the tree database alone (the tree stage's script run on a copy of the
placed database at 6 or 3 threads, arrivals on corner-scaled estimates at the slow corner):

============================================= ============ ============ ============ =========
tree                                          earliest     median       latest       spread
============================================= ============ ============ ============ =========
fifth build (``15_closure_build``)            2.358        2.764        3.208        0.850
gates placed and copied, leaves padded        2.589        2.764        3.220        0.631
 + north taps at their registers, east
   eighth crossing over its table             2.581        2.755        2.940        0.359
 + every eighth crossing over its table       2.562        2.714        2.914        0.352
============================================= ============ ============ ============ =========

Worst setup after the tree stage's repair was -0.360 ns on the last tree, against -0.810 ns on the
fifth build's.

Second repair round
-------------------

On the fifth build's repaired database every slew and load miss sat on a net that the first repair
round had rebuilt and rerouted: the repair times a new net on a straight estimate, which runs over a
table where the route turns to a gap (for example ``_27654_``, an ``o21ai_1`` at y = 378 um driving a
gate at y = 612 um over lane 0's table). The new stage ``flow/9_3_electrical.tcl`` (``make electrical``)
reads the first round's extraction and repairs once more. It was tried on copies of that database
at 3 threads:

=========================================================== ==========================================
second round as tried                                       outcome (extracted, slow corner)
=========================================================== ==========================================
``repair_design`` with the first round's margins            8 nets changed, the same 16 misses left
a ``buf_4`` beside the driver of each net with a miss       9 nets, no miss left; setup -0.057 ns
                                                            (flow), hold +0.038 ns
=========================================================== ==========================================

The stage keeps the buffers and then runs ``repair_timing -setup`` where the extracted slack is under
0.05 ns, and hold repair with 0.1 ns of setup margin, before rerouting.

Sixth build: commits 0eb0695 and 4501b7c
----------------------------------------

Clean clone of commit 0eb0695, with the second round of commit 4501b7c pulled in before that stage
began (no earlier stage's inputs changed). 77 min for the layout and the whole sign-off at 12 threads.

- Route stage: global routing with no overflow; detailed routing ended with 28 Metal5 shorts at
  y = 573 to 582 um over lane 1's and lane 2's tables, which the first repair round rerouted (17 nets)
  and cleared.
- First repair round: setup -2.296 ns before, -1.402 ns after, 10 slew or load misses after. The
  -1.402 ns path ran through one ``nand4_1`` driving 0.23 pF of detoured wire (3.3 ns); the second
  round's buffer removed it.
- Second round: 7 buffers, no slew or load miss left, setup -0.733 ns (flow).
- ``signoff run``: **SIGNOFF FAIL**, 27 checks passed, ``slack`` failed: setup -0.568 ns, 18 endpoints,
  from ``table_half`` to ``u_expander0.u_table.u_macro/A_BM[0]``. Electrical and clocks passed
  (clock-pin slew at most 65 ps), and so did routing, DRC, LVS, antenna, IR and gate-level simulation.
- The first round's hold repair had put a 0.88 ns delay cell (``hold33930``) on the trunk of the
  ``table_half`` fanout tree, which feeds the bit-mask pins of all four tables, for the hold of 8 pins
  of lane 0's table next to the register (the macro's 0.39 ns hold time, fast corner).
- Clock report: insertion 3.289 ns, skew 0.934 ns. The third eighth's node net crossed the row in the
  gap 288 um west of its node and was routed 2.8 mm round through the next gap (Metal5 at y = 878 um
  back west), so its north buffer saw 0.84 ns of slew and its registers arrived up to 0.75 ns after
  the median. The eighths at x = 2,662 and 3,630 um, which already crossed over their tables,
  arrived with the rest. This gave the last change of the tree stage above.

Trials on the sixth build's first-round database for the ``table_half`` trunk (3 threads, not kept):

================================================================== =================================
second round as tried                                              outcome after routing
================================================================== =================================
``repair_timing -setup`` after the buffers, then hold with 0.1 ns  setup -0.768 ns: the setup repair
setup margin (the committed stage)                                 timed the buffered nets on their
                                                                   old parasitics and only resized
                                                                   gates
the trunk's delay cell made a ``buf_2``, then the same             setup -0.871 ns: hold repair put a
                                                                   new delay cell on the trunk
the trunk's delay cell made a ``buf_2``, a delay cell in front of  setup -0.333 ns, 4 slew or load
each pin that misses hold, then the same hold repair                misses left
================================================================== =================================

Seventh build: commit 8eec25d
-----------------------------

``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of commit 8eec25d with an empty
build folder, 81 min from synthesis to the end of the views (synthesis to placement 7 min, clock trees
7 min, routing 30 min, first repair round 9 min, second 6.5 min, finishing 2 min, then sign-off about 15 min,
own checks and views). From the stage logs:

====================================== ==================================================
tree stage                             48 gates moved to their registers, 130 padding
                                       buffers in four rounds, 172 rebuffer cells in chains
                                       taken out; setup -0.360 ns after repair
route stage                            no overflowing edge in global routing; detailed
                                       routing left 0 markers
first repair round                     setup -1.406 ns, hold -0.149 ns, 57 slew or load
                                       misses before; 646 nets rerouted; -0.692 ns, hold
                                       +0.031 ns, 18 misses after (the ``table_half`` tree,
                                       with a 0.78 ns delay cell on its trunk)
second repair round                    9 buffers beside drivers; ``repair_timing -setup``
                                       resized 34 gates; 65 nets rerouted; setup +0.059 ns,
                                       hold +0.031 ns, no slew or load miss (flow's own
                                       extraction)
====================================== ==================================================

On this build the second round's setup repair closed the ``table_half`` tree, where on the sixth build's
database it did not (the trial above): it resizes gates on the extracted wires, and here that was
enough. The stage as committed is the one that ran.

``signoff run signoff/fce.toml --record`` (``build/signoff/fce`` of the clone) ended::

    SIGNOFF PASS fce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable there because the clone has no locked limits beside it to compare;
``signoff lock`` on the working checkout passes. Figures from that run (``signoff.csv``):

================================ ===================================== =====================================
item                             fifth build (``15_closure_build``)    seventh build
================================ ===================================== =====================================
func setup, slow                 +0.103 ns                             +0.197 ns
hold, every mode and corner      +0.040 ns                             +0.056 ns
clock-pin slew, typical          186 ps at 5 pins (open)               63 ps
slew and load, slow              11 and 3 pins over (open)             none over
IR drop, VDD / VSS               0.238% / 0.149%                       0.132% / 0.149%
power, workload, typical         57.8 mW                               58.3 mW
LVS                              407,856 instances, 61,644 nets        406,579 instances, 61,905 nets
wire                             5.61 m                                5.59 m
core_clk insertion, slow         3.143 ns                              3.200 ns
core_clk skew, slow              1.084 ns                              0.845 ns
================================ ===================================== =====================================

``make own-checks`` in the same run passed scan shift (8 chains of 1,528 cycles), four-state reset, lane
windows (``17_lane_window.csv``: 8 of 8 lane corners, setup margin at least 0.645 ns and hold 0.802 ns),
utilization (59.7%) and antenna ratios, and failed the clock report (3.200 and 0.845 ns). ``make views``
wrote its 14 views and read back all nine.

What the clock report still finds
---------------------------------

The same grouping on the seventh build's final database with its slow-corner SPEF: all sinks but 284
arrive between 2.354 and 2.952 ns (skew 0.598 ns among them). The 284 are everything north of the row in
the third eighth of the strip (x = 822 to 1,784 um): its north tap (146 registers, 3.109 to 3.137 ns), a
gate driver (47, up to 3.200 ns), lane 1's table group (65) and bank 1's group (26). Their node net, from
(1,215, 399) um to its north buffer at (1,210, 604) um, is 2,455 um long with no TopMetal1 on it: east
along y = 388 um to the gap beside x = 1,796 um, north, back west along y = 842 um, then down. Of the
eight node nets, those of the first, fifth and sixth eighths took TopMetal1 over their tables (63 to 94 um
of it), those of the second, fourth and seventh crossed in the gap beside them (350 to 516 um in all),
and those of the third and eighth were routed round through gaps (2,455 and 1,323 um). Whether a branch crosses over
its table is therefore the global router's choice, which the flow did not control for clock nets (see
the rerouting trial below). ``18_clock_guides`` finds why it sent them round and adds the fix.

Eighth build: a north tree, stopped after routing
-------------------------------------------------

Commit 1f9ad2f hung every load north of the row (the eight north side buffers) on a tree of its own,
rooted beside the trunk's last stage, crossing the row once in the 368 um gap at the middle of the
strip and branching along the channel north of the row; it also gave each SRAM group a tree per side
of the row. On the tree database (estimated, slow) the sinks arrived between 2.609 and 2.971 ns.
``make signoff`` on a clean clone of that commit was stopped after the route stage, because the route
stage's extraction (slow corner, the first repair round's input) already showed the north sinks of the
west half late:

========================================= ================= =====================================
north group                               late, ns          its nets as routed
========================================= ================= =====================================
third eighth: gates and tap               3.363 to 3.517    root net 2,802 um for pins 968 x 223 um
                                                            apart; second-level west net 1,764 um
                                                            for pins 484 um apart
second eighth: gate and tap               3.143 to 3.241
first eighth: tap                         2.936 to 3.132
all sinks                                 2.349 to 3.517    median 2.539
========================================= ================= =====================================

The channel north of the row carries the lanes' buses, and the global router sends clock nets round
its congestion like any other net. Commit 77215b4 reverts 1f9ad2f, so the flow is again that of the
seventh build.

Rerouting the detoured clock nets: a trial, not kept
----------------------------------------------------

A scripted stage after the second repair round was tried on a copy of the seventh build's database
(12 threads): it picked each clock net whose wire was over twice its pins' half perimeter plus 300 um,
took its driver off and put it back so that global routing would route it again, removed its wire,
and routed it with the tables' TopMetal1 at full capacity in global routing:

=================================================== ============ ================ =================
clock net                                           pins apart   wire before, um  wire after, um
=================================================== ============ ================ =================
node net of the third eighth                        214 um       2,455            2,455
node net of the eighth eighth                       218 um       1,323            1,321
lane 3's table group, one leaf net                  414 um       1,376            1,376
=================================================== ============ ================ =================

The routes came back the same, so the stage was dropped. On the seventh build 3 to 17 TopMetal1 wires
cross the row in each 100 um of the strip, 3 to 10 of them at x = 1,000 to 1,300 um, where the third
eighth's node stands, so tracks are left there; why the router does not take them was not found
in this trial (``18_clock_guides``: global routing's own map counts them full).

Release run
-----------

``signoff run signoff/fce.toml --release --out build/signoff/release -j 8`` on the seventh build's folder
ended::

    SIGNOFF PASS fce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone has no locked limits beside it, so ``lock`` had nothing to compare there.
