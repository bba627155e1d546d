FCE integration notes
=====================

The FCE is a hard block for the channel chip's top level. It sits in a strip between the compare array
(north) and the DMA block (south), abutted on both long edges. This note lists what the chip around it
must provide. Ports and registers are in the FCE interface document.

Pins and edges
--------------

========= ============================================================================================
edge      pins
========= ============================================================================================
north     four lane groups, lane n in quarter n from the west. Each group holds ``lane<n>_fail[7:0]``,
          ``lane<n>_valid``, ``lane<n>_start`` and ``stb_clk<n>`` in the middle of the group
south     ``rec_data[63:0]``, ``rec_valid``, ``rec_ready``, centred on the edge
west      ``fab_clk``, ``fab_rst_n`` and the AHB-Lite slave ports ``ahb_*``
east      ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
========= ============================================================================================

Signal pins are on Metal2 (north and south edges) and Metal3 (east and west edges). Nothing of the block
uses TopMetal2, which belongs to the chip grid.

Timing at the pins
------------------

=============================== =================================================================
interface                       budget
=============================== =================================================================
lane inputs                     centre-aligned on ``stb_clk<n>`` at the pins: valid from 1.0 ns
                                before to 1.0 ns after each rising edge (input delay 9.0 ns max,
                                1.0 ns min against the strobe pin)
record stream                   3.7 ns in and out of ``core_clk``, counted from the mean clock
                                arrival at the block's port registers
AHB-Lite                        10 ns in and 9 ns out of ``fab_clk``, from the mean arrival
scan ports                      40% of the clock period in and out
resets                          asynchronous assertion, released inside by reset synchronizers
=============================== =================================================================

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with 10 fF.

Clocks and resets
-----------------

``core_clk`` runs at 120 MHz, each ``stb_clk<n>`` at up to 100 MHz and ``fab_clk`` at 50 MHz. The three
kinds are asynchronous to each other. In scan shift all six clock ports carry one 25 MHz test clock, with
``scan_en`` and ``test_mode`` high.

- Each ``stb_clk<n>`` must run at least four cycles with ``lane<n>_valid`` low after ``core_rst_n`` rises,
  so that the lane leaves reset before its first word. ``STATUS.lane_ready`` shows each lane out of reset.
- Each ``stb_clk<n>`` must also run at least four cycles with valid low after the last valid word of a
  burst, because a word reaches the lane FIFO only on the strobe edge after its capture.
- AHB masters must start their first transfer at least two ``fab_clk`` cycles after ``fab_rst_n`` rises.
  Until then the slave is still in reset and ignores transfers with an OKAY response.
- An enabled lane whose strobe has stopped holds the merge, and ``STATUS.waiting`` shows it. Disable such
  a lane with ``CTRL.lane_enable``.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 2.2 um wide at a 75.6 um pitch and running
the height of the strip. The chip grid joins them from TopMetal2 where its straps cross ours. For the block's
own IR-drop analysis the chip grid is taken as east-west TopMetal2 straps for each rail at a 200 um pitch,
so the block is fed at every crossing of those straps with its own. The specification's static
IR-drop limit of 3% per rail is the block's share. The chip's own drop from its pads to these feed points
adds to it and must be budgeted at the top level.
