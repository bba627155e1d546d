Scan enable and test mode
=========================

Two faults in the handling of the test controls were found in the placed
database.

The scan stage connected every ``SCE`` pin to ``scan_en``, and the clock gates
(``sg13g2_slgcp_1``) have an ``SCE`` pin too, which the RTL ties to
``test_mode``. So 77 clock gates were moved onto ``scan_en``::

    [INFO FLW-0022] 8265 scan flops on scan_en
    [INFO FLW-0031] 8188 scan flops in 8 chains, 9 lockup latches

Only cells with a scan input (``SCD``) are connected now, and the two counts
agree at 8,188.

``scan_en`` still drove 8,189 pins straight from its port after repair, because
the functional SDC holds it at 0 and ``repair_design`` leaves a net under case
analysis alone. Global routing of that database did not finish in 8 minutes.
Lifting the case analysis for the whole repair stage made the static test paths
cross every clock domain::

    worst slack max -6.29
    [INFO RSZ-0094] Found 9395 endpoints with setup violations.

The case analysis is now lifted only around ``buffer_ports`` and
``repair_design``, and the SDC is read again before ``repair_timing``. The
buffers went in with no cost in slack::

    [INFO RSZ-0038] Inserted 1711 buffers in 209 nets.
    worst slack max -0.73
    worst slack max 0.00

========== ============= ============= ============
clock      setup WNS     setup TNS     hold WNS
========== ============= ============= ============
core_clk   -0.050 ns     -0.31 ns      -0.230 ns
stb_clk*   +0.240 ns     0             +0.120 ns
fab_clk    +7.280 ns     0             +0.090 ns
test_clk   +15.400 ns    0             -0.230 ns
========== ============= ============= ============

The merge pick loop has +0.39 ns, the fail bank read path +0.47 ns, and 14
core_clk endpoints miss by at most 0.05 ns after legalization, against 0.00 at the
end of repair. There are 62,540 cells as placed and the utilization is 53.1%.
Repair and detailed placement took 2 minutes.
