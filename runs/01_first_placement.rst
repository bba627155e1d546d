First placement of the RTL
==========================

The first run of the whole flow on the RTL (``make dpl``), with the outline of
3,976.80 x 994.14 um derived from the scan netlist, timing-driven and
routability-driven global placement, and the default ABC mapping of adders.

Global placement ran timing-driven with the scan flops in place and did not
crash, so the flow keeps ``-timing_driven``::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 7476 buffers in 1497 nets.
    [INFO GPL-1014] Final placement area: 1624095.94 (+21.56%)
    worst slack max -5.23

Three faults showed in the paths.

The worst core_clk paths ran through the dedup window, from
``u_window.update_same_key`` to ``u_window.window_key`` and ``entry_open``, 12.96 ns
at the slow corner with about 30 levels of logic, much of it the ripple borrow of
30-bit key compares.

After ``repair_timing`` the slack was -3.18 ns, but the placed report read
-5.27 ns, because repair had strung 60 ``rebuffer`` cells in series on one branch
of the same path (``rebuffer35196`` to ``rebuffer35258``, 0.12 ns each).

Each lane's capture flops were placed about 1 mm from their pins. The port
buffer then drove 0.2 pF and the lane window was missed by 1 ns::

    lane1_start (in)                  9.00
    input34488/X (sg13g2_buf_1)       9.90   cap 0.20 pF
    u_receiver1.capture_start/D      10.13
    slack (VIOLATED)                 -1.05

========== ========= ========== ======== =========== ========== ========
clock      setup WNS  setup TNS  failing  hold WNS    cells      util.
========== ========= ========== ======== =========== ========== ========
core_clk    -5.270    -2442.68    1840    -0.220      72,719     56.5%
stb_clk1    -1.050       -9.37      10     0.170
fab_clk      6.990        0.00       0     0.100
========== ========= ========== ======== =========== ========== ========

Setup is at the slow corner and hold at the fast one, both with ideal clocks and
estimated parasitics. The fixes are in the next record.
