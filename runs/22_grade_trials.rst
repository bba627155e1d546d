22_grade_trials
===============

The 133 MHz grade lays revision 02 out afresh with ``core_clk`` at 7.5 ns (``make grade-layout
NUM_THREADS=12`` into ``build/fce133``), with the release's floorplan, pins, grid and tree scripts and
the grade's settings: ``CORE_PERIOD=7.5``, ``SCAN_PORT_DELAY=3.0``, ``CROSSING_BOUND=7.0``,
``POINTER_BOUND=3.5`` and the read clock delays. Setup below is at the slow corner and hold at the fast
one.

Starting point
--------------

Release 1.2's final database, timed at 7.5 ns with the grade's constraints on its own extracted
parasitics (a throwaway probe, not in the project), gave -0.862 ns of setup and 423 failing endpoints
(TNS -204.66 ns), hold +0.021 ns. The worst classes were the AHB answer path from ``held_address``
under the new 7.0 ns fab-to-core bound (-0.86 ns), ``rec_ready`` into ``u_writer.stall_count``
(-0.74 ns), the window's update registers (-0.72 ns), the expanders' mode and progress registers
(-0.69 ns), the bridge's counters (-0.68 ns), lane 2's ``STATUS.lane_busy`` (-0.63 ns) and the
lane 0 table's inputs from the bridge (-0.66 ns). That database was placed for 8.333 ns, so it only
told which logic to watch.

Synthesis
---------

The grade's synthesis at 7.5 ns gave revision 02's netlist at 8.333 ns byte for byte (md5
``d1b1b8d7...`` for both ``1_synth.v``). Our ABC script maps for least delay (``map -B 0.9``,
sizing without a target) and reads no clock period, so the period changes nothing there.

Placement
---------

========================================= ============ ========== ======== ================
placement                                 WNS (ns)     TNS (ns)   failing  worst
========================================= ============ ========== ======== ================
read registers where placement put them   -0.44        -8.99      88       ``u_bank1.read_register``
read registers at their macro pins        -0.06        -0.27      9        ``u_expander3.progress``
========================================= ============ ========== ======== ================

Both place 54,453 cells (8,190 flops) at 54.8% utilization, with ideal clocks. On the first, every
failing endpoint was a two-port read register: global placement had spread lane 1's bank read
registers 197 to 897 um from their ``B_DOUT`` pins, ten of them behind a wire buffer of 0.29 ns,
and the record buffers' up to 286 um. The repair stage now sets each read register just outside the
macro's halo in front of its pin and removes the buffers between (``FLW-0270``: 160 registers, 2
buffers). The read paths then met at zero slack with ideal clocks, which leaves the schedule below
as their margin.

Clock schedule
--------------

The first schedule compared the read registers' early (derated) arrival with the macro's late one,
so it kept adding buffers: 140 of them, five in series on every group, and registers up to 0.70 ns
after their macro. Comparing late arrivals, 62 buffers gave offsets of 0.26 to 0.30 ns at the slow
corner (estimated parasitics, ``cts_read_clocks.txt``).

First build
-----------

After the tree and its repair the estimate read -0.38 ns at 14 endpoints, about what release 1.1
read at that stage (-0.36 ns at 13). Global routing had no overflow, but setup read -3.79 ns before
repair and -1.18 ns at 63 endpoints after it, against the release's -0.234 ns at 14. The run was
stopped before detailed routing. A fresh global route of that database showed the classes:

=============================================== ========= ==================================================
endpoint                                        slack     cause
=============================================== ========= ==================================================
``u_bridge.status_held`` (``lane_busy``)         -1.74     key compare and 1.2 ns of wire across the strip
``u_window.update_any``, ``update_match``       -0.87     fanout trees of ``u_merge.out_read``, 3.1 ns of
                                                          buffers, capture clock 0.3 ns early
``u_merge.g_out.entry_group``, ``ahead``        -0.70     head select from the lanes' head buffers
``u_expander3.progress``                        -0.62     bank word to the progress key
``u_receiver2.u_fifo.storage`` (scan input)     -0.31     chain 4 began in lane 2's piece, so its
                                                          ``scan_in`` path fell under the 7.0 ns bound
=============================================== ========= ==================================================

The changes for the second build: ``STATUS.lane_busy`` registered beside each lane (the grade's timing
patch ``grade/timing/lane_busy.patch``, on a status path, which no latency counts), chains that begin
and end on core flops under a crossing bound below 8.0 ns, and a 0.3 ns setup margin in the repair at
placement and after the tree, since setup read up to 0.6 ns worse at global route.

Second build
------------

The chains now begin and end on core flops (1,023 to 1,026 flops each). Timing was worse at every
stage:

================================= ================= ================= ==========================
stage                             first build       second build      worst on the second build
================================= ================= ================= ==========================
tree, after repair (estimated)    -0.38 ns, 14      -1.08 ns, 144     ``u_expander3.mode``
global route, after repair        -1.18 ns, 63      -1.50 ns, 91      ``lane_busy[0]``
routed, extracted                 not run           -1.30 ns, 153     ``lane_busy[0]``
================================= ================= ================= ==========================

The route stage runs global and detailed routing in one session, so this build went on to detailed
routing (31 DRC markers, 2 antenna nets) although global routing read -1.50 ns. The repair after
routing then stopped with DRT-0352 (congested guides). Two causes stood out in the extracted paths:

.. code-block:: text

     2    0.01    0.12    0.13    6.56 ^ _51451_/Y (sg13g2_nor2_2)      14th stage of the cycle increment
     1    0.13    2.38    1.97   10.11 v _64022_/Y (sg13g2_nand4_1)     0.13 pF of wire to lane_busy[0]
                                 -1.30   slack (VIOLATED)

The new ``lane_busy`` register was placed far from its lane, where a one-drive gate ran a long wire, and
the cycle count's increment is mapped as a ripple of 14 stages. The expanders' mode and progress paths,
which start at the bank's read registers, lost the bank's 0.3 ns of read clock delay; unlike the record
buffers' registers, a bank's read register feeds a long stage (the range compare and the progress key).
The setup margin added repair buffers everywhere without helping these paths.

Third build
-----------

The changes: no setup margin, and read clock delays of 0.15 ns for the fail banks (their read needs about
0.1 ns) and 0.3 ns for the record buffers.

================================= ================= ================= ================= =======================
stage                             first build       second build      third build       worst on the third
================================= ================= ================= ================= =======================
placement, ideal clocks            -0.06 ns, 9       -1.21 ns, 48      -0.99 ns, 44      ``u_expander2.progress``
tree, after repair (estimated)    -0.38 ns, 14      -1.08 ns, 144     -1.39 ns, 103     ``u_expander2.progress``
global route, before repair       -3.79 ns, 584     -8.15 ns, 424     -4.37 ns, 418
global route, after repair        -1.18 ns, 63      -1.50 ns, 91      -1.41 ns, 62      ``lane_busy[0]``
================================= ================= ================= ================= =======================

The third build places 54,899 cells (8,194 flops) at 55.0%, and the banks' read registers arrive 0.18 ns
after their macros and the record buffers' 0.27 to 0.30 ns (estimated). Its placement already failed
by 0.99 ns from ``u_bank2.read_register[12]`` to ``u_expander2.progress``, through a chain of 35
rebuffer cells that the tree stage then removed (383 such cells in all), and the path still read
-1.39 ns after the tree. The second and third builds share their netlist (with the ``lane_busy``
patch), and in both the placement left lane 2's expander logic away from the bank's read registers,
which the repair stage moves to the pins only after global placement. The first build's
netlist, without the patch, placed that logic next to the registers. The run was stopped after global
routing, which ended with no overflow and -1.41 ns at 62 endpoints, ``lane_busy[0]`` the worst.

Fourth build
------------

The fourth build changes only the timing patch, as the second build's paths pointed: the lane terms of
``lane_busy`` (extractor, bank and expander flags and the key compare) are registered beside the lane,
and the merge input's flag, which is already a register at the merge, is added at the bridge. The
grade's copy passes ``design``, ``bench``, ``coverage`` and ``mutants`` with it. The build places
54,386 cells (8,194 flops) at 54.8%, and the banks' read registers arrive 0.18 ns after their macros
and the record buffers' 0.28 ns (estimated).

================================= ======================= ===================================
stage                             fourth build            worst
================================= ======================= ===================================
placement, ideal clocks            -0.50 ns, 7            ``u_bank2.stored_count``
tree, after repair (estimated)    -0.62 ns, 20            ``u_bank2.stored_count``
global route, before repair       -8.74 ns, 421
global route, after repair        -1.00 ns, 35            ``u_merge.behind[2]``, then
                                  (TNS -4.19 ns)          ``u_merge.covered`` (-0.50 ns)
routed, extracted                 -3.13 ns, 195           ``u_merge.behind[2]``
================================= ======================= ===================================

No ``lane_busy`` path is left among the failing endpoints, and global routing's misses after repair
are now the merge's head select and the expanders' progress keys, with a third of the first build's
total negative slack. Detailed routing left 39 DRC markers. On the extracted wires one gate carried
the worst path:

.. code-block:: text

     1    0.44    5.86    4.41   10.40 v _45027_/Y (sg13g2_nand3_1)
     1    0.04    0.25    1.27   11.67 v wire31236/X (sg13g2_buf_4)
                                 -3.13   slack (VIOLATED)

A one-drive gate on 0.44 pF is a slew and load miss that the repair after routing mends, but that
stage stopped again with DRT-0352 (congested guides) after its buffers, as on the second build. The
release's own repair after routing had room for its buffers at 8.333 ns. The run ended there.

Where this leaves the grade
---------------------------

No build reached a routed database that closes, so the grade is not signed off. The best figure is
the fourth build's -1.00 ns at 35 endpoints (TNS -4.19 ns) after repair at global route, against the
release's -0.234 ns at the same stage, which extraction took to +0.248 ns. The causes found so far,
each with the change it points to:

- Read registers moved to their pins after global placement leave the logic they feed where
  placement put it. Placing them at their pins as fixed cells before global placement would let the
  placer build the expanders and the record queue around them.
- The repair after routing stops with DRT-0352 once it has buffered the grade's misses, so it needs the
  ECO closure stage's treatment (one buffer beside each driver with a load miss, and more rounds for the
  incremental route).
- The merge's head select (``behind``, ``covered``, ``entry_group``), the requirements' known one-cycle
  loop, misses by 0.5 to 1.0 ns at global route, and no change so far has touched it.
- The cycle count's increment is mapped as a ripple of 14 stages (about 1.8 ns), in the extractor's
  key and again in every compare against it.
- The window's update registers wait for fanout trees of ``u_merge.out_read`` (about 3 ns of
  buffers) and sit on leaves 0.3 ns earlier than the merge.

Each build took about 25 minutes to global routing at 12 threads on a machine shared with a second
flow run, and about 55 minutes to the end of its route stage.

Release rebuild
---------------

The grade changed shared scripts and constraints (``constraints/func.sdc``, ``flow/settings.tcl``,
``flow/5_2_stitch.tcl``, ``flow/6_repair.tcl``, ``flow/8_cts.tcl``, ``flow/report_clocks.tcl``), each
behind a variable whose default is the release's figure. ``make layout eco-layout NUM_THREADS=12`` in the
working build folders, with the stage scripts of commit 733923c, ran every stage of release 1.1 and of
ECO 1 again (140 min, beside the grade's third and fourth builds), and every database came out byte for
byte as before:

===================================== ================================ ================================
database                              md5 before (``21_release12``)    md5 after
===================================== ================================ ================================
``build/flow/8_cts.odb``              ``3658a397...``                  ``3658a397...``
``build/flow/9_global_route.odb``     ``4a75e2dc...``                  ``4a75e2dc...``
``build/flow/9_route.odb``            ``ff849d16...``                  ``ff849d16...``
``build/flow/final.odb``              ``1a346af9...``                  ``1a346af9...``
``build/eco1/flow/2_netlist.odb``     ``91bab400...``                  ``91bab400...``
``build/eco1/flow/3_repair.odb``      ``1c26e847...``                  ``1c26e847...``
``build/eco1/flow/4_route.odb``       ``6b7ecf41...``                  ``6b7ecf41...``
``build/eco1/flow/final.odb``         ``abb009e9...``                  ``abb009e9...``
===================================== ================================ ================================

So release 1.1's and release 1.2's sign-off figures stand for the scripts as they are now. The layout
picture was drawn again with the same pixels (ImageMagick ``compare``: 0 pixels differ) and different
bytes, so the committed ``routed.png`` was kept. Sign-off itself was not run again on these databases.
