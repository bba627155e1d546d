20_eco1
=======

ECO 1 makes revision 02 (the ``STALLS`` register at 0x038 and ``ID`` 32'h4643_4502) on release 1.1's
final database, rebuilt in ``19_release_rebuild``. ``make eco-layout NUM_THREADS=12`` runs one script a
stage in ``build/eco1/flow``:

=====================  =========================================================================
stage                  what it does
=====================  =========================================================================
``eco/1_cones.tcl``    fan-in cones of the changed registers from synthesis of the patched RTL
``eco/2_netlist.tcl``  cones in, old cones swept, places, clocks, scan chain, legal placement
``eco/3_repair.tcl``   slew, load, setup and hold repair on placement estimates
``eco/4_route.tcl``    incremental global and detailed routing of the changed nets, antenna round
``eco/5_closure.tcl``  repair on the extracted wires, routing of what it changed
``flow/10_finish.tcl`` the release's finishing script: fill, views, extraction, picture
``eco/6_report.tcl``   clock arrival at the new registers
=====================  =========================================================================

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
checks passed on a database that is open. The route stage now takes one pin of each changed net off and
puts it back while the route is open, and the closure stage stops on any net without wires.

Rerun
-----

A probe on the repair stage's database showed that taking a pin off a net and putting it back while
the incremental route is open does not mark the net: the four nets tried got no guides. Remaking the
net inside the route, with the same pins and name, did: they got 5 to 12 guides each. The route stage
does that now (commit a57f465) and was started again on 12 threads. With the 1,430 nets in it, its
first detailed-routing iteration ran far slower than on the first database: 44 min in, it stood at 90%
with 38,857 markers, against 18 min and 33,388 markers for the whole first iteration before. Most of
the new nets lie round the bridge at the west end, where the answer cones were placed, so that region
now carries the release's wires and the ECO's together. The run was still in that iteration when this
record was written, so ECO 1 has no valid database and no sign-off yet. Before routing again, the
next step is to read the congestion of that region and, if it is the cause, spread the answer cones
over the free sites of the bridge's half of the strip rather than gathering each cone at its register.
