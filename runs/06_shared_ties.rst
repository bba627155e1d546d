Shared tie cells and repair after legalization
==============================================

Both runs here have the record writer that keeps ``rec_ready`` off its read and
bypass decisions, and a window of 12 entries (``DEDUP_ENTRIES=12``), which gives
7,966 scan flops. The path from ``rec_ready`` to ``second_record`` is gone from the
worst paths. The first run is the flow as it stood.

Every flop without a functional reset is mapped to a flop whose ``RESET_B`` is
tied high, and ``hilomap`` gives every tied pin its own tie cell. The macros' BIST,
mask and delay pins get one each too. So 7,897 of the 58,901 cells as placed were
tie cells.

The stitch stage now shares them once the cells have places. The tied pins of each
kind are split by recursive bisection into groups of at most 8 pins, the Liberty's
fanout limit, and a group whose pins span more than 100 um (half perimeter) is
halved again. Each group keeps the one of its own tie cells that lies nearest its
centre, and the rest are deleted. Ties are constants, so the function does not
change. The stage stops unless every pin that was tied before is tied to a cell
of the same kind after::

    [INFO FLW-0032] sg13g2_tiehi: 6168 cells for 6168 pins, shared to 986
    [INFO FLW-0032] sg13g2_tielo: 1729 cells for 1729 pins, shared to 293

On the database of ``05_test_controls``, bisection without the span limit left
1,015 tie cells, with one group 778 um across. A limit of 60 um left 1,893, and
100 um left 1,292 with none wider than 105 um.

Legalization cost the closest core paths up to 0.07 ns, with no repair after it.
``flow/7_detail_place.tcl`` now runs a short ``repair_timing`` after the first
``detailed_placement`` and then legalizes again::

    worst slack max -0.07
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 3 instances.
    max displacement            2.6 u

========================= ================== ==================
figure                    flow as it stood   ties shared,
                                             repair after DPL
========================= ================== ==================
cells as placed           58,901             52,285
tie cells                 7,897              1,279
buffers                   8,827              8,829
cell area                 944,132 um2        896,138 um2
utilization               51.9%              50.6%
core_clk setup WNS        -0.030 ns          +0.040 ns
core_clk setup TNS        -0.05 ns           0
core_clk hold WNS (fast)  -0.210 ns          -0.210 ns
global route overflow     not known          9 gcells
========================= ================== ==================

The worst path left before the change ran from the merge's lane 0 head key to the
window's ``closed_key``. Global routing of the first run stopped with
``[ERROR GRT-0183] Net _09828_: heap underflow during 3D maze routing``, so its
overflow is not known. The second run's overflow is the subject of
``07_lane_channel``. Hold is still the SRAM write inputs, which wait for the
clock tree.
