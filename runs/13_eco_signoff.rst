Repair after routing and the second whole sign-off run
======================================================

This build takes the routed database of ``12_first_signoff`` (synthesis to the tree
on the files of commit 4e28c55, ``flow/9_route.tcl`` of commit 9d8bc79, both on 6
threads) through the new repair stages of commit 60c0480, ``flow/9_1_extract.tcl``
and ``flow/9_2_eco.tcl`` (6 threads), then ``flow/10_finish.tcl`` and
``flow/stream_gds.py``. ``signoff run signoff/fce.toml -D build=FOLDER --record -j 11``
judged it, beside the own checks (``make -f checks/checks.mk own-checks``). The run
started at 06:54 UTC; every check but drc had ended by 07:13.

Why the repair read the wrong timing
------------------------------------

The first whole run showed setup at -1.075 ns where the flow's own extraction showed
a small margin, so repair never started. Two causes were found by extracting the same
routed database in the flow and reading sign-off's SPEF into the same session:

- The kit's extraction rules are nominal, and sign-off's slow corner takes their
  capacitance times 1.12 (its fast corner 0.88). The flow read the nominal values at
  both corners. With ``adjust_rc`` scaling the flow's extraction the same way, the
  worst setup moved from -0.697 to -1.193 ns, equal to the value on sign-off's SPEF
  in that session.
- The clock trunk names each buffer and its output net alike. A SPEF that names such
  a net was read back without parasitics on those nets, so the trunk looked 0.8 ns
  shorter (1.67 ns against 2.48 ns at the first reset register). The nets are now
  renamed before extraction.

A first ECO run then stopped in detailed routing on 130 "Unsupported non-orthogonal
wire" errors (DRT-1010) at SRAM pins: extraction rewrites the routed wires in memory.
Extraction therefore runs in a stage of its own (``9_1_extract.tcl``) after the
database is written, and the repair stage reads its two SPEF files.

What the repair did
-------------------

From ``9_2_eco.log``::

    [INFO FLW-0100] extracted worst setup -1.193 ns, hold -0.005 ns, shift hold -0.005 ns, 28 slew or load misses
    [INFO FLW-0105] mean clock arrival at the slow corner: core_clk 2.337 ns, fab_clk 1.091 ns
    [INFO FLW-0106] 12 delay buffers at fab_clk, whose mean arrival is now 1.970 ns
    [INFO FLW-0109] 6 delay buffers at the answer gate: 33 registers from 2.495 to 3.095 ns
    [INFO RSZ-0038] Inserted 6 buffers in 28 nets.
        final |  0 | 166 | 0 | 0 | 49 | +0.0% | -0.054 | ... | 2 | u_expander3.mode\[0\]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 25 hold buffers.
    [INFO FLW-0102] 505 nets rerouted after the repair
    [INFO FLW-0107] 0 nets break the antenna rule after the repair
    [INFO FLW-0103] after the repair: worst setup -0.195 ns, hold 0.008 ns, shift hold 0.008 ns, 23 slew or load misses

The fab tree was the cause of the shift output hold misses: in shift one test clock
reaches every port, and the AHB outputs left about 1.2 ns before the core tree's mean
arrival, against which their budget counts. Buffers at the ``fab_clk`` pin now bring
the fab tree to within 0.4 ns of that mean. The answer registers take STATUS bits that
each lane forms from its enable, so the worst path (``lane_enable[2]`` to
``bridge_read_data[10]``) crossed the strip twice; the registers feed only the fab side
through a crossing bounded without clock latency, so their clock now comes 0.6 ns
later. Buffering on the setup paths failed (RSZ-0075, "makeBufferedNet failed"), so
the setup repair only resized.

Detailed routing of the 505 nets (and 24 nets that carried markers) took 13
iterations to 56 markers, one antenna net followed, and the antenna round ended at
110 markers after 13 more iterations, the last three of 17, 38 and 15 minutes on a
single thread. All markers lie in the table row (y = 500 to 600 um), 79 of them over
lane 0's table at x = 300 to 600 um, and 34 involve one net (``net29746``). The stage
took 1 h 50 min.

In the shift constraints both resets are now held inactive by case analysis, as the
tester holds them. With ``test_mode`` high they reached every flop's reset pin, so
2,453 registers counted as port registers and the lane registers set the port skew.
The lane capture registers, which sit on their short strobe trees for pin timing,
are listed under ``[[timing.offset]]``.

Sign-off
--------

============= ============================================================================
check         result (12_first_signoff in brackets)
============= ============================================================================
slack         open: func setup at the slow corner -0.033 ns, ``u_bank3.spare_valid`` to
              ``u_expander3.mode[0]``, 1 of 16,863 endpoints (-1.075 ns, 144 endpoints);
              every hold item passes, shift outputs included (-0.496 ns)
clocks        pass, port skew included (1.809 ns in shift)
electrical    open: SRAM output load up to 81.8 fF at ``u_expander0`` ``A_DOUT[63]``
              (limit 64 fF), 17, 9 and 2 pins at the slow, typical and fast corner; SRAM
              input slew up to 0.664 ns at ``u_expander0`` ``A_DIN[40]`` (limit 0.595 ns),
              4 pins at the slow corner (84.4 fF and 0.835 ns before)
gatesim       24 of 24 runs pass (22 failed); the row of the first run was still pending,
              so the check printed FAIL for a row with nothing under it
routing       open: 2 Metal5 and 5 TopMetal1 spacing markers, 20 Metal4, 11 Metal5 and
              15 TopMetal1 short markers, 21 shorts (18 rule markers and 12 shorts)
lvs           open: 10 shorts, the routing shorts, one of which joins VDD and VSS through
              a signal net (7 shorts)
drc           front-end and well decks clean, back-end deck 8 markers (6 TM1.b, 2 M5.b,
              the routing spacing markers), extra-rule tiles 1, 2, 3 and 5 clean; tiles 0
              and 4 were still running 2 h 15 min into the deck, so the run had no verdict
              and wrote no ``signoff.csv`` before these figures were taken
others        pass: lock, design, size, bench, coverage, mutants, structure, equiv, rtl,
              crossings, placement, macros, grid, ir, antenna, power, parasitics,
              corners, sdc, constrained, exceptions
============= ============================================================================

The gate-level failure of the first run was a testbench fault, not an RTL one. The
bench wrote a table half only when it differed from what it believed the table held,
and it marked a whole entry as known once one half was written. A high half of zero
was then never written, so the macro's random power-up contents gave every cell of
lane 0 an extra slot (chain 50). The bench now tracks each half on its own (commit
2a6b8d5), and an RTL build of the bench passed all twelve tests from three random
starts before the run.

Own checks on the same database: scan shift, four-state reset, lane window (as in
``12_lane_window.csv``, unchanged) and utilization (58.4%) pass. The clock report
fails on core_clk skew, 0.878 ns against 0.6 ns (0.759 ns before), with insertion
2.982 ns against 3.0 ns: the 33 answer registers now arrive 0.6 ns later by design,
and the report counts them with the tree.

A second repair with margins
----------------------------

Since every miss that remained after the repair grew on the new wires, a second build
(``eco2``, 4 threads) ran the same stage from the same extracted database with margins:
``repair_design -slew_margin 20 -cap_margin 25``, setup repair to a margin of 0.2 ns in up
to 20 passes, and detailed routing bounded at 9 iterations a round. This is the stage as
committed in ea690f0. It took 40 minutes::

    [INFO RSZ-0038] Inserted 50 buffers in 95 nets.
        final |  0 | 258 | 0 | 0 | 74 | +0.1% | 0.078 | ... | 2 | u_expander3.mode\[2\]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 26 hold buffers.
    [INFO FLW-0102] 804 nets rerouted after the repair
    [INFO FLW-0103] after the repair: worst setup 0.038 ns, hold 0.016 ns, shift hold 0.016 ns, 4 slew or load misses

Only part of sign-off ran on it (``--only slack,electrical,clocks,routing,lvs``):

============= ======================================== ========================================
check         ``eco1`` (whole run)                     ``eco2`` (partial run)
============= ======================================== ========================================
setup, slow   -0.033 ns, 1 endpoint                    +0.167 ns, every item passes
hold          every item passes                        +0.048 ns, every item passes
clocks        pass                                     pass
electrical    17 loads (81.8 fF), 4 slews (0.664 ns)   1 load (64.95 fF), 3 slews (0.654 ns)
routing       21 shorts, 7 spacing markers             24 shorts, 14 spacing markers
lvs           10 shorts                                8 shorts (VDD to VSS among them)
router        110 markers                              188 markers
============= ======================================== ========================================

The margins close timing and nearly close the SRAM pins, but 804 rerouted nets cross
the same row of tables, so routing is no better. The DRC, LVS and the remaining
checks were not run on ``eco2``.

Not run or not judged: the stricter antenna deck over the GDS; gate-level simulation
with delays; the ECO stage's own figures are on the flow's extraction, not sign-off's.
