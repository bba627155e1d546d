Global routing in lane 1's channel
==================================

``make congestion`` routes the placed database globally with Metal2 and Metal3
reduced by 65% and 50% and the layers above by 15%, as planned for detailed
routing. In ``05_test_controls`` it left 114 horizontal gcells one track over
capacity, 74 of them between x = 1,500 and 1,750 um. With the tie cells shared and
the window at 12 entries (``06_shared_ties``) nine were left, five of them in lane
1's channel between x = 1,216 and 1,677 um and y = 640 and 750 um::

    [WARNING GRT-0115] Global routing finished with congestion.
    comment: capacity:20 usage:21 overflow:1
    bbox = (1562.4000, 698.4000) - (1569.6000, 705.6000) on Layer -

The report also listed five vertical gcells with a usage of 65535, which is not a
count of wires. We did not trace them, and the next run has none.

The nets through those gcells are long horizontal ones on their way east to the
merge, not local wiring. For example ``u_pipe1.out_progress[27]`` runs from x =
1,308 to 2,153 um, ``u_expander1.progress[8]`` from 1,153 to 1,805 um, and several
repair buffer nets 800 to 1,300 um long. Cells covered only a third of the
channel's east half (25,900 of 79,200 um2 between x = 1,300 and 1,780 um), so the
mouth was not filled with logic. Lanes 0 and 1 send their buses through this channel, whose
165 um height fixes its horizontal tracks, while global placement had packed the
centre of the strip to its target density of 0.62 and left both ends of the strip
empty.

The target density is now 0.55. The centre spreads towards both ends of the strip
(see the picture in the table of runs), the global-route wire length falls from
5.20 m to 5.09 m, and global routing converges with no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0096] Final congestion report:
    Total          2296691        707121           30.79%             0 /  0 /  0

========================= ================== ==================
figure                    density 0.62       density 0.55
========================= ================== ==================
cells as placed           52,285             52,209
tie cells                 1,279              1,269
buffers                   8,829              8,764
utilization               50.6%              50.6%
core_clk setup WNS        +0.040 ns          +0.060 ns
core_clk setup TNS        0                  0
core_clk hold WNS (fast)  -0.210 ns          -0.190 ns
global route overflow     9 gcells           0
global route wire length  5.20 m             5.09 m
========================= ================== ==================

Slack after the first legalization was -0.03 ns, and the repair after it added
three buffers and resized one cell. Legalization still moves some repair buffers
up to 141 um, because ``repair_design`` puts them over the macros. Soft blockages
over the four channel mouths and the router's layer reductions during global
placement were also started as trials, and both were stopped before global
routing once the density alone had routed, so they are not compared here. Hold
misses remain at the record buffer and compactor table write inputs, for the
clock tree stage.
