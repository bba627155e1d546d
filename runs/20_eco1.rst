20_eco1
=======

ECO 1 makes revision 02 (the ``STALLS`` register at 0x038 and ``ID`` 32'h4643_4502) on release 1.1's
final database, rebuilt in ``19_release_rebuild``. ``make eco-layout NUM_THREADS=12`` runs one script a
stage in ``build/eco1/flow``:

======================  =========================================================================
stage                   what it does
======================  =========================================================================
``eco/1_cones.tcl``     fan-in cones of the changed registers from synthesis of the patched RTL
``eco/2_netlist.tcl``   cones in, old cones swept, places, clocks, scan chain, legal placement
``eco/3_repair.tcl``    slew, load, setup and hold repair on placement estimates
``eco/4_route.tcl``     global route of the changed nets, detailed routing from guides, antenna rounds
``eco/5_closure.tcl``   repair rounds on the extracted wires, routing of what each changed
``flow/10_finish.tcl``  the release's finishing script: fill, views, extraction, picture
``eco/6_report.tcl``    clock arrival at the new registers
======================  =========================================================================

The change
----------

Synthesis of the patched RTL gives 50,875 cells against the release's 50,187. The changed registers are
the 32 stall count bits, the 32 bits of its answer register, the 32 answer registers of the bridge
(``bridge_read_data``) and the read error, 97 in all, whose cones hold 1,070 gates and reach 722 nets of
the release (register outputs, SRAM outputs and ports). The bridge's clear flop is the one register
that synthesis names differently (``counter_clear$_DFF_PN0_`` for ``u_bridge.clear$_DFF_PN0_``), since
it now drives a top-level net; the netlist stage maps that name. Of the cones, 1,037 gates are used
(the reset cones of the bridge's registers stay as the release has them), and 64 new scan flops are
made. Rewiring the 33 answer and error registers left 1,265 release cells dead (691 gates and 574
repair and wire buffers), which the sweep removed.

Trials
------

Each trial was judged on the repair stage's placement estimate before routing.

- Cone cells at the mean place of their neighbours, every net pulling: the bridge's clear flop, 1 mm
  west of the record port, strung the stall count's gates along the strip, and repair found nets of
  0.2 pF inside the counter (-11.0 ns).
- Nets of more than eight pins left out of the pull: the answer multiplexer strung out towards the lanes'
  table words at up to x = 2,940 um, with the select nets fanned out to it (-2.17 ns after repair, 73
  endpoints).
- ``set_dont_touch`` on the release's cells stopped ``repair_design`` at the first net that has a
  release load (RSZ-3006), so repair now may size a release cell, which keeps its new master only where it
  fits in place (35 did on the first complete database, 18 went back).
- Cone cells at the mean place of the registers they feed (the netlist stage as committed): -1.45 ns
  before repair and -0.43 ns at 8 endpoints after it, every one of them on a release path
  (``u_bank3.spare_valid`` to ``u_expander3.mode``) that the release's own extracted timing passes. 30 new
  rebuffer cells in chains were removed and setup repaired again without buffering.
- After routing, ``repair_design`` and ``repair_timing`` buffered 65 nets and the incremental route
  ended congested (GRT-0115), which the detailed router refuses (DRT-0352). The closure stage now puts
  one buffer beside the driver of each net with a load miss (7 table-word outputs at 0.32 to 0.37 pF
  against 0.30 pF) and lets the incremental route take 30 rounds; it then routed clean.

First complete database
-----------------------

The first run through every stage (commit ee9e361 with the closure stage above) reached
``final.odb`` and the GDS. Its figures:

========================================  ===============================================
figure                                    first complete database
========================================  ===============================================
cells added, removed, resized, moved      1,430, 1,265, 35, 0 (sign-off ``frozen``)
nets routed again                         2,838 (sign-off ``frozen``), 2,467 in the route stage
routing                                   0 markers, 0 antenna nets after one round (26 diodes)
flow's extraction, core_clk               setup -0.040 ns (slow), hold +0.010 ns (fast)
new registers' clock arrival (slow)       2.178 to 2.592 ns, on 25 leaves
core tree, own clock report (slow)        insertion 2.700 ns, skew 0.381 ns (release 2.699, 0.360)
lane window                               8 of 8 lane corners met
chains                                    chain 3 at 1,080 flops, the others 1,015 to 1,016
own checks                                6 of 6 pass (scan shift 1,592 cycles)
========================================  ===============================================

Its sign-off run failed ``parasitics`` at once::

    fail slow_1p08V_125C: 1430 of 61126 loaded nets have no or partial parasitics (unrouted or open?)

and it was stopped there. 1,430 nets of that database have no wires. The incremental global route takes
only the nets that change while it is open, and the new nets were made in the netlist and repair stages,
before it opened, with no wire to destroy. The detailed router then had no guides for them and reported
no marker. So every timing figure above leaves those nets out and stands for nothing, and the own
checks passed on a database that is open. The closure stage now stops on any net without wires,
and the route stage was changed as below.

Rerun of the route stage
------------------------

A probe on the repair stage's database showed that taking a pin off a net and putting it back while
the incremental route is open does not mark the net: the four nets tried got no guides. Remaking the
net inside the route, with the same pins and name, did: they got 5 to 12 guides each. The route stage
does that now (commit a57f465). Run again on 12 threads with the 1,430 nets in it, its first
detailed-routing pass ran far slower than on the first database: 44 min in, it stood at 90% with 38,857
markers, against 18 min and 33,388 markers for the whole first pass before. It was stopped when the
session ended.

Second series of trials: where the new gates stand
--------------------------------------------------

Each trial below ran the netlist and repair stages (12 threads unless said) and was judged by the
repair stage's placement estimate, by global routing, and by the first pass of detailed routing. Bins
are 40 um squares, utilization by cell centre over row area. For comparison, a full global route of
the release (route stage of the rebuild) ended with no overflow and 6.96 m of wire, and the release's
final database routed again in detail from its own guides (a probe, 6 threads, fill in or out gave the
same) stood at 5,030 markers at 30% of the first pass after 1.8 min.

- At the registers they feed (commit a57f465, as on the first database): bins round the bridge's answer
  registers at the west end went from 40-60% to about 100%.
- The same, spread under 70% of each 20 um bin (commit c7fc545): bins over 80% after repair 36, as in
  the release; but a full global route overflowed 71 edges (7.91 m of wire), since the answer bits from
  north of the table row crossed it west of lane 0's table. The route stage on 12 threads took 51 min
  for its first detailed pass (48,806 markers) and was stopped.
- At the centre of each register's old cone (commit 4a16357, which also routes every signal net again
  in detail from its guides): full global route with no overflow, 7.52 m, and the incremental route of
  the changed nets with none either; but the first detailed pass stood at 20,508 markers at 30% after
  8 min and ended at 102,120 (stopped).
- Matched to the old gate whose inputs came from nearest the same places (3 threads): 7.37 m, no
  overflow, 10,005 markers at 30% after 2.5 min; but gates matched to old wire buffers were left
  halfway along the long wires they drive (setup -0.97 ns after repair).
- The same with the old buffers left out of the match (commit c64f746): setup after repair -0.06 ns on
  the new paths and -0.41 ns on the release paths (placement estimate); 9,587 markers at 30% after
  2.6 min.

The matching works from the netlist alone: for every gate of the old cones (read before the sweep)
and of the new ones, the mean place and the count of the registers, SRAM outputs, ports and other
cells that its fan-in reads; each new gate that feeds a release register takes the place of the old
gate of the same registers' cones that minimises the distance between those mean places plus 200 um
times the logarithm of the ratio of the counts. So the new multiplexer merges each lane's answers
where the release's timing-driven placement merged them. The stall counter and its answer register,
which have no old cone, stand beside ``rec_valid``'s register. Every new cell then takes the nearest
20 um bin on its aim's side of the table row whose cells stay under 70% of its row area.

The route stage now keeps every signal net's global guides (new ones for the changed nets) and routes
every signal net again in detail from them, since the detailed router working on the release's wires
was many times slower than a route from guides. That changes the wires of nets that the ECO did not
touch, which the ``[frozen]`` table allows (it keeps ports, pins, pin order, outline and placement,
not the wires); the clock nets keep the release's guides, the TopMetal1 spines of
``flow/clock_guides.tcl`` included.

Second complete database
------------------------

``make eco-layout NUM_THREADS=12`` with the scripts of commit 118d0ab (the netlist stage of c64f746, the
route stage of 4a16357, the closure stage with its antenna round and setup repair), on the rebuilt
release database of ``19_release_rebuild``. Stage times: netlist and repair about 1 min each, route
47 min (detailed routing from guides ended its first run at 0 markers after 14 iterations, first pass
42,704 markers; one antenna round of ``repair_antennas`` took 53 nets to 4), closure 12 min, finishing
and GDS 4 min. The closure stage ran twice on the same routed database: the first time without setup
repair (-0.470 ns at 26 endpoints after its electrical buffers, flow's extraction), the second as
committed.

``signoff run signoff/fce_eco1.toml --out build/signoff/fce_eco1 -j 9 --record`` on it took 16 min and
ended **SIGNOFF FAIL**: 26 checks passed, failed ``antenna``, ``slack``, ``electrical``, and
``parasitics`` only because its pending row for the first database's open nets no longer had anything
under it (the row is gone). ``frozen``, ``goals``, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``,
``ir``, ``gatesim``, ``clocks``, ``crossings`` and ``mutants`` passed. Its figures are in
``runs/signoff.csv`` under ``fce_eco1``.

==========================================  ==================  ==================
figure (sign-off unless said)               release (rebuild)   ECO 1
==========================================  ==================  ==================
cells added, removed, resized, moved        (start)             1,452, 1,265, 15, 0
nets routed again (``frozen``)              (start)             29,009
placed cells                                62,492              62,808
setup, func, slow / typ / fast (ns)         +0.248 / +0.678 /   **-0.040** / +0.677 /
                                            +0.698              +0.697
hold, func, slow / typ / fast (ns)          +0.120 / +0.085 /   +0.167 / +0.111 /
                                            +0.060              +0.068
hold, shift, fast (ns)                      +0.061              +0.068
clock-pin slew (typical)                    65 ps               63 ps
power, IR drop                              58.08 mW, 0.149%    58.55 mW, 0.149%
wire length                                 5.59 m              5.81 m
utilization                                 59.7%               59.8%
==========================================  ==================  ==================

Misses, each in ``signoff/pending`` until the fifth run passed:

- ``slack``: one endpoint, ``u_bridge.table_word[56]`` to ``bridge_read_data[24]``, -0.040 ns. The
  closure stage's setup repair had reached +0.062 ns on its estimate before rerouting 233 nets.
- ``electrical``: two pins over the slew limit on one new net (``eco1__57310_/Y`` 3.02 ns against
  2.507 ns), which the closure stage's reroute lengthened after its electrical round; and the ports
  ``core_rst_n`` and ``rec_ready`` drive new gates directly, because the netlist stage moves new loads
  onto buffered copies of register and gate outputs but not onto an input port's buffer.
- ``antenna``: ``u_bridge.table_word[67]``, ratio 249.87 against 200 on Metal3, also a net that the
  closure stage rerouted after its antenna round. The route stage's own second diode round found none
  of its four leftover nets, because it looks a reported name up without the escaping of brackets
  that the database uses; the closure stage reads the names as printed and mended those four.

The project's own checks on the ECO database (``make own-checks BUILD=build/eco1/flow
CHECKS=build/checks_eco1 CHECK_NETLIST=build/eco1/flow/1_synth.v``): 5 of 6 pass, ``antenna`` fails
on the same net. Scan shift passes on 8 chains in 1,592 cycles; chain 3 now holds 1,080 flops with the
64 new ones (after ``u_writer.queue_record[2][19]``), the others 1,015 to 1,016. Clock report (slow,
extracted): core_clk insertion 2.690 ns and skew 0.362 ns over 7,705 sinks (release 2.699 and 0.360);
the new registers arrive at 2.173 to 2.593 ns (slow) and 0.952 to 1.141 ns (fast), on 28 core_clk
leaves (``eco/6_report.tcl``). Lane window, 8 of 8 lane corners met:

====  ======  ==============  ==============  ==========  ==========
lane  corner  insertion (ns)  capture skew    setup (ns)  hold (ns)
====  ======  ==============  ==============  ==========  ==========
0     slow    0.465           0.002           0.646       0.811
1     slow    0.473           0.010           0.648       0.802
2     slow    0.464           0.002           0.643       0.813
3     slow    0.468           0.007           0.648       0.808
0     fast    0.203           0.004           0.691       0.884
1     fast    0.209           0.004           0.691       0.883
2     fast    0.204           0.002           0.691       0.885
3     fast    0.204           0.003           0.693       0.881
====  ======  ==============  ==============  ==========  ==========

``make views BUILD=build/eco1/flow``: 14 views, 9 read-backs, VIEWS PASS (1 min). The picture
``eco1_routed.png`` is this database's.

The misses of this database are taken up in the next section.

Closure in rounds
-----------------

Three changes went in with commit a019f9e:

- the netlist stage moves a new load on an input port's own net onto a buffered copy as well (179
  loads moved, against 175);
- the route stage's diode round finds reported nets by the name as printed (on the next run it found
  its 5 nets);
- the closure stage repeats its round (electrical buffers, a diode beside each gate input of a net
  over the antenna rule, setup and hold repair, routing of what changed, extraction) until the flow's
  extraction shows no miss, at most four times.

The rounds were first tried on the second database's routed database (``4_route.odb`` of 118d0ab),
12 threads. The second round's extraction read -1.379 ns and 73 slew misses after only 15 nets had
been routed again. A probe loaded the trial's final database and extracted it twice in one session:
-0.027 ns and no slew miss the first time, -0.954 ns the second. The extractor keeps the scale factor
last given to ``adjust_rc`` for the next extraction; with the factors set back to one after each
extraction the probe read -0.027 ns both times. The closure stage now does that (the release's
stages extract once a session and are not affected). The trial then ran again (3 threads):

=====  ==============  ===========  ============  =======================================
round  setup (ns)      slew misses  antenna nets  what the round changed
=====  ==============  ===========  ============  =======================================
0      -1.297          31           4             (routed change, as the route stage left it)
1      -0.042          0            1             22 buffers, 9 diodes, 266 nets routed
2      -0.005          0            3             6 diodes, 9 nets routed
3      -0.004          3            0             9 diodes, 10 nets routed
4      -0.003          0            0             1 buffer, 9 nets routed
=====  ==============  ===========  ============  =======================================

Setup here is the flow's extraction at the slow corner, which reads the release's worst path at about
+0.05 ns where sign-off reads +0.248 ns. The -0.003 ns of round 4 is a release path
(``u_bank2.spare_valid`` to ``u_expander2.mode[0]``) whose gates the repair wanted larger; a release
cell that cannot grow in place gets its own size back, so those rounds changed nothing on it. Each
round's routing also moved neighbouring wires, and nets that no round had changed came out over the
antenna rule (``net29460``, a release net, after round 2), which the next round mended.

Third run (scripts of a019f9e, ``make eco-layout NUM_THREADS=12``, with the 3-thread trial
beside it for an hour): netlist and repair 2 min, route stage 80 min (48 antenna nets after the first
pass, 5 after ``repair_antennas``, 1 after two diode rounds). The closure rounds read:

=====  ==============  ===========  ============
round  setup (ns)      slew misses  antenna nets
=====  ==============  ===========  ============
0      -1.231          29           1
1      -0.184          2            7
2      -0.183          2            1
3      -0.182          0            0
=====  ==============  ===========  ============

The fourth round's setup repair stopped with RSZ-0074 (no tree from the global routes of a release
net), and the stage with it, so this run has no final database. The 0.18 ns: on its routed database
the worst path through ``rec_ready`` runs from the port (input delay 3.70 ns) through the release's
input buffer ``input25819`` (``sg13g2_buf_1``), which now also drove the new gate (3 loads, 0.29 ns of
slew), to ``u_writer.queue_record[2][11]``, a release path, at -0.46 ns. Each round's repair sized that
buffer up and had to set it back. Commit 4c0ad25 therefore gives the new loads of an input port a new
buffer on the port where the nearest copy is the port's own input buffer (``rec_ready`` only; the new
load of ``core_rst_n`` takes a buffer of the reset tree near it), and lets the round go on past a
failed setup repair.

Fourth run (scripts of 4c0ad25, ``make eco-layout NUM_THREADS=12``, 82 min): netlist
1 min (one new port buffer, ``eco1_port_buffer_0`` on ``rec_ready``), repair 1 min, route stage 50 min
(first pass 42,168 markers, 0 after its iterations; 36 antenna nets after the first pass, 1 after
``repair_antennas``, 0 after one diode round), closure 27 min, finishing and GDS 3 min. The closure
rounds read:

=====  ==============  ===========  ============  =======================================
round  setup (ns)      slew misses  antenna nets  what the round changed
=====  ==============  ===========  ============  =======================================
0      -0.964          35           0             (routed change, as the route stage left it)
1      -0.156          4            8             22 buffers, 239 nets routed
2      -0.070          0            0             2 buffers, 23 diodes, 18 nets routed
3      +0.114          0            0             7 nets routed
=====  ==============  ===========  ============  =======================================

``signoff run signoff/fce_eco1.toml --out build/signoff/fce_eco1 -j 9 --record`` (17 min) ended
**SIGNOFF FAIL**, 25 passed. Timing, electrical and antenna now passed: setup +0.125 ns (slow, from
``rec_ready`` to ``u_writer.stall_count[26]``), +0.677 ns (typ), +0.697 ns (fast); hold +0.133 /
+0.090 / +0.051 ns; 58.57 mW; ``frozen`` 1,454 cells added, 1,265 removed, 19 resized, 0 moved,
50,407 nets with new wires; ``goals``, ``equiv``, ``rtl``, ``lvs``, ``ir``, ``gatesim`` and
``mutants`` passed. ``slack``, ``electrical`` and ``antenna`` failed only because their pending rows
had nothing left under them. ``routing`` failed on 8,124 minimum-area markers on Metal2, 1,321 on
Metal3, 468 on Metal4 and 7 spacing markers on one net, and ``drc`` on 3 Metal2 spacing or notch
errors (M2.b), one of them at that net. Sign-off's note names the cause: no wire had a patch, and
extract_parasitics drops them. The closure stage ran it in its own session after each round's
routing and wrote the database after it; the route stage and the finishing script write theirs before
they extract. The project's own checks passed 6 of 6 on this database.

Commit 1a65261 has each round's database written and extracted in a session of its own
(``eco/extract.tcl``), so the closure stage's own session never runs extract_parasitics.

Fifth run (scripts of 1a65261): ``make eco-layout NUM_THREADS=12`` on the fourth run's folder ran the
closure stage again from the same routed database, then finishing, GDS and the clock record (33 min).
The closure rounds read exactly as in the fourth run (-0.964, -0.156, -0.070, +0.114 ns; 35, 4, 0, 0
slew misses; 0, 8, 0, 0 antenna nets), so the extraction in its own session gives the same figures
as before, and the database now keeps its patches.

``signoff run signoff/fce_eco1.toml --out build/signoff/fce_eco1 -j 9 --record`` on it (15 min) passed
27 checks, ``routing`` (0 markers) and ``drc`` among them. ``slack``, ``electrical`` and ``antenna``
failed only on their pending rows, which had nothing left under them and were removed while that run
went on (it had read them at its start); ``signoff run ... --only antenna,electrical,slack`` (own
``--out``) then passed all three. The whole run was repeated with ``-j 12 --record``:
it took 13 min and ended **SIGNOFF PASS** (30 checks passed; ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable), its figures written to ``runs/signoff.csv`` under ``fce_eco1``.

==========================================  ==================  ==================
figure (sign-off unless said)               release (rebuild)   ECO 1, fifth run
==========================================  ==================  ==================
cells added, removed, resized, moved        (start)             1,454, 1,265, 19, 0
nets with new wires (``frozen``)            (start)             29,638
setup, func, slow / typ / fast (ns)         +0.248 / +0.678 /   +0.125 / +0.677 /
                                            +0.698              +0.697
hold, func, slow / typ / fast (ns)          +0.120 / +0.085 /   +0.133 / +0.090 /
                                            +0.060              +0.051
hold, shift, fast (ns)                      +0.061              +0.051
power                                       58.08 mW            58.57 mW
wire length                                 5.59 m              5.81 m
utilization (own check)                     59.7%               59.8%
==========================================  ==================  ==================

The worst setup path is now the stall count's (``rec_ready``, with its 3.70 ns input budget, through
``eco1_port_buffer_0`` to ``u_writer.stall_count[26]``). The flow's own extraction read +0.114 ns at the
end of the closure stage (``eco_closure_slack.txt``); its hold at the fast corner, +0.021 ns, is below
sign-off's +0.051 ns.

The project's own checks (``make own-checks BUILD=build/eco1/flow CHECKS=build/checks_eco1
CHECK_NETLIST=build/eco1/flow/1_synth.v``): 6 of 6 pass. Clock report (slow, extracted): core_clk
insertion 2.697 ns and skew 0.373 ns over 7,705 sinks (release 2.699 and 0.360); the 64 new registers
arrive at 2.184 to 2.573 ns (slow) and 0.952 to 1.123 ns (fast), on 28 core_clk leaves
(``eco/6_report.tcl``). Scan shift: 8 chains in 1,592 cycles, chain 3 at 1,080 flops with the 64 new
ones (after ``u_writer.queue_record[2][19]``), the others 1,015 to 1,016. Utilization 59.8%, no net
over the antenna ratio. Lane window, 8 of 8 lane corners met:

====  ======  ==============  ==============  ==========  ==========
lane  corner  insertion (ns)  capture skew    setup (ns)  hold (ns)
====  ======  ==============  ==============  ==========  ==========
0     slow    0.463           0.005           0.646       0.811
1     slow    0.473           0.009           0.645       0.803
2     slow    0.463           0.005           0.644       0.809
3     slow    0.468           0.004           0.648       0.806
0     fast    0.203           0.005           0.690       0.884
1     fast    0.209           0.004           0.690       0.883
2     fast    0.204           0.004           0.691       0.883
3     fast    0.204           0.004           0.693       0.881
====  ======  ==============  ==============  ==========  ==========

``make views BUILD=build/eco1/flow``: 14 views, 9 read-backs, VIEWS PASS. The picture
``eco1_routed.png`` is this database's.

``make signoff`` from a clean checkout, with the byte-for-byte comparison of its release route
databases with a build of 175662b, and ``signoff run --release`` on revision 02 are recorded in
``21_release12``. That run made the ECO whole a second time with the scripts of the fourth and fifth
runs, and its final database equals the fifth run's byte for byte.
