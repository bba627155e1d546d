Strobe domains held beside their banks
======================================

In the second run the placer spread the two middle lanes' strobe-clock flops over
1.8 mm. We first tried to hold each lane's receiver and extractor in a placement
region beside its bank. Global placement diverged every time, with inclusive and
exclusive regions, with the gap alone and with the lane's whole quarter, and with
a smaller initial density penalty::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

The floorplan now fixes every strobe-clock flop of a lane (90 of them besides the
ten capture flops) in a block of rows just under the capture flops. The columns
are 24 um apart, so the wider scan flops still fit after scan replacement. The
rest of the lane follows through its connections.

========== ================== ==================
lane       flops, x (um)      flops, x (um)
           second run         this run
========== ================== ==================
stb_clk0   709 to 930         707 to 923
stb_clk1   42 to 1873         1701 to 1941
stb_clk2   2102 to 3124       1990 to 2230
stb_clk3   3096 to 3253       3004 to 3220
========== ================== ==================

The RTL changed between the runs again (8,158 flops).

========== ============= ============= ============
clock      setup WNS     setup TNS     hold WNS
========== ============= ============= ============
core_clk   -0.030 ns     -0.11 ns      -0.220 ns
stb_clk*   +0.240 ns     0             +0.120 ns
fab_clk    +7.080 ns     0             +0.090 ns
test_clk   +13.620 ns    0             -0.220 ns
========== ============= ============= ============

The merge pick loop had +0.06 ns and the fail bank read path +0.41 ns. There were
62,383 cells as placed and the utilization was 53.3%. The run took 7 minutes.
Hold is shown with ideal clocks, before any hold repair. Its misses are the
record buffers' write data inputs, which need 0.32 ns of hold at the fast corner
(``u_window.record[2]`` to ``u_writer.u_buffer_low.u_macro/A_DIN[2]``).
