FCE integration notes
=====================

The FCE is a flat hard block of 3,872.64 x 967.68 um for the channel chip's top level. It is a strip
abutted on both long edges, with the compare array to the north and the DMA block to the south. The
block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip. These notes give what the chip
must provide and keep around it. Ports and registers are in the FCE interface document, and the
design itself in the FCE specification.

Releases
--------

Five releases share the outline, ports, pins and pin order, so the chip takes any of them by swapping
the views. Releases 1.1 and 1.2 are one layout, which ECO 1 changes to revision 02. Release 1.3 is a
faster grade, laid out afresh from revision 02's RTL. Releases 1.4 and 1.5 carry revision 03, which mends
two faults of revisions 01 and 02 (FCE specification, Revisions), and each is laid out afresh from
synthesis. The figures in these notes are those of release 1.1 unless a section says otherwise.

======== ======== ================ ============== ================================================
release  revision ``ID``           ``core_clk``   made by
======== ======== ================ ============== ================================================
1.1      01       32'h4643_4501    120 MHz        ``make layout`` into ``build/flow``
1.2      02       32'h4643_4502    120 MHz        ECO 1 on release 1.1 (``make eco-layout``)
1.3      02       32'h4643_4502    133 MHz        ``make grade-layout`` into ``build/fce133``
1.4      03       32'h4643_4503    120 MHz        ``make rev03-layout`` into ``build/rev03``
1.5      03       32'h4643_4503    133 MHz        ``make rev03-grade-layout`` into ``build/rev03_133``
======== ======== ================ ============== ================================================

At 133 MHz (releases 1.3 and 1.5) the block's own constraints change in the core period, the scan port budget (3.0 ns) and the
crossing bounds (FCE specification, The 133 MHz grade). Every other budget below keeps its figure, so
the chip's side of each port is the same, except that ``rec_valid`` may reach the DMA block as late as
3.8 ns after the ``core_clk`` edge (7.5 ns less 3.7 ns).

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/flow/views`` and reads each one
back in the tool that takes it. It fails when a view is missing or empty or a read-back does not pass,
and ``make test-views`` shows it failing on an empty abstract. No view is kept in the repository.

=============================== ========================================================= ========================
view                            contents                                                  read back by
=============================== ========================================================= ========================
``fce.gds``                     the layout as streamed, with the kit's cell and SRAM      KLayout, against the
                                layouts                                                   abstract
``fce.lef``                     abstract: outline, signal pins, supply pins on the        OpenROAD, against the
                                TopMetal1 straps, obstructions on Metal1 to TopMetal1     database
``fce.v``, ``fce_pg.v``         netlist without and with supply pins                      OpenSTA with the SPEF,
                                                                                          OpenROAD on the supplies
``fce_<corner>.lib``            timing model at the slow, typ and fast corners            OpenSTA, instanced in
                                                                                          a wrapper
``fce_<corner>.spef``           parasitics: slow (max RC), typ (nominal), fast (min RC)   OpenSTA, on ``fce.v``
``fce_<mode>.sdc``              the block's constraints of func and shift                 OpenSTA, on ``fce.v``
``fce_integration_<mode>.sdc``  clocks, case values, port budgets and port environment    OpenSTA, with the
                                of each mode, as the chip must keep them                  timing models
=============================== ========================================================= ========================

The models are written from the functional constraints without their ``set_driving_cell``, because
the chip times the driver into each input and would otherwise count it twice. Each corner is
written in a separate session. The slow and fast SPEF scale the nominal extraction's capacitance by
1.12 and 0.88 and keep its resistance, as the flow's repair after routing does. The block's
constraints source the sign-off package's ``sdc.tcl`` for their port budgets. The integration
constraints do not, and can be read alone.

Outline and interfaces
----------------------

Coordinates are in um from the block's lower left corner, and spans run between pin centres. The
north and south pins are 0.2 x 1.0 um on Metal2, and the west and east pins 1.0 x 0.2 um on Metal3.

========= ================ ======== ======================== ====== ===============================================
edge      interface        layer    span                     pitch  order
========= ================ ======== ======================== ====== ===============================================
north     lane 0           Metal2   x = 786.72 to 866.88      8.0   west to east: ``lane0_fail[0:3]``,
                                                                    ``stb_clk0``, ``lane0_fail[4:7]``,
                                                                    ``lane0_valid``, ``lane0_start``
north     lane 1           Metal2   x = 1754.88 to 1835.04    8.0   as lane 0, with ``stb_clk1``
north     lane 2           Metal2   x = 2037.60 to 2117.76    8.0   as lane 0, with ``stb_clk2``
north     lane 3           Metal2   x = 3005.76 to 3085.92    8.0   as lane 0, with ``stb_clk3``
south     record stream    Metal2   x = 1811.52 to 2061.12    3.84  west to east: ``rec_data[0:31]``,
                                                                    ``rec_ready``, ``rec_valid``,
                                                                    ``rec_data[32:63]``
west      AHB-Lite         Metal3   y = 84.84 to 413.70       3.78  south to north: ``fab_clk``, ``fab_rst_n``,
                                                                    ``ahb_hsel``, ``ahb_haddr[0:11]``,
                                                                    ``ahb_htrans[0:1]``, ``ahb_hwrite``,
                                                                    ``ahb_hsize[0:2]``, ``ahb_hwdata[0:31]``,
                                                                    ``ahb_hready``, ``ahb_hrdata[0:31]``,
                                                                    ``ahb_hreadyout``, ``ahb_hresp``
east      core and scan    Metal3   y = 213.36 to 285.18      3.78  south to north: ``scan_in[0:7]``,
                                                                    ``core_rst_n``, ``core_clk``, ``scan_en``,
                                                                    ``test_mode``, ``scan_out[0:7]``
========= ================ ======== ======================== ====== ===============================================

The positions are those of the final database of the ninth build of run ``18_clock_guides``, where
``flow/2_floorplan.tcl`` placed each row at the pitch that ``flow/settings.tcl`` gives it. North and
south pins are rounded to the 0.48 um site grid, so in that database neighbouring lane pins are 7.68 or
8.16 um apart rather than 8.0 um. Each lane's pins sit over the gap beside its fail bank, where the
lane receiver is placed, which puts lanes 0 and 1 east of their banks and lanes 2 and 3 west of them.
The record stream is centred on the south edge between the two record buffers. The west and east rows
are both centred at y = 249.27 um on the central channel below the compactor tables, which holds the
AHB slave and register file at its west end and the clock entry and scan ports at its east end.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, each 2.2 um wide at a 75.6 um pitch per
rail and running the full height of the strip (``flow/settings.tcl``). The feed point list in
``signoff/fce.power.toml`` places the 52 VSS straps at x = 13.6 um and every 75.6 um up to 3,869.2 um,
and the 51 VDD straps 37.8 um east of them, from 51.4 um to 3,831.4 um. Metal1 rails run under the
rows, and over each SRAM Metal5 straps join the macro's supply bars to the TopMetal1 straps. There is
no ring, because the strip abuts its neighbours. The chip feeds the block from its TopMetal2 grid
through vias where its straps cross ours.

The block's IR-drop figure assumes east-west TopMetal2 straps at a 200 um pitch per rail, VDD at
y = 100, 300, 500, 700 and 900 um and VSS at y = 200, 400, 600 and 800 um, which gives 255 VDD and 208
VSS feed points in the list that ``flow/power_sources.tcl`` writes. A sparser chip grid raises the
block's drop and must be analysed again.

The specification allows 3% static drop per rail in all (``ir_drop_pct`` in
``signoff/fce.limits.toml``), and the block's drop adds to that of the chip grid. The block's share is
its drop from the crossings, which the whole sign-off run of the ninth build of ``18_clock_guides``
measures at the typical corner in functional mode.
It is 0.132% on VDD and 0.149% on VSS at 58.1 mW. The chip grid may therefore drop at
most 3% less those figures between its pads and the crossings.

Clocks
------

``core_clk`` (120 MHz) enters at the east edge, each ``stb_clk<n>`` (100 MHz) in the middle of
lane n's pins, and ``fab_clk`` (50 MHz) at the west edge, with the periods that
``constraints/func.sdc`` gives them. The three kinds are asynchronous to each other, and the block
synchronizes each crossing between them.

The port budgets below count from the mean clock arrival at the block's registers, except those of
the lane inputs, which count from the strobe pin. The chip therefore adds the block's mean insertion
delay to its own side of each budget. At the slow corner the first repair round of the ninth build
of run ``18_clock_guides`` logged a mean arrival of 2.380 ns for ``core_clk``, and of 2.148 ns for
``fab_clk`` after it put 15 delay buffers at the ``fab_clk`` pin. Those buffers bring the
short fab tree closer to the core tree, so that the AHB outputs hold against the single test clock in
shift.

The clock report among the project's checks gives the arrivals at every register and macro clock pin
of the final database of that run, on the extracted parasitics scaled to each corner. Clock gates and
lockup latches are not counted, and skew is the spread of the late arrivals.

============ ====== ====== ====== ============= =========== =========
clock        sinks  corner count  earliest (ns) latest (ns) skew (ns)
============ ====== ====== ====== ============= =========== =========
``core_clk`` flops  slow   7,625  2.080         2.699       0.360
``core_clk`` flops  fast   7,625  0.896         1.184       0.163
``core_clk`` macros slow   16     2.105         2.527       0.161
``core_clk`` macros fast   16     0.904         1.096       0.067
``fab_clk``  flops  slow   101    2.085         2.424       0.077
``fab_clk``  flops  fast   101    0.896         1.053       0.039
============ ====== ====== ====== ============= =========== =========

The core tree meets the clock report's targets of 3.0 ns insertion and 0.6 ns skew at the slow
corner: every core register and macro clock pin takes its late arrival between 2.339 and 2.699 ns
(``runs/18_clock_guides.rst``). At the slow corner the fab
tree stays 0.23 ns ahead of the core tree's mean, within the 0.3 ns that the FCE specification (Clocks
and floorplan) aims for, and the AHB outputs meet hold in shift at every corner. The strobe trees are
given lane by lane in the last section.

Resets and strobes
------------------

Both resets are active low and asserted asynchronously. Each is released inside the block through
reset synchronizers, so the chip needs no timing between a reset edge and any clock. ``core_rst_n``
resets the core domain and, through a synchronizer on each strobe, the four lane domains.
``fab_rst_n`` resets the AHB slave alone. The FCE specification (Resets) gives what each reset does. In
revision 03 the registers in front of the compactor tables take the core reset at the next ``core_clk``
edge, which the two edges of the reset's release always provide.

The compare array and the AHB fabric must keep these rules:

- After ``core_rst_n`` rises, each ``stb_clk<n>`` must run at least four cycles with ``lane<n>_valid``
  low before the lane's first word. A lane leaves reset on the second edge of its own strobe, and a
  word that arrives earlier can be lost together with its ``start``. ``STATUS.lane_ready`` has one bit
  for each lane, set once that lane is out of reset.
- After the last valid word of a burst, the strobe must also run at least four cycles with valid low,
  because a word is written to the lane FIFO only on the strobe edge after its capture. A strobe that
  stops right after its last word leaves that word in the capture register until it runs again.
- AHB masters must start their first transfer at least two ``fab_clk`` cycles after ``fab_rst_n``
  rises, since the slave leaves reset on the second edge and ignores transfers before it. The slave
  then loads no request to the core for seven ``fab_clk`` cycles after the release, so a transfer in
  that time waits with ``ahb_hreadyout`` low (FCE specification, Resets).

While the core is in reset, every AHB access gets an ERROR response. An enabled lane whose strobe has
stopped holds the merge, which ``STATUS.waiting`` shows, so a lane that will not shift should be
disabled in ``CTRL.lane_enable``.

Scan
----

Every flop is a scan flop, stitched after global placement into eight chains. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` and begins and ends on ``core_clk`` flops. Where a chain passes into
a lane or fab tree and back, a lockup latch holds its data for half a cycle, which makes 10 lockup
latches in all. The table gives the chain report of the ninth build of run ``18_clock_guides``. The
scan shift check of the project shifted a pattern through every chain of the final database of that
run in exactly its length.

===== ===== ======= ==========================
chain flops lockups clock trees
===== ===== ======= ==========================
0     1,015 2       ``core_clk``, ``fab_clk``
1     1,016 2       ``core_clk``, ``stb_clk0``
2     1,016 0       ``core_clk``
3     1,016 2       ``core_clk``, ``stb_clk1``
4     1,015 2       ``core_clk``, ``stb_clk2``
5     1,016 2       ``core_clk``, ``stb_clk3``
6     1,016 0       ``core_clk``
7     1,016 0       ``core_clk``
===== ===== ======= ==========================

For shift the tester sets ``scan_en`` and ``test_mode`` high, holds both resets high and drives all six
clock ports from one 25 MHz test clock (``constraints/shift.sdc``). ``scan_en`` puts every flop on its
scan input. ``test_mode`` makes each reset synchronizer follow its reset pin and keeps every clock gate
open. A full load of the longest chain takes 1,016 shift cycles, or 40.64 us at 25 MHz. In functional
operation ``scan_en`` and ``test_mode`` must both be held low. The block is timed in the functional and
shift modes only, and no capture mode is constrained.

Port budgets
------------

In functional mode the ports carry the budgets below (``constraints/func.sdc``). The lane, record and
AHB budgets also stand as the specification's limits in ``signoff/fce.limits.toml``.

========= ==== ============== ======== ======== ============ ====================================
interface dir  clock          max (ns) min (ns) counted from ports
========= ==== ============== ======== ======== ============ ====================================
lanes     in   ``stb_clk<n>`` 9.0      1.0      strobe pin   ``lane<n>_fail``, ``lane<n>_valid``,
                                                             ``lane<n>_start``
record    in   ``core_clk``   3.7      0.0      mean arrival ``rec_ready``
record    out  ``core_clk``   3.7      0.0      mean arrival ``rec_data``, ``rec_valid``
AHB-Lite  in   ``fab_clk``    10.0     0.0      mean arrival ``ahb_hsel``, ``ahb_haddr``,
                                                             ``ahb_htrans``, ``ahb_hwrite``,
                                                             ``ahb_hsize``, ``ahb_hwdata``,
                                                             ``ahb_hready``
AHB-Lite  out  ``fab_clk``    9.0      0.0      mean arrival ``ahb_hrdata``, ``ahb_hreadyout``,
                                                             ``ahb_hresp``
scan      in   ``core_clk``   3.34     0.0      mean arrival ``scan_in``, ``scan_en``,
                                                             ``test_mode``
scan      out  ``core_clk``   3.34     0.0      mean arrival ``scan_out``
resets    in   none           8.0      none     port pin     ``core_rst_n``, ``fab_rst_n``
========= ==== ============== ======== ======== ============ ====================================

The scan ports have no functional clock, so ``core_clk`` budgets them at about 40% of its period, and
``scan_en`` and ``test_mode`` are held at 0 by case analysis. The resets are bounded at 8.0 ns from the
pin to the first register without clock latency, and have no hold check, because their release is
resynchronized inside.

In shift (``constraints/shift.sdc``) the test clock has a 40.0 ns period on all six clock ports, and
every other input and output gets 16.0 ns max and 0.0 ns min against its mean arrival, which is 40% of
the period. ``scan_en``, ``test_mode``, ``core_rst_n`` and ``fab_rst_n`` are held at 1 by case
analysis.

In both mode files every input is driven by ``sg13g2_buf_4``, every output is loaded with 10 fF and
timing carries 5% on-chip variation derates. The integration constraints among the hand-off views
hold the budgets, case values and port environment of each mode for timing at the chip level.

Left to the chip
----------------

The block leaves these to the chip:

- TopMetal2 over the whole block, for the chip grid. Its straps must cross ours at least as densely as
  the IR-drop figure above assumes.
- The IR budget between the chip's pads and the crossings, which is 3% less the block's own drop on
  each rail.
- The DMA block's timing of ``rec_ready``, which must reach the block's pin within 3.7 ns of the
  ``core_clk`` edge, while ``rec_valid`` may reach the DMA block as late as 4.633 ns after that edge
  (8.333 ns less 3.7 ns). The DMA block therefore can't form ``rec_ready`` from ``rec_valid`` in the
  same cycle, and must drive it from a register.
- The alignment of each lane's data to its strobe at the block's pins, which the compare array owns.
- Clock balancing with the insertion delays above, and one test clock to all six clock pins in shift.

Lane windows
------------

The lane window check of the project times each lane's inputs against the lane strobe on the final
database of the ninth build of run ``18_clock_guides``, with ``constraints/func.sdc`` and the extracted
parasitics scaled to each corner. Earliest and latest are the strobe's arrivals at the lane's ten
capture flops, and skew is the spread of their late arrivals. Insertion is the latest arrival at any of
the lane's 100 strobe flops. The margins are the worst setup and hold slack from the lane's pins with
the lane budgets above. Every lane meets its window, the 0.8 ns insertion and the 0.15 ns skew at both
corners.

==== ====== ============= =========== ========= ============== ================= ================
lane corner earliest (ns) latest (ns) skew (ns) insertion (ns) setup margin (ns) hold margin (ns)
==== ====== ============= =========== ========= ============== ================= ================
0    slow   0.396         0.458       0.002     0.465          0.646             0.811
1    slow   0.400         0.467       0.006     0.475          0.651             0.802
2    slow   0.394         0.457       0.003     0.464          0.645             0.811
3    slow   0.399         0.464       0.004     0.468          0.648             0.804
0    fast   0.166         0.198       0.004     0.203          0.691             0.884
1    fast   0.168         0.199       0.003     0.210          0.692             0.883
2    fast   0.167         0.197       0.003     0.204          0.691             0.884
3    fast   0.170         0.202       0.004     0.204          0.693             0.880
==== ====== ============= =========== ========= ============== ================= ================
