25_revision03
=============

Revision 03 mends two faults that revisions 01 and 02 share, as patches on revision 02's copy
(``eco/revision03_rtl.patch``, ``eco/revision03_tb.patch``), and lays the result out afresh for both
clock grades: release 1.4 at 120 MHz (``make rev03-layout``, ``build/rev03``, 6 threads) and release
1.5 at 133 MHz (``make rev03-grade-layout``, ``build/rev03_133``, 7 threads).

Short patterns overflow the lane FIFO
-------------------------------------

Revision 02's extractor wrote a failing start word as two bank words, the marker and then the fail
word, through the bank's single write port, and held the FIFO read for the second. The expander then
spent a cycle on the marker before the fail word. A pattern of L shift cycles whose words all fail
therefore took L + 1 core cycles at the extractor, against L strobe periods of arrival. At 120 MHz
that is more than the arrival for L up to 4 (5 x 8.333 = 41.7 ns against 40 ns), so the FIFO gained a
word every few patterns and overflowed, and the dropped words, which are not counted, moved the lane's
later keys.

Revision 03 writes a failing start word as one marker that carries the word's mask (bank word bits
23:8 the pattern, 7:0 the mask). The expander expands such a marker at cycle 0 from the same bank word,
in the same cycles as a fail word. The mode of the new pattern must be known in the cycle of the first
table read, and a range compare in front of the table's address did not fit: so the expander looks up
the mode of the pattern after its current one a cycle ahead, and the extractor sets bit 29 (``next``)
on a start marker whose pattern follows the lane's previous marker by one. A marker with fails but
without ``next``, or one that comes right after another marker, takes one cycle more, which only
happens after an overflow, a lane enable or a pattern of one shift cycle.

The first two versions of the expander placed the lookup or a 16-bit pattern compare on the issue
path. At placement with ideal clocks:

================================= ==================== ======================================================
version                           worst setup          path
================================= ==================== ======================================================
lookup from the accepted marker   -2.13 ns (8.333 ns)  spare_valid, issue, accept, increment, range compare,
                                                       next_mode (9.8 ns of logic)
compare with next_pattern         -2.05 ns (7.5 ns)    spare_valid, pattern compare, issue, accept, mode;
                                  -1.82 ns after tree  u_bank3.stored_count through the bank's take
                                  (8.333 ns)
``next`` flag from the extractor  0.00 ns (8.333 ns)   none failing at 8.333 ns; -0.47 ns at 7.5 ns on
                                  -0.47 ns (7.5 ns)    u_bridge.lost_count, through rebuffer chains
================================= ==================== ======================================================

A core reset can write another table entry
------------------------------------------

``table_pulse`` in the bridge and several expander, bank and pipe registers reset asynchronously and
drive the table macros' ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` through logic, so a
``core_rst_n`` that falls between clock edges moves those pins inside the macro's setup and hold
window. ``checks/table_reset.tcl`` lists the start points of those pins' fan-in on a database. On
release 1.1's floorplan database it fails with 85 registers that reset asynchronously:

.. code-block:: text

   count  register (N = lane)
       1  u_bridge.table_pulse
       4  u_bankN.read_register_valid, 4 u_bankN.spare_valid
      32  u_expanderN.word_mask, 4 word_valid, 12 mode, 4 read_valid, 4 entry_valid, 4 group_waiting
      12  u_expanderN.credits, 4 u_expanderN.credit_return (lane_pipe)

Revision 03 resets each of them at a clock edge, so the pins change only after an edge and a write in
the cycle of a reset lands whole or not at all. The check passes on revision 03's floorplan database
with 192 registers, each with ``RESET_B`` tied high.

Tests
-----

The bench of the copy (``eco/revision03_tb.patch``) has two new parts, each in an existing run so that
the bench keeps its 12 runs:

- ``+test=overflow`` ends with 4,000 back-to-back patterns each of 2, 3 and 4 shift cycles on lane 0,
  every word failing on one channel, and a phase in which fail words wait behind due markers at a full
  bank.
- ``+test=core_reset`` begins with 30 table writes (32 at 7.5 ns), each with a core reset swept over
  the write's core cycles, and reads every table half back.

``rtl/sram_1p_64x64.sv`` in revision 03 carries a simulation-only check that the table's enable,
write enable and address change only at a clock edge. The synthesized netlist does not change with it.

Run on scratch copies with ``signoff run --only design,bench``:

.. code-block:: text

   revision 02 (with the wrapper's check), 8.333 ns, +test=overflow:
     BENCH FAIL short patterns of 2 cycles: 955 of 6562 records carry keys that were never sent
     BENCH FAIL short patterns of 2 cycles: ERROR.fifo_overflow[0] is set
     BENCH FAIL short patterns of 2 cycles: FAILS0 is 6562, expected the 8000 fail words sent
     (3 cycles: FAILS0 11202 of 12000; 4 cycles: 15205 of 16000; 26 errors)
   revision 02, 7.5 ns, +test=overflow: 2-cycle patterns fail (FAILS0 7203 of 8000), 3 and 4 pass
   revision 02, +test=core_reset:
     %Error: sram_1p_64x64.sv:45: Assertion failed in fce_tb.dut.u_expander0.u_table: ...
       enable, write enable or address changed 4.167 ns after a clock edge
   revision 03, both periods: 12 of 12 runs BENCH PASS; short patterns 8000, 12000 and 16000 records,
     ERROR 0, LOST0 0; table reset 30 trials, 4 kept the old value, 26 took the new one

``signoff run signoff/fce_rev03.toml --only design,bench,coverage,mutants`` on the copy of commit
625cebb passes all four (bench latency 17.12 and 19.16 cycles). The first mutant draw on the bench
without the marker-wait phase left ``word_counted`` held at 0 in ``u_extractor0`` alive; the phase
catches it.

The readback alone cannot show the fault in simulation: the kit's zero-delay macro model writes with
the pins that it sees at the edge. Only the wrapper's check sees revision 02 fail.

Latency
-------

``tests/grade/run.sh`` on the copies of commit 81ad1cb's patches (core cycles from capture, worst
strobe phase; one failing channel first record, three channels first and last record):

.. code-block:: text

   case, other strobes      rev 03 8.333 ns      rev 03 7.5 ns        rev 02 7.5 ns
   mid-pattern, any lag     15.19  17.19 19.19   15.33  17.33 19.33   15.33  17.33 19.33
   start word, in step      15.19  17.19 19.19   15.33  17.33 19.33   16.33  18.33 20.33
   start word, 9.9 ns       15.38  17.38 19.38   15.65  17.65 19.65   16.33  18.33 20.33
   start word, 15.0 ns      15.99  17.99 19.99   16.33  18.33 20.33   16.33  18.33 20.33
   start word, 22.4 ns      16.88  18.88 20.88   17.31  19.31 21.31   17.31  19.31 21.31

A failing start word now costs no cycle with the strobes in step. With lagging strobes it waits for the
other lanes' start markers, which pass their banks and expanders before their progress passes
(pattern, 0); that wait is the same in both revisions. Every first record is within the 20-cycle target.

Global routing
--------------

With the release's derates (Metal3 40%, Metal4 and Metal5 none), revision 03's 120 MHz tree database
left 67 overflowing edges, 47 of them in one gcell column at x = 1,750 um from y = 208 to 532 um, under
the east end of lane 1's table, and the 133 MHz one 5. Global routes of the 120 MHz tree database in a
scratch session:

================ ================== =========
Metal3 derate    overflowing edges  runtime
================ ================== =========
50%              47                 13 min
40% (release)    67                 15 min
30%              15                 12 min
25%              0                  5 min
20%              0                  6 min
================ ================== =========

Both layouts route with 25% (``ROUTE_ADJUSTMENTS``, read by the route stage and the four stages after
it; unset, they read the release's figures). A rerun of the route stage in the same folder first
stopped on the previous attempt's congestion report, which the router does not rewrite when nothing
overflows; the stage now deletes it first.

Layouts
-------

Both layouts run the release's scripts from synthesis on their own folders. Figures at the slow
corner (setup) and fast corner (hold), from the flow's own reports:

================================== ============================ ============================
stage                              120 MHz (6 threads)          133 MHz (7 threads)
================================== ============================ ============================
placed utilization                 55.2%                        56.1%
placement, ideal clocks            0.000 ns, 0 failing          -0.47 ns, 25 failing
tree, after repair (estimated)     +0.010 ns                    -0.86 ns, 59 failing
global route, after repair         -0.72 ns, 31 failing         -0.51 ns, 11 failing
repair rounds on the global routes none                         -0.739, then -0.506 ns
routed, extracted                  -1.287 ns, 246 failing;      -1.480 ns; 51 slew or load
                                   107 slew or load misses,     misses, 21 nets with markers
                                   4 nets with markers
================================== ============================ ============================

Repair after routing
--------------------

The first attempt of the 120 MHz layout stopped in the first repair stage after detailed routing
(``flow/9_2_eco.tcl``). Its log shows where: the repair (setup from -1.276 ns to +0.027 ns on the
estimate, 364 cells resized) and the detailed route of its 1,069 rerouted nets ended with 0 violations
although the incremental global route reported congestion (GRT-0115); then 5 nets broke the antenna
rule, the repair command's own round (``repair_antennas``) rerouted them, and the next detailed route
refused its guides (DRT-0352). The incremental routes that the stages run themselves pass
``-allow_congestion``, and the detailed router took their guides; it refused guides only after the
repair command's own reroute, which the stage cannot give that option. The grade's stages already put their own diodes for this reason
(``ECO_OWN_DIODES``). ``OWN_DIODES`` now does so in both repair stages after routing, and the 120 MHz
layout sets it; the route stage does not read it, so its stamp and database stand.

The 133 MHz closure stage then stopped on its first round (FLW-0298): in lane 2's write pointer
synchronizer, the first stage that fed a lockup latch had other first stages of the same synchronizer
before it in its chain, and the stage traded places only with a plain scan flop. It now moves the
whole run of first stages in front of the flop before them (FLW-0316: ``first_stage[3]`` to
``first_stage[1]`` before ``data_out[0]``). A run of one first stage takes the same steps as before.

A closure run of the 120 MHz layout was lost because ``flow/9_4_closure.tcl`` was edited while that run
was reading it: OpenROAD reads a script as it goes, and the run stopped after its last round on a
broken command (``invalid command name "ead_spef"``). The stage was run again, and gave the same
figures.

==================================== ============================ ============================
stage (extracted, slow/fast corner)  120 MHz (6 threads)          133 MHz (7 threads)
==================================== ============================ ============================
first repair (``9_2_eco``)           -0.270 ns, hold +0.028 ns,   -0.499 ns, hold +0.012 ns,
                                     24 slew or load misses;      9 slew or load misses;
                                     16 diodes on 5 nets          4 nets over the antenna rule
second repair (``9_3_electrical``)   -0.298 ns, 1 miss;           -0.511 ns, 0 misses
                                     4 diodes on 1 net
closure round 1                      -0.191 ns                    -0.408 ns
closure round 2                      +0.092 ns, hold +0.038 ns,   -0.285 ns
                                     0 misses, 0 markers: closed
closure round 3                                                   -0.192 ns
closure round 4                                                   -0.194 ns, 58 routing markers
==================================== ============================ ============================

The 120 MHz closed database filled 61.6% of the core, over the project's 60% band (``make
rev03-checks``: UTILIZATION FAIL, the other five checks and the table reset check passing).
``signoff run signoff/fce_rev03.toml --record`` on it gave SIGNOFF PASS fce_rev03 (30 passed; setup
+0.190 ns, hold +0.052 ns, 61.84 mW). The layout therefore also runs the grade's area recovery stage
(``AREA_RECOVERY``), from which it finishes.

================================== ===============================================================
area recovery, slack kept          result
================================== ===============================================================
0.5 ns                             5,204 cells resized, 1,202,982 -> 1,154,626 um2 (60.3% of the
                                   core with the macros, the stage's estimate before routing);
                                   stopped there
0.2 ns                             6,103 cells, -> 1,145,445 um2 (60.1%); stopped there
0.1 ns                             6,385 cells, -> 1,142,430 um2 (60.0%), 10,064 nets routed again,
                                   then 336 and 12 diodes on nets over the antenna rule (the
                                   smaller drivers protect their gates less); extracted: setup
                                   -0.360 ns, 2 slew or load misses, 2 nets over the antenna rule,
                                   28 routing markers, 1,144,324 um2, so the stage kept the closed
                                   database (FLW-0312)
================================== ===============================================================

``make rev03-layout`` now runs the 0.1 ns version, and its final database is the closed one: the
finish stage from the recovery stage's output gave ``final.odb`` equal byte for byte to the first
finish from the closure's database (md5 27227afe...), so the sign-off above stands for it. The
views (``make rev03-views``) were run on it: VIEWS PASS, 14 views, 9 read-backs. Release 1.4 is therefore not signed off: every
sign-off check passes, and the utilization band of the project's own checks does not.

Not tried for the 120 MHz area: a recovery bound between 0.1 and 0.5 ns with more rounds of marker and
antenna routing, a slew bound of a tenth of 8.333 ns in place of 0.75 ns, and fewer repair buffers
before routing (buffers, the clock tree's included, are 316,000 um2 of the 1,202,982 um2 of cells).

The 133 MHz layout does not close. In its last two closure rounds the setup repair ends where it began
(-0.192 ns on the estimate, RSZ-0062) at ``u_expander3.mode[2]``, ``mode[0]`` and ``mode[1]``, each
reached from ``u_bank3.spare_valid`` through 2.7 ns of buffers and wire and then ten gates of the
expander's next-mode selection, and at ``u_window.update_any[0]`` from ``u_merge.out_read`` (-0.29 ns
after the second round; a nor4_2 at 1.08 ns on 0.06 pF). Its last detailed route left 58 Metal4 shorts
in a strip from y = 518.6 to 582.9 um at x = 3,564 to 3,570 um, the east edge of lane 3's table. A
scratch run of the repair command with pin swaps, gate cloning and buffer removal allowed on the fourth
round's database was stopped after 15 minutes with no pass past its first (-0.194 ns). The stage was
stopped before area recovery, so the grade has no final database and stands in ``signoff/pending``.

What was not tried for the 133 MHz layout: more room between lane 3's bank and its expander, the
expander's next-mode selection at placement with a tighter bound, and routing the strip at lane 3's
table edge again with the table's Metal4 pins blocked wider.
