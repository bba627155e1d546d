26_revision03_full_bank
=======================

Revision 03 gets one more mend in its own patch, and both clock grades are laid out again from
synthesis with it: release 1.4 at 120 MHz (``make rev03-layout``, ``build/rev03``, 6 threads) and
release 1.5 at 133 MHz (``make rev03-grade-layout``, ``build/rev03_133``, 7 threads).

A full fail bank still overflowed the lane FIFO
-----------------------------------------------

While a lane's bank is full, a start word that finds no free word leaves its marker due. When a later
fail word of the same pattern met a free word, the extractor wrote the marker and held the FIFO read for
one cycle (``word_waits``) so that the fail word could follow. A full bank frees about one word a
pattern, so the wait came in most patterns, and a pattern of 2 shift cycles took 3 core cycles against
2 strobe periods of arrival. The FIFO then overflowed, the dropped words were not counted and the lane's
later keys slipped. The held word mostly found the bank full again in the next cycle and was dropped
anyway, so the wait saved nothing.

The extractor now drops and counts a fail word that meets such a marker in the cycle in which the
marker is stored (``due_full`` remembers that the marker was held back by a full bank), and the next
stored word carries ``lost``. Only a fail word behind the marker of a lane enable still waits one cycle,
which happens at most once per ``CTRL`` write.

The bench (``eco/revision03_tb.patch``) adds six cases to ``+test=overflow``, each 1,500 back-to-back
patterns on lane 0 with every word failing, and a lane enable in traffic to ``+test=skew``. Run with
``signoff run --only design,bench`` on scratch copies, FAILS0 + LOST0 against the fail words sent:

============================================ =============== =============== ================
case                                         before, 8.333   before, 7.5     after, both
============================================ =============== =============== ================
2 cycles, 3 channels, ``rec_ready`` high     2,853 of 3,000  2,919 of 3,000  all, ERROR 0x001
3 cycles, 2 channels, ``rec_ready`` high     4,364 of 4,500  all             all
3 cycles, 4 channels, ``rec_ready`` high     4,292 of 4,500  all             all
2 cycles, 1 channel, ready 2 of 5 cycles     2,981 of 3,000  all             all
2 cycles, 1 channel, ready 1 of 3 cycles     2,875 of 3,000  2,939 of 3,000  all
3 cycles, 1 channel, ready 1 of 2 cycles     4,414 of 4,500  all             all
============================================ =============== =============== ================

Before the mend every failing case set ``ERROR`` to 0x011 (``bank_overflow[0]`` and
``fifo_overflow[0]``):

.. code-block:: text

   BENCH FAIL short patterns of 2 cycles, 3 failing channels, rec_ready high: 12 of 4395 records carry keys that were never sent
   BENCH FAIL short patterns of 2 cycles, 3 failing channels, rec_ready high: ERROR.fifo_overflow[0] is set
   BENCH FAIL short patterns of 2 cycles, 3 failing channels, rec_ready high: FAILS0 + LOST0 is 2853 (1465 + 1388), expected the 3000 fail words sent

and after it:

.. code-block:: text

   phase short patterns of 2 cycles, 3 failing channels, rec_ready high: 3000 fail words, 1519 dropped at the bank, ERROR 00000001, FAILS0 1481, LOST0 1519

A word counts as dropped when its key never reaches the record port, and the records are then compared
with the model's with those words left out, ``lost`` included. At 7.5 ns only two of the six cases
overflowed before the mend, since whether the FIFO fills depends on the strobe phase. Six further
cases passed on both revisions at both periods and were left out of the bench: 2 cycles with 2 and 4
channels, 3 cycles with 3 channels, 2 cycles with ``rec_ready`` high 1 of 2 cycles and 3 cycles with
2 of 5 and 1 of 3.

The enable phase in ``+test=skew`` catches ``word_counted`` held at 0 in ``u_extractor0``, which the
earlier marker-wait phase caught before the mend and no longer can: 5 of 6 trials at 8.333 ns and 6 of 6
at 7.5 ns. ``signoff run --only design,bench,coverage,mutants`` on the mended copies caught 30 of 30
mutants at both periods (lines 99.78% at 8.333 ns, 100% at 7.5 ns).

Cell area of the 120 MHz layout
-------------------------------

The previous 120 MHz layout of revision 03 filled 61.6% of the core against the project's 60% band. Of
its 238,600 um2 of cells added after placement, about 94,000 um2 were the buffers that the tree stage's
``repair_design -max_wire_length 400`` puts on long wires:

.. code-block:: text

   [INFO RSZ-0037] Found 2993 long wires.
   [INFO RSZ-0038] Inserted 5030 buffers in 2998 nets.

   cells named wire*:  2,443 sg13g2_buf_4, 2,428 sg13g2_buf_8, 34 sg13g2_buf_16

The kit's signal wire (2.07 ohm and 0.173 fF per um) adds about 0.38 r c L\ :sup:`2` of delay, 22 ps
for 400 um and 136 ps for 1,000 um, so a repeater every 400 um buys little. ``MAX_WIRE_LENGTH`` now
sets that length in the tree stage (400 um when unset, so the releases are unchanged). Counted from the
placed nets' half-perimeters, 1,000 um leaves 575 nets to buffer and 700 um 1,493, against 3,117 at
400 um. The tree stages put 600 buffers in 556 nets at 1,000 um and 1,749 in 1,518 nets at 700 um.

Figures of the tree stage and global routing, at 6 threads on the same placement (the 700 um and the
slew margin rows were scratch runs in a second checkout, stopped at global routing and after routing):

=========================== ==================== ========== ===================== ====================
tree stage                  wire buffers         hold       cells at global route after repair at global
                                                 buffers    (of the core)         route (slow corner)
=========================== ==================== ========== ===================== ====================
400 um (previous layout)    5,030 in 2,998 nets  105        1,196,484 um2 (61.4%) -0.72 ns, 31 failing
1,000 um                    600 in 556 nets      726        1,119,053 um2 (59.4%) -1.97 ns, 62 failing
700 um                      1,749 in 1,518 nets  725        1,140,269 um2 (59.9%) -2.78 ns, 117 failing
1,000 um, slew bound        1,407 in 1,196 nets  22         1,108,858 um2 at the  -1.63 ns, 148 failing
0.83 ns                     (682 cells resized)             tree (59.1%)
=========================== ==================== ========== ===================== ====================

Without the repeaters the worst paths at global routing are small gates on long nets: lane 3's
``last_key`` compare into ``u_bridge.status_held[11]`` (``STATUS.lane_busy[3]``) through an o21ai_1 on
0.14 pF (1.12 ns) and a nand4_1 on 0.08 pF (1.41 ns slew). The 133 MHz grade registers that term beside
the lane, so it does not see this path. The extra hold buffers of the first two rows sit on paths into
the SRAM data inputs, which the repeaters had delayed. The slew bound (``repair_design -slew_margin 67``)
gave the best global route but routed at -2.736 ns extracted against -2.329 ns for 1,000 um alone, so
the 120 MHz layout keeps 1,000 um without it, and the 133 MHz layout takes 700 um for the area of its
grade settings.

120 MHz layout
--------------

==================================== ============================================================
stage (extracted, slow/fast corner)  120 MHz, 1,000 um wires
==================================== ============================================================
routed                               -2.329 ns, 284 failing, 279 slew or load misses, 40 nets
                                     with markers (53 of the 54 on Metal5 along the top edge of
                                     the table row, y = 570 to 590 um, most at x = 1,500 to 1,700
                                     and 3,300 to 3,500 um)
first repair (``9_2_eco``)           -1.281 ns, hold +0.027 ns, 66 slew or load misses; 87
                                     diodes on 23 nets
second repair (``9_3_electrical``)   -0.953 ns, 1 miss
closure round 1                      -0.457 ns
closure round 2                      -0.460 ns: no net left to buffer, so the rounds ended
==================================== ============================================================

The second repair stage first stopped (FLW-0137) because its antenna report named
``u_merge.g_lane\[1\].u_head.g_entry\[4\].u_gate.enable`` and the stage looked the net up only with
the backslashes removed; it now tries the name as written first, as the closure and recovery stages
do. After the second closure round only two endpoints failed, ``u_expander2.credits[2]`` (-0.46 ns)
and ``credits[1]`` (-0.33 ns). The path from ``credits[0]`` ran through 56 rebuffer cells in series,
6.4 ns of buffers that the setup repair on the global routes had strung:

.. code-block:: text

   3178,415 sg13g2_buf_2   0.26    3.80 ^ rebuffer33032/X
   3138,404 sg13g2_buf_8   0.14    3.94 ^ rebuffer33031/X
   ...
   3157,415 sg13g2_buf_1   0.12   10.18 ^ rebuffer32963/X
                                  10.83 ^ u_expander2.credits[2]$_SDFF_PN1_/D    slack -0.46

The placement and tree stages already take such chains out, and the closure rounds' repair keeps
buffers, so the rounds now remove them too (FLW-0317, FLW-0318). The first version used
``remove_buffers``, which stopped the stage under the incremental global router:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A scratch session on ``9_3_eco.odb`` showed that moving each chained cell's loads to its input net and
deleting the cell and its output net by hand works under the incremental router. Before the reroute 27
of the 28 merged nets had a pin outside their guides, and none after it. The closure stage was then run
again from the second repair's database:

==================================== ============================================================
closure round (extracted)            120 MHz, 1,000 um wires, chains removed
==================================== ============================================================
round 0 (second repair's database)   -0.953 ns, 111 rebuffer cells in chains
round 1                              111 cells removed (28 nets), 12 buffers beside drivers, 94
                                     nets routed again: -1.098 ns
round 2                              21 buffers beside drivers, 101 nets routed again: +0.112 ns,
                                     hold +0.035 ns, 0 slew or load misses, 0 nets over the
                                     antenna rule, 0 routing markers
==================================== ============================================================

Sign-off and own checks of the finished database (md5 c2df20c8..., 64,182 cells without fill):

.. code-block:: text

   signoff run signoff/fce_rev03.toml --record --out build/signoff/fce_rev03 -j 8
   SIGNOFF PASS fce_rev03: 30 passed; not applicable: rebuilt, levels, faults, record
   power_mw=60.806 setup_slack_ns=0.25025 hold_slack_ns=0.053797 cell_area_um2=1.1264e+06

   make rev03-checks
   UTILIZATION PASS 59.6% of the core in cells and macros, band 50% to 60% (final.odb)
   OWN-CHECKS PASS
   TABLE_RESET PASS 192 registers reach the tables' enables and address, each with RESET_B tied high (final.odb)

   make rev03-views
   VIEWS PASS 14 views in build/rev03/views, 9 read-backs

The closure stage was then changed once more (``CLOSURE_LOAD``, unset here). Run again with that script
in a second checkout on a copy of the build folder, it gave ``9_4_eco.odb`` byte for byte as before
(md5 c2df20c8...), so the database above is what the committed scripts make.

Round 1 lost time, since some of the 111 chained cells were repeaters on long nets, and round 2 put
buffers beside the drivers of those nets. The closed database fills 59.6% of the core (cells
1,126,358 um2, macros 1,105,857 um2), so the layout no longer runs the area recovery stage and
finishes from the closure's database.

133 MHz layout
--------------

On the first placement of this revision at 7.5 ns (the previous layout's settings), the worst endpoint
was ``u_expander3.next_mode[1]`` (-0.52 ns with ideal clocks on the placed design). Lane 3's range
compares sat at x = 550 to 730 um beside the bridge's range registers, and the pattern register at
x = 3,106 um drove them through 2.4 mm of wire; ``u_expander3.mode`` sat at x = 740 um and bank 3 at
3,146 um. The 160 range bits reach all four expanders, so the placer keeps the compares next to the
registers. The previous layout's closure rounds stalled on the same path. Two versions of a registered
copy of the ranges in each expander were placed and then withdrawn (commits c1ed4c1 and e500b23):

======================================== ======================= ===============================
version                                  placement after repair  where the copies went
======================================== ======================= ===============================
no copy                                  -0.49 ns                none
copy (yosys merged the four into one)    -1.89 ns                ``u_expander0`` only, x = 270
                                                                 to 454 um
copy with ``(* keep *)``                 -1.98 ns                all four at x = 272 to 801 um
======================================== ======================= ===============================

Each range bit costs the placer one short net with the copies beside the bridge, and 160 nets across
the strip with the copies beside their lanes, so it put them all beside the bridge, and the compares
with them. Anchoring the copies by a placement region was not tried. The layout was made without the
copy, with the tree stage's wires buffered from 700 um for the area of the grade's settings:

==================================== ============================================================
stage (extracted, slow/fast corner)  133 MHz, 700 um wires
==================================== ============================================================
tree stage                           1,766 wire buffers in 1,563 nets, 714 hold buffers
global route, repair and two rounds  -0.422, -0.283 and -0.222 ns on the estimate; report -0.41 ns,
                                     20 failing (the previous layout: -0.739, then -0.506 ns)
routed                               -1.610 ns, 100 slew or load misses, 23 nets with markers
first repair (``9_2_eco``)           -0.936 ns, hold +0.032 ns, 18 misses; 41 diodes on 10 nets
second repair (``9_3_electrical``)   -0.625 ns, 0 misses
closure rounds, 0.05 pF              round 1 (83 rebuffer cells removed) -0.749 ns, round 2
                                     -0.156 ns, round 3 -0.156 ns: no net left to buffer
==================================== ============================================================

After those rounds only ``u_window.entry_hits[50]`` (-0.16 ns) and ``[49]`` (-0.09 ns) failed, through
an a221oi_1 on 0.05 pF of routed wire (0.70 ns, slew 1.04 ns), just at the rounds' 0.05 pF threshold
for a buffer beside the driver. ``CLOSURE_LOAD`` sets that threshold, and the grade takes 0.03 pF.
The closure stage was run again from the second repair's database:

==================================== ============================================================
closure round (extracted)            133 MHz, 700 um wires, 0.03 pF
==================================== ============================================================
round 0 (second repair's database)   -0.625 ns, 83 rebuffer cells in chains, one late edge buffer
                                     and one first stage before a lockup latch
round 1                              83 cells removed (34 nets), 10 buffers beside drivers, 130
                                     nets routed again: -0.735 ns
round 2                              65 buffers beside drivers, 3 diodes, 257 nets routed again:
                                     +0.047 ns, 1 slew or load miss, 4 nets over the antenna rule
round 3                              1 buffer, 21 diodes on 4 nets, 6 nets routed again: +0.047 ns,
                                     hold +0.032 ns, 0 misses, 0 routing markers
==================================== ============================================================

The closed database filled 61.1% of the core (cells 1,183,785 um2), so the grade's area recovery stage
runs on it with its 0.5 ns bound: 3,882 cells took a smaller drive (1,183,785 to 1,143,507 um2, 60.0%
of the core before the diodes that the smaller drivers need), 6,788 nets were routed again and 282
diodes went beside the gates of 126 nets over the antenna rule, then 7 on 4 nets. Extracted, the
result missed:

.. code-block:: text

   [INFO FLW-0311] extracted after the resizing: setup -0.040 ns, hold 0.009 ns, shift hold 0.009 ns, 2 slew or load misses, 1 nets over the antenna rule, 0 routing markers, cells 1145081 um2
   [WARNING FLW-0312] misses after the resizing, so the closure's database stands unchanged

Even had it passed, 1,145,081 um2 of cells would fill 60.07% of the core. The grade's final database is
therefore the closure's (md5 524ad875...), closed in timing at 61.1% of the core, over the project's
60% band. Not tried for the grade's area: a smaller recovery bound, which on the previous 120 MHz
layout gave little (60.3% at 0.5 ns, 60.0% at 0.1 ns) and missed setup after routing, wires buffered
from 1,000 um as at 120 MHz, and the 714 hold buffers that the tree stage adds on the paths into the
SRAM data inputs once the 400 um repeaters are gone (about 11,600 um2, 0.3% of the core).

Sign-off and own checks of the finished database (md5 524ad875..., 66,461 cells without fill):

.. code-block:: text

   signoff run signoff/fce_rev03_133.toml --record --out build/signoff/fce_rev03_133 -j 8
   SIGNOFF PASS fce_rev03_133: 30 passed; not applicable: rebuilt, levels, faults, record
   power_mw=68.494 setup_slack_ns=0.084801 hold_slack_ns=0.068018 cell_area_um2=1.1838e+06

   make rev03-grade-checks
   UTILIZATION FAIL 61.1% of the core in cells and macros, band 50% to 60% (final.odb)
   OWN-CHECKS FAIL 1 of 6 checks failed
   TABLE_RESET PASS 192 registers reach the tables' enables and address, each with RESET_B tied high (final.odb)

   make rev03-grade-views
   VIEWS PASS 14 views in build/rev03_133/views, 9 read-backs

   make rev03-pointer-paths
   POINTER_PATHS longest pointer bit path 0.600 ns against a 3.50 ns bound

Release 1.5 therefore passes sign-off but not the project's own utilization band, and is not signed
off. ``signoff run --release`` was run on neither layout.
