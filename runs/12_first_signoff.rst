First routed build and whole sign-off run
=========================================

This is the first build of the frozen RTL (commit 20c572e) that reached a routed
database, a GDS and a whole ``signoff run`` in both modes. It was made in three
steps, because the route stage changed while the placement ran:

- synthesis to the clock tree with ``make BUILD=build/alt NUM_THREADS=6 layout``
  on the files of commit 4e28c55 (lane 0's table centred, designed core tree);
- ``flow/9_route.tcl`` of commit 9d8bc79 on that tree database, 6 threads;
- ``flow/10_finish.tcl`` of commit e3c2f8d and ``flow/stream_gds.py``, then
  ``signoff run signoff/fce.toml -D build=FOLDER --record -j 13`` and the own checks.

The ECO stage was not applied to this build (its database is the routed one). A
trial of it on the flow's own extraction found hold at -0.16 ns and started to
repair, but sign-off's timing, read from its own extraction, showed no hold miss
in the functional mode and a setup miss that the flow's timing does not see, so
the trial was stopped. The ECO stage has to read sign-off's parasitics first.

Placement and the trees
-----------------------

::

    cells 52431  flops 7966  latches 10  clock gates 69 (and 28 copies)  utilization 53.6% placed
    cells and macros 58.4% of the core after finishing (61,386 cells, 1,081,870 um2)

The designed core tree passes insertion and misses skew on the routed database
(``make clock-report``, extracted parasitics, slow corner)::

    clock     sinks   corner  count  early_ns  late_min  late_max  skew_ns   slew_ns
    core_clk  all     slow     7484     1.869     2.105     2.864    0.759     0.129
    core_clk  all     fast     7484     0.929     1.055     1.508    0.453     0.077

Every lane meets its window and strobe budgets at both corners
(``12_lane_window.csv``): insertion 0.470 ns or less to every lane flop, capture
skew 0.011 ns or less, setup margin 0.640 ns and hold margin 0.805 ns or more.

Routing
-------

Global routing had no overflow and antenna repair at global route left none.
Detailed routing left 27,852, 5,805, 5,300, 1,082, 714, 580, 513, 380, 256, 207,
152, 109 and 47 markers in its 13 iterations. Antenna checking then found 21 nets;
their repair and the second round of detailed routing ended at 63 markers, with no
antenna violation left. Sign-off's checker counts 18 rule markers and 12 shorts
(Metal4, Metal5 and TopMetal1), nearly all over the compactor tables, where nets
cross the tables. Wire: 5.54 m, 485,278 vias, nothing on TopMetal2.

Sign-off
--------

``signoff run signoff/fce.toml -D build=FOLDER --record -j 13``, started at
02:42 UTC. The run read the pending list of the previous build, so every check
that passed on its own still printed FAIL for a row with nothing under it; those
rows are gone from ``signoff/pending`` now. Every item besides those:

============= ============================================================================
check         result
============= ============================================================================
lock, design  pass
size          pass
bench         pass, 20 of 20 items; coverage pass (100% lines and branches); mutants pass
structure     pass (10 listed latches, 1 listed unread input)
equiv, rtl    pass, compared with scan_en and test_mode at 0
crossings     pass
placement     pass
macros        pass
grid, ir      pass (static drop within 3% with the feed points of ``fce.power.toml``)
antenna       pass
power         pass
parasitics    pass; corners pass
sdc           pass; constrained pass; exceptions pass (the three shift hold exceptions
              rest on the written proof in the specification)
slack         open: func setup at the slow corner -1.075 ns, from ``lane_enable[2]`` to
              ``bridge_read_data[10]``, 144 of 16,863 endpoints and 36 ns in all; shift
              output hold -0.496 ns (slow), -0.398 ns (typical), -0.324 ns (fast) at
              ``ahb_hrdata[1]``, 34 of 107 outputs. Functional hold passes everywhere.
electrical    open: SRAM input slew up to 0.835 ns (``u_bank2`` ``A_DIN[31]``, limit
              0.595 ns), 6 pins at the slow corner and 1 at typical; SRAM output load up to
              84.4 fF (a table's ``A_DOUT[63]``, limit 64 fF), 21, 10 and 2 pins at the
              slow, typical and fast corner; the same in both modes
clocks        open: shift mode port skew 1.809 ns against 1.2 ns, lane registers on
              ``test_clk`` at 0.42 ns against a mean arrival of 2.23 ns; every functional
              item passes, clock-pin slew included
routing       open: 18 rule markers and 12 shorts (Metal4, Metal5, TopMetal1)
lvs           open: 7 shorts, the routing shorts
gatesim       open: 22 of 24 runs fail from the first random start, on the synthesized
              and the final netlist alike; an extra lane 0 record (chain 50) comes out
              first and shifts every later one, so some state is not cleared by reset
drc           front-end and well decks clean, back-end deck 2 TM1.b markers (the
              TopMetal1 routing markers); two of the six extra-rule tiles were still
              running an hour into the deck, so the run had no verdict yet
============= ============================================================================

The own checks on the same database: scan shift passes (all 8 chains, 10 lockup
latches), the four-state reset check passes on the synthesized netlist, the lane
window passes, utilization passes (58.4%), and the clock report fails on core_clk
skew (0.759 ns against 0.6 ns).


Not run or not judged: the ECO stage on this build; the stricter antenna deck of
the kit over the GDS; gate-level simulation with delays.
