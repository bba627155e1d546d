24_grade_area
=============

The sixth build of the 133 MHz grade (``23_grade_closure``) gave SIGNOFF PASS at ``fce_133``, but its
finished database filled 60.9% of the core with cells and macros, over the project's own band of 50
to 60% (``checks/utilization.tcl``, ``flow/settings.tcl``). This record finds where the area went,
adds a grade-only stage that wins it back on the closed database (``flow/9_5_recover.tcl``, the
grade's ``AREA_RECOVERY=1``), and holds the seventh build: the sixth build's databases up to the
closure rounds, then the new stage and the finish. Setup is at the slow corner, hold at the fast
one, both on the flow's own extraction unless sign-off is named; every run is at 12 threads.

Where the area went
-------------------

The finished databases' buffers by the name that the tool that made each one gives it (a probe, a
throwaway script, not in the project), release 1.1's ninth build against the grade's sixth build:

.. code-block:: text

   name            cell       release 1.1   grade   made by
   clkbuf_         buf_16          1,395    1,376   tree builder
   clkbuf_leaf_    buf_16            391      439   tree builder
   place           buf_16            159      414   repair at placement and after
   place           buf_8             502      905
   place           buf_4             692      852
   wire            buf_4           2,095    2,331   long-wire repair
   wire            buf_16             23       54
   max_length      buf_8              85      130

The tree is the same size in both (its buffers are ``buf_16``, at most eight pins each); the
difference, 35,111 um2 of the 44,182 um2 that the grade's cells grew by, is buffers that the repair
stages added or sized up for the 7.5 ns period. On the closed database (``9_4_eco.odb`` with the
closure's extraction) many of them have time to spare. Worst setup slack through each data buffer
(not on a clock net), by size:

.. code-block:: text

   slack (ns)     < 0.5   0.5-1    1-2    2-4    >= 4
   buf_16           219     214     34      3       2
   buf_8            855     705    619    530     309
   buf_4            584     754    686    818     451

``repair_timing -recover_power`` had crashed on the routed database (``23_grade_closure``), so the
stage resizes by its own rules: each data cell that has a smaller drive of the same function (same
name with a smaller ``_N``, same signal pins), is not a register, macro, tie, fill or diode, is not on
a clock net or fed by one and does not drive an SRAM input, takes the smallest drive that keeps 0.5 ns
of setup slack through its output and 0.75 ns of slew at its output and at each of its loads (a tenth
of the core period; Liberty's limit is 2.5 ns), largest slack first. Cells whose paths have no
functional setup check would be judged with ``scan_en`` at 1 under the core period; on this database
there were none. A cell on a pin over a Liberty slew or load limit gets its drive back. Hold is
repaired as in the closure rounds if the lighter loads brought it under 0.03 ns. The resized cells
stay where they are (a smaller drive is never wider), their nets are routed again from an incremental
global route, and the database is extracted in a session of its own (``eco/extract.tcl``), as in the
closure rounds. Nets over the antenna rule get a diode beside each gate input and, with any net that
the router left with a marker, are routed again, three rounds at most. If the extracted database
shows any setup, hold, slew, load, antenna or routing miss, the stage keeps the closure's database
unchanged (``FLW-0312``).

Trials on a scratch copy
------------------------

Both trials ran the stage on copies of the sixth build's ``9_4_eco.odb`` and closure extraction in a
scratch folder, beside two 12-thread builds.

First version (SRAM drivers resized too; one diode round, no marker round):

.. code-block:: text

   [INFO FLW-0303] 8905 data cells have a smaller drive
   [INFO FLW-0304] before: setup 0.108 ns, hold 0.032 ns, shift hold 0.032 ns, 0 slew or load misses, cells 1174755 um2
   [INFO FLW-0305] scan_en at 0: 4979 of 6503 cells with 0.5 ns of slack or more take a smaller drive
   [INFO FLW-0306] 54 resized cells take their drive back for a slew or load limit
   [INFO FLW-0307] 4925 cells resized, cells 1174755 -> 1126784 um2; placement estimate on the closure's wires: setup 0.100 ns, ...
   [INFO FLW-0309] 7884 nets routed again
   [INFO FLW-0310] round 1: 198 diodes beside the gate inputs of 95 nets over the antenna rule
   [INFO FLW-0311] extracted after the resizing: setup 0.073 ns, hold 0.030 ns, shift hold 0.030 ns, 8 slew or load misses, 0 nets over the antenna rule, 4 routing markers, cells 1127862 um2
   [WARNING FLW-0312] misses after the resizing, so the closure's database stands unchanged

The eight slew misses were all at SRAM inputs, whose Liberty limit is 0.6 ns, not the cells' 2.5 ns
(``u_expander3.u_table.u_macro/A_DIN[18]`` 0.81 ns, six more ``A_DIN`` pins of the expander tables and
of ``u_writer.u_buffer_low``, and ``u_writer.u_buffer_high.u_macro/B_ADDR[7]`` 0.62 ns). The four
routing markers, left by the diode round's reroute in the table row west of lane 1's table (x 1,121
to 1,184 um), were three Metal5 shorts between signal nets and one TopMetal1 spacing marker between
``u_expander1.table_read_data[28]`` and VDD. Fixes: a cell that drives an SRAM input keeps its size,
and the nets named in the router's marker report are routed again with the antenna nets.

Second version (the committed stage):

.. code-block:: text

   [INFO FLW-0303] 8549 data cells have a smaller drive
   [INFO FLW-0305] scan_en at 0: 4755 of 6170 cells with 0.5 ns of slack or more take a smaller drive
   [INFO FLW-0307] 4755 cells resized, cells 1174755 -> 1128076 um2; placement estimate on the closure's wires: setup 0.100 ns, hold 0.032 ns, shift hold 0.032 ns, 0 slew or load misses
   [INFO FLW-0309] 7680 nets routed again
   [INFO FLW-0314] round 1: 0 signal nets with a routing marker, 90 nets over the antenna rule
   [INFO FLW-0310] round 1: 186 diodes beside the gate inputs of 90 nets over the antenna rule; these nets and 0 with a marker routed again
   [INFO FLW-0314] round 2: 0 signal nets with a routing marker, 1 nets over the antenna rule
   [INFO FLW-0314] round 3: 0 signal nets with a routing marker, 0 nets over the antenna rule
   [INFO FLW-0311] extracted after the resizing: setup 0.081 ns, hold 0.030 ns, shift hold 0.030 ns, 0 slew or load misses, 0 nets over the antenna rule, 0 routing markers, cells 1129099 um2

Resized cells (``reports/recover_cells.txt``): 1,638 ``buf_4`` to ``buf_1``, 1,078 ``buf_8`` to
``buf_1``, 657 ``buf_2`` to ``buf_1``, 342 ``buf_4`` to ``buf_2``, 321 ``buf_8`` to ``buf_2``, 241
``buf_8`` to ``buf_4``, 210 ``buf_16`` to ``buf_1`` .. ``buf_8``, 137 ``a21oi_2`` and 131 other gates
and inverters to a smaller drive. Setup lost 0.027 ns on the flow's extraction: the input net of a
resized cell is routed again too, and some of those nets also feed a critical path.

The first version's run also shows the stage's fallback at work: with misses on the extracted
database it kept the closure's database (``FLW-0312``).

Seventh build
-------------

``make grade-layout NUM_THREADS=12`` at commit 66e3ed1 in the working build folder, whose databases up
to the closure were the sixth build's (content stamps unchanged), ran only the new stage, the finish
and the GDS (56 min, beside two 12-thread builds). ``9_5_recover.odb`` came out equal to the second
trial's byte for byte (md5 a67ab7c5...), with the same ``FLW-0311`` line as above.

``signoff run signoff/fce_133.toml --record --out build/signoff/fce_133 -j 12`` on the finished
database (``runs/signoff.csv``), 22 min beside two builds:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  electrical   19 of 19 items passed, 202 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  crossings    14 of 14 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  routing      6 of 6 items passed, 599 s
   PASS  ir           2 of 2 items passed, 976 s
   PASS  gatesim      24 of 24 items passed, 1041 s
   PASS  lvs          11 of 11 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1294 s
   SIGNOFF PASS fce_133: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - sixth build
     - seventh build
   * - setup slack, every mode and corner (ns)
     - +0.14256
     - +0.14238 (``u_bank2.u_sram.u_macro/B_DOUT[4]`` to ``u_bank2.read_register[4]``, slow)
   * - hold slack (ns)
     - +0.05877
     - +0.05947 (func, fast); shift +0.06441
   * - cell area (um2)
     - 1,174,760
     - 1,129,100
   * - power, workload at the typical corner (mW)
     - 65.684
     - 65.472
   * - IR drop (VDD)
     - 0.213%
     - 0.217%
   * - wire length (m)
     - 5.988
     - 5.974
   * - timed endpoints
     - 37,250
     - 37,252

The worst setup path is still the two-port read into its register; the resizing did not touch it.
The own checks (``make grade-checks``) on the final database:

.. code-block:: text

   SCAN_SHIFT PASS 8 of 8 chains shift their pattern after exactly their length (1582 cycles) (final.odb, lockup latches 10)
   XPROP PASS control outputs known after reset in 3 of 3 scenarios (1_synth.v)
   LANE_WINDOW PASS 8 of 8 lane corners meet the window (margin >= 0, insertion <= 0.8 ns, capture skew <= 0.15 ns; ...)
   CLOCK_REPORT PASS every tree within its insertion and skew limit at the slow corner (...)
   UTILIZATION PASS 59.6% of the core in cells and macros, band 50% to 60% (final.odb)
   ANTENNA PASS no net over the ratio
   OWN-CHECKS PASS

   kind        count       area_um2
   cells       64902        1129099
   macros         10        1105857
   core                     3747476
   used                       59.6%

The clock report gives ``core_clk`` 2.852 ns insertion and 0.564 ns skew over 7,709 registers and
macros (slow, extracted; sixth build 2.867 and 0.556 ns), the fail banks' read registers 0.174 to
0.181 ns after their macro and the record buffers' 0.285 to 0.289 ns, and the lanes 0.478 ns at most
with 0.010 ns of capture skew. ``make grade-views`` gave ``VIEWS PASS 14 views in build/fce133/views,
9 read-backs`` and ``make pointer-paths`` 0.650 ns against 3.5 ns.

Release databases
-----------------

The new stage runs only where ``AREA_RECOVERY`` is set (the grade's settings); the releases' finish
stage still starts from ``9_3_eco.odb``, and no script of the releases' stages changed, so their
content stamps, and with them release 1.1's and ECO 1's databases, stay as they were.

Clean checkout
--------------

A clean clone of commit 6c62734 with an empty build folder and an empty HOME built release 1.1 and
ECO 1 (``make layout eco-layout NUM_THREADS=12``, 212 min) and, beside it, the grade
(``make grade-layout NUM_THREADS=12``, 145 min; both beside the trials above, so the times are long).
The clone then moved to commit 66e3ed1, which adds only the area recovery stage and its make rules
(``flow/9_5_recover.tcl``, ``flow/backend.mk``, ``grade/grade.mk``), ran ``make grade-layout
NUM_THREADS=12`` again (the new stage and the finish, 53 min) and then ``make signoff NUM_THREADS=12``,
which found every layout stage up to date by its content stamps and ran the three sign-offs, the own
checks, the views and the pointer paths: exit 0 in 64 min 55 s.

.. code-block:: text

   SIGNOFF PASS fce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OWN-CHECKS PASS                      (utilization 59.7%)
   VIEWS PASS 14 views in build/flow/views, 9 read-backs
   SIGNOFF PASS fce_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   OWN-CHECKS PASS                      (utilization 59.8%)
   VIEWS PASS 14 views in build/eco1/flow/views, 9 read-backs
   SIGNOFF PASS fce_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   OWN-CHECKS PASS                      (utilization 59.6%)
   VIEWS PASS 14 views in build/fce133/views, 9 read-backs
   POINTER_PATHS longest pointer bit path 0.650 ns against a 3.50 ns bound

(``lock`` has nothing to compare in a clone.) The figures are those of the records to the last digit:
``fce`` setup +0.24762 ns and hold +0.060497 ns with ``record`` 22 of 22; ``fce_eco1`` +0.12498 and
+0.050987 ns; ``fce_133`` +0.14238 and +0.059465 ns, 65.472 mW. The clone's ``runs/signoff.csv``
after the two ``--record`` runs equals the one committed with the seventh build. The databases, by
md5 sum:

.. code-block:: text

   build/flow/8_cts.odb            3658a397...   release 1.1, as recorded
   build/flow/9_global_route.odb   4a75e2dc...
   build/flow/9_route.odb          ff849d16...
   build/flow/final.odb            1a346af9...
   build/eco1/flow/2_netlist.odb   91bab400...   ECO 1, as recorded
   build/eco1/flow/3_repair.odb    1c26e847...
   build/eco1/flow/4_route.odb     6b7ecf41...
   build/eco1/flow/final.odb       abb009e9...
   build/fce133/9_4_eco.odb        8bbc2e88...   the sixth build's closure database
   build/fce133/9_5_recover.odb    a67ab7c5...   the seventh build's (and final.odb)

So release 1.1, release 1.2 and the grade all rebuild byte for byte from committed files. The run
was not one uninterrupted ``make signoff`` from an empty folder: the layouts were built by the targets
named above, partly at the earlier commit, and ``make signoff`` found them up to date; a single run
would make the same databases, since the stage scripts of 6c62734 and 66e3ed1 are the same apart from
the new stage. All runs were at 12 threads.

``signoff run signoff/fce_133.toml --release --out build/signoff/fce_133_release -j 12`` on the
seventh build in the working checkout (nothing pending): ``SIGNOFF PASS fce_133: 31 passed; not
applicable: rebuilt, levels, faults``, with ``lock`` 2 of 2 and ``record`` 22 of 22, in about 17 min.
