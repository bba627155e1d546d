FCE specification
=================

The fail-signature capture engine (FCE) turns the fail bits of 32 scan channels into records that name a
scan chain and a cell. The compare array delivers the channels as four lanes of eight, each on its own
forwarded strobe clock. The FCE counts shift cycles and patterns per lane, looks up which chains feed each
failing channel in a compactor table, merges the four lanes in (pattern, cycle) order, collapses candidates
that several channels report for the same cell into one record with a hit count, and streams 64-bit records
to the DMA block. It is one flat block in IHP SG13G2, a 4:1 strip between the compare array (north) and the
DMA block (south), with ten SRAM macros. Ports and registers are in the FCE interface document.

Data flow
---------

.. code-block:: text

   lane n pins --stb_clk<n>--> lane_receiver --Gray FIFO--> fail_extractor --> fail_bank (512x32)
                                                                                   |
   ordered_merge <--credit-controlled path-- compactor_expander <-- table (64x64) -+
        |
        v
   dedup_window --> record_writer (2 x 512x32) --> rec_data / rec_valid / rec_ready
   ahb_slave (fab_clk) <--handshake--> register_bridge (core_clk): registers, ranges, tables, counters

Every unit after the lane FIFO runs on ``core_clk`` (120 MHz). A lane shifts at up to 100 MHz, so a lane
delivers at most 0.83 words per core cycle and each core unit handles one word, group or record a cycle.

Keys
----

A key is 30 bits, {pattern[15:0], cycle[13:0]}: the pattern number and the shift cycle within the pattern.
Keys compare by serial-number arithmetic: key ``a`` is older than ``b`` when the 30-bit difference
``a - b`` has its top bit set. A pattern count that wraps therefore keeps its order, as long as the lanes
stay within half the key space of each other. ``K - 1`` is the plain 30-bit decrement, so (7, 0) - 1 is
(6, 16383).

After a core reset each lane's pattern counter is 16'hFFFF and its cycle counter 14'h3FFF, so the lane's
last key is the all-ones key, which is older than (0, 0). The first word with ``start`` set begins pattern 0.
Words that arrive before a lane's first ``start`` belong to no pattern and are discarded without being
counted.

Lane receiver and FIFO
----------------------

The receiver captures ``lane<n>_fail[7:0]``, ``lane<n>_valid`` and ``lane<n>_start`` on every rising edge of
``stb_clk<n>`` in a capture register at the pins. On the next strobe edge a captured word with valid set is
written into an 8-entry FIFO as {start, fail[7:0]}. Every valid word is written, including words with no
failing channel, because each one is a shift cycle that must be counted. The FIFO storage and write pointer
are in the strobe domain. The write pointer crosses to ``core_clk`` and the read pointer back, as 4-bit Gray
codes through two-stage synchronizers. The core reads a word only after the synchronized write pointer shows
it, so the storage flops are stable while they are read.

The core reads one word a cycle, faster than any lane writes. The FIFO fills only while the core is in
reset, or for one cycle after a lane enable, while the extractor writes the enable's marker. A word that finds the FIFO full is dropped and sets the lane's sticky ``fifo_overflow`` status, which only a core reset clears. The dropped word
is not counted and sets no lost flag, so the lane's later keys are unreliable until a core reset. The FIFO
never overflows when every pattern is at least two shift cycles long.

The lane domain's reset comes from ``core_rst_n`` through a reset synchronizer on ``stb_clk<n>``, so it
asserts at once and releases on the second strobe edge after ``core_rst_n`` rises. The released lane reset
is synchronized back to the core and shows as ``STATUS.lane_ready[n]``. While the lane is in reset the
capture register and FIFO are cleared and words are lost uncounted.

Fail extractor
--------------

The extractor reads the lane FIFO and keeps the lane's pattern and cycle counters. For each word read:

- with ``start`` set, the pattern counter increments, the cycle counter becomes 0 and a pattern marker is
  due;
- otherwise the cycle counter increments. It saturates at 16383 and sets the sticky ``cycle_overflow``
  error, because a wrapped cycle would break the key order.

The key of the word just read becomes the lane's *last key*. A start word's marker carries the word's fail
mask, so a failing start word takes one bank write like any other word. Any other fail word is written in
the cycle after it is read. A fail word that finds the marker of a lane enable still due waits one cycle,
while the marker is written, and one that finds a marker held back by a full bank is dropped (see
Overflow). Words with a zero mask are counted and go no further.

Fail bank words are 32 bits, in two kinds:

============ ============================ ==================================================
bits         fail word                    pattern marker
============ ============================ ==================================================
31           0                            1
30           ``lost``                     ``lost``
29           0                            ``next``
28:24        0                            0
23:22        0                            pattern[15:14]
21:16        cycle[13:8]                  pattern[13:8]
15:8         cycle[7:0]                   pattern[7:0]
7:0          mask[7:0]                    mask[7:0] of the start word, 0 if it has no fail
============ ============================ ==================================================

``lost`` is set on the first word stored after one or more words of the lane were dropped. A marker with a
non-zero mask stands for the start word's fails at cycle 0 as well. ``next`` is set on such a marker when its
pattern follows the pattern of the lane's previous marker by one.

Overflow. When the bank is full, a fail word is dropped and counted in ``LOST[n]``, and the next stored word
carries ``lost``. A marker is never dropped: when it can't be written it stays due, holding the newest
pattern number if another pattern starts meanwhile, and every fail word is dropped (and counted) until the
marker is stored. This includes the fail word in hand in the cycle in which the marker takes the free bank
word, so the extractor reads one FIFO word a cycle also while the bank is full. A start word whose fails are dropped this way leaves a marker with a zero mask. Fails
stored after an overflow therefore always carry their own pattern. Only the dropped
words are missing from the output.

Lane enable. While ``CTRL.lane_enable[n]`` is 0 the extractor still reads and counts the lane's words but
writes nothing to the bank. When the lane is enabled again, a marker with the current pattern is written at
once. Words already in the bank, the expander and the head buffer are still expanded and merged in order.

Fail bank
---------

The bank is a circular buffer of 512 words around one two-port 512x32 macro: writes on port A, reads on port
B. The macro's read data goes straight into a register at the macro's pins, with no gate in between. A word
that the bank reads takes two cycles to reach that register. When the bank is empty and the expander is
ready, a written word bypasses the macro and reaches the expander in the next cycle. The bank reports
``full`` one word early enough that the extractor never writes into a full macro.

Compactor expander
------------------

The expander reads the bank in order. A marker sets the lane's current pattern and its compaction mode, which
is looked up in the pattern-to-mode ranges: the mode of the highest-numbered enabled range whose
``first_pattern`` is at most the pattern (unsigned compare), else mode 0. The ranges are read at each marker
(one cycle earlier for a marker with fails, see below), so a change takes effect at the next pattern.

For a fail word the expander takes the failing channels one a cycle, lowest channel first, reads the
compactor table at address {mode[2:0], channel[2:0]} and forms one candidate group per channel. A table entry
holds three slots in bits 62:0:

================ =====================================================
bits             slot s (s = 0, 1, 2)
================ =====================================================
21s+20           valid
21s+19 to 21s+14 chain[5:0]
21s+13 to 21s    pad offset[13:0]
================ =====================================================

For each valid slot the cell is ``cycle - pad_offset``. A slot whose pad offset is larger than the cycle
points at a pad shift before the chain's first cell and is dropped. A group with no valid slot left is not
sent, but still counts as expanded.

A marker with a non-zero mask is expanded like a fail word at cycle 0 of its pattern, from the same bank
word and in the same cycles, so a failing start word costs the expander no cycle of its own. To keep the
range compare out of the table's address path, the expander looks up the mode of the pattern after its
current one a cycle ahead, and a marker with ``next`` set uses it. A marker with fails but without
``next`` (after an overflow or a lane enable), or one that comes in the cycle after the previous marker,
sets the pattern and mode first and is expanded from the next cycle.

Until its first marker the expander holds pattern 65535 and mode 0, although no fail word can come before
a marker.

A candidate group is {key[29:0], lane[1:0], channel[2:0], lost, three slots of (valid, chain[5:0],
cell[13:0])}, 99 bits. ``lost`` is set on every group of a fail word or marker that carries ``lost``, and
on every group of the lane's first fail word after a marker without fails that carries it. The table is single-ported and
shared with the register bridge. A bridge access always wins and takes one core cycle, so the expander waits
one cycle for each table access from AHB.

Transport and progress key
~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups travel to the merge over a pipelined path with two register stages, under credit control: the
expander starts with one credit per head buffer entry (6) and the merge returns a credit for each group it
pops, over two more register stages. Beside the group, every beat carries the lane's progress key ``P`` and
an ``idle`` flag.

``P`` means that every group of the lane with a key up to and including ``P`` has been delivered to the
head buffer. It is formed at the expander side of the bank, each cycle:

- When the extractor (including a marker or fail word it is about to write), the bank (including its read
  pipeline, output register and bypass) and the expander hold no word, ``P`` is the extractor's last key.
- Otherwise ``P`` is one less than the key of the oldest word still held. That word is the one in the
  expander if there is one, else the word at the bank's output. A marker's key is (pattern, 0).
- When the oldest held word is not yet visible at the bank's output, ``P`` keeps its value.

``P`` never moves back. It travels behind the lane's groups on the same path, so it never overtakes them,
and it moves on through shift cycles with no fails. ``idle`` is set when the lane is disabled and holds no
word anywhere up to the head buffer.

A fail word read from the FIFO with key K is written in the next cycle, inside its marker for a start word,
or one cycle later behind a lane enable's marker. The extractor holds the word until then, so ``P``
stays below K until the word's last group has left the expander. This holds for a marker with fails too,
whose key is (pattern, 0).

Ordered merge
-------------

The merge keeps, for each lane, a head buffer of 6 groups (one more than the credit round trip of 5 cycles)
and the lane's latest ``P``. Let K be the oldest key among the heads, with the lowest lane number on equal
keys, and m its lane. The merge pops lane m's head when every other lane j that is enabled, not idle or
holding a head either has a head with a key newer than K, or an equal key and j > m, or has ``P`` at or past
K. Otherwise it waits, and ``STATUS.waiting[j]`` shows each lane j that it is waiting for. The pick is a
one-cycle loop, because the popped lane's next head must take part in the next cycle's pick. We keep the
30-bit compares out of that loop: each head buffer holds its head and its next entry in registers, and the
compare results for both (head against head, next against the other heads, progress against head and next) are
computed a cycle ahead and registered. The loop is then the pick over registered bits, the pop, and the choice
of the new head's bits.

The merge also tells the window how far every lane has got: ``closed_key`` is the oldest, over the lanes
that are enabled, not idle or holding a head, of (head key - 1) for a lane with a head, else ``P``. No lane
can deliver a group with a key at or before ``closed_key`` any more. With every lane disabled and idle,
everything is closed.

Dedup window
------------

The window collapses equal candidates of one key into records. It holds a pool of ``2 * DEDUP_ENTRIES``
entries. Each entry holds {key, chain, cell, hit count, lane mask, lost, split} and belongs to one window.
The open window gathers the candidates of one key:

- Each valid slot of an incoming group is compared with every entry of the open window and with the earlier
  slots of the same group. A match adds one to the entry's hit count (saturating at 127), ORs the group's
  lane into the lane mask and ORs ``lost``.
- A slot that matches nothing takes a free entry, with a hit count of 1.
- A group with a newer key closes the open window and opens a new one.
- When ``closed_key`` reaches the open window's key, the window closes without any newer group, so the last
  window of a test closes too.
- A window holds at most ``DEDUP_ENTRIES`` entries. A group whose new candidates do not fit closes the window
  (a split) and opens another for the same key, which costs at most one extra cycle. The whole group then goes
  into the new window, even its candidates that matched the closed one, so a cell can give two records for one
  key. Every record of a split key has ``split`` set, in both windows.

Closed entries drain one a cycle to the record writer, in the order in which they were taken, so records
leave in key order, and within a key in the order the window took them. A new window takes entries as they
drain. When no entry is free, the window stops taking groups until one drains. The pool rather than two
fixed banks keeps uneven windows at full rate. With fixed banks, windows alternating between 16 candidates
and 1 candidate drain at about half a record a cycle, because each short window must wait for a whole bank.

Record format
~~~~~~~~~~~~~

======= ==================== ====================================================
bits    field                meaning
======= ==================== ====================================================
63:48   pattern[15:0]        pattern of the key
47:34   cycle[13:0]          shift cycle of the key
33:28   chain[5:0]           scan chain
27:14   cell[13:0]           cell in the chain, counted from scan-in
13:7    hits[6:0]            candidates merged into the record, saturating at 127
6:3     lanes[3:0]           lanes that reported the cell
2       split                the key's candidates did not fit one window
1       lost                 some fail word of a reporting lane was lost before this one
0       0                    reserved
======= ==================== ====================================================

Record writer
-------------

The writer formats records into the record buffer, two two-port 512x32 macros holding the low and the high
words of 512 records, and drives ``rec_data`` and ``rec_valid`` from an output register. When the buffer is
empty a record bypasses it and goes straight to the output register. The buffer's read data is registered
at the macros before any multiplexer. When the buffer is full the window stops draining. ``rec_valid`` and
``rec_data`` hold until ``rec_ready`` is seen high at a ``core_clk`` edge.

The writer also keeps the ``STALLS`` count, the number of core cycles in which ``rec_valid`` is high and
``rec_ready`` low. It is a saturating 32-bit counter that ``CTRL.clear`` zeroes like the others. An answer
register beside it copies the count every cycle, and the register bridge reads that register rather than the
counter.

Register bridge and AHB slave
-----------------------------

The AHB-Lite slave runs on ``fab_clk``. Every access crosses to the core domain by a four-phase request and
acknowledge handshake, and ``ahb_hreadyout`` is low until it completes. The address, write data and write
flag of a request are held in fab flops without reset. They are loaded only when no request is active and
the synchronized acknowledge is low, also after a fab reset, so the core never samples them while they
change. The register bridge decodes the address in the core domain, performs the access and returns the read
data (held in core flops) and an error flag with the acknowledge. Registers, ranges, tables and counters all
live in the core domain.

A table access from AHB is one 32-bit half of a 64-bit entry, written with the macro's bit mask. It takes the
table for one core cycle ahead of the expander.

The answer sources that lie across the strip are registered once before the read select, so that no path
into the answer registers crosses the strip twice. The ``STATUS`` bits and the FIFO overflow flags of
``ERROR`` are registered on every core cycle, so a read returns them as they were one cycle before the
request was taken. The ``STALLS`` answer register in the record writer plays the same part, so its reads
are one cycle late too. Each table's read word is registered in the bridge when its lane reports the access
done, and the access finishes one core cycle later. ``CTRL.lane_enable`` is held in three copies with the
same data and gate enable, one read back, one beside each lane and one beside the merge.

Resets
------

======================== ======================================================================
event                    effect
======================== ======================================================================
``core_rst_n`` low       The core domain resets at once: counters, registers, ranges, pipelines and
                         every buffer pointer (table and buffer contents stay). The registers whose
                         outputs reach a compactor table's enables or address reset at the next
                         ``core_clk`` edge instead, so those pins change only at clock edges and a table
                         write in that cycle lands whole or not at all. Each lane domain resets through
                         its own synchronizer. ``rec_valid`` is low, lane words are dropped uncounted and
                         every AHB access gets an ERROR response.
``core_rst_n`` rises     The core leaves reset on the second ``core_clk`` edge. A lane leaves reset on
                         the second edge of its own strobe, so each strobe must run at least four cycles
                         with valid low after ``core_rst_n`` rises (FCE integration notes). A word that
                         arrives earlier may be lost, and with it a ``start``.
``fab_rst_n`` low        The fab domain resets alone. An access in progress is dropped at the AHB side.
                         A core access already requested still completes in the core, exactly once.
``fab_rst_n`` rises      The fab domain leaves reset on the second ``fab_clk`` edge. Until then the
                         slave holds ``ahb_hreadyout`` high and ignores transfers, as AHB-Lite asks of
                         a slave in reset, so masters must start at least two ``fab_clk`` cycles after
                         ``fab_rst_n`` rises. The slave loads no request to the core in the first
                         seven ``fab_clk`` cycles after the release, so the first transfer waits until
                         the acknowledge of any dropped access has fallen. Seven cycles at 50 MHz
                         cover the longest core access (a table read, about eight ``core_clk`` cycles
                         at 120 MHz) and both acknowledge synchronizer stages.
======================== ======================================================================

A word is captured on one strobe edge and written to the FIFO on the next, so each strobe must also run at
least four cycles with valid low after the last valid word. If a strobe stops right after its last word, that
word stays in the capture register until the strobe runs again.

Test
----

In scan shift every flop is a scan flop, stitched into 8 chains balanced within 10% after global placement,
with a lockup latch where a chain passes from one clock tree to another. ``test_mode`` makes every reset
synchronizer output follow its reset pin and holds every clock gate's test enable, so that scan controls
both. ``scan_in[7:0]`` and ``scan_out[7:0]`` are connected by the flow, and the RTL ties ``scan_out`` low.

In shift all six clock ports carry one test clock, so the functional paths from the short lane and fab
trees into core flops become paths inside one clock, and they would need hold delay that only shift can
see. The shift constraints drop the hold check, and only the hold check, on three groups of them: the first
synchronizer stages, the FIFO words into the extractors and the held AHB request into the bridge. These
paths are never captured in shift. Each endpoint is the D pin of a scan flop or the GATE pin of a clock
gate. The kit's scan flop takes ``(SCE & SCD) | (!SCE & D)`` at its clock edge, and every SCE is driven by
``scan_en``, which is 1 for the whole shift, so D is never sampled. The clock gate passes its clock while
its SCE (``test_mode``) is 1, whatever GATE holds. The scan shift check runs the stitched netlist with
``scan_en`` high and shows every chain shifting exactly its length, and the setup checks of these paths
stay in place.

The tester holds both resets inactive for the whole shift, and the shift constraints set them so by case
analysis. With ``test_mode`` high a reset reaches every flop's reset pin straight from its port, so a
switching reset would be timed against all three clock trees at once.

Latency
-------

Latency is counted in core cycles from the ``stb_clk`` edge that captures a lane word to ``rec_valid`` at the
port, for a lone fail word with no contention and the worst clock phase. The target is 20 cycles, and it
counts to the word's first record. A word with several failing channels sends its further records one a
cycle after the first, and the testbench prints the latency to the last record as well.

============================================ ======== =========================================================
step                                         cycles   note
============================================ ======== =========================================================
FIFO write and write pointer synchronizer    4.2      one strobe edge to write (1.2 core cycles), the Gray
                                                      pointer through two core stages, worst phase
FIFO read and extractor                      1
fail bank                                    0        bypass when the bank is empty (2 through the macro)
table read                                   2        address register, macro, read register at the macro
cell compute                                 1
transport                                    2        expander output register and one pipe stage
head buffer and pick                         2
window insert and close                      1
record bypass and output                     2
wait for the other lanes' progress           1.2      their strobes are asynchronous
total, one failing channel                   16.4
============================================ ======== =========================================================

Each further failing channel of the same word adds one cycle, because the expander reads one table entry a
cycle and the window closes only after the word's last group. A word with three failing channels therefore
takes about 18.4 cycles. Both bypasses are needed to keep that margin, and the latency run of the testbench
measures the real figure.

A failing start word takes the same steps, since its marker carries its fails. Its key is (pattern, 0),
so the merge also waits until every other lane's progress has passed that key, which for a lane that is
still in the previous pattern means until that lane's own start marker has passed its bank and expander.
When the other strobes lag, a failing start word's first record therefore comes later, by about one
cycle for each core period of lag beyond 8 ns. The grade's latency testbench (``tests/grade/latency_tb.sv``
with ``+core_period=8.333``, on revision 03) gives these worst figures, in core cycles from capture:

=================== ============== ============== ======================
other strobes       one channel    three channels three channels, last
=================== ============== ============== ======================
mid-pattern word    15.19          17.19          19.19
start word, in step 15.19          17.19          19.19
start word, 9.9 ns  15.38          17.38          19.38
start word, 15.0 ns 15.99          17.99          19.99
start word, 22.4 ns 16.88          18.88          20.88
=================== ============== ============== ======================

A mid-pattern word's figures are the same at every lag. Revisions 01 and 02 write a failing start word as
a marker and then a fail word, so it takes one cycle more with the strobes in step (16.19 and 18.19
cycles, 20.19 to the last record).

Throughput
----------

All four lanes shifting at 100 MHz give at most 3.33 words per core cycle, but every unit after the merge
handles one group or record a cycle, which is the requirement. A shift cycle with more distinct candidates
than ``DEDUP_ENTRIES`` costs at most one extra cycle per window. The head buffers are one entry deeper than
the credit round trip (expander output register, pipe stage, head buffer write, pop, two credit stages), so a
backlog on a single lane still drains at one group a cycle. Fail banks absorb bursts and lane-to-lane skew:
512 words at the full rate of one lane cover about 6 us of fails that the merge can't take.

Clocks and floorplan
--------------------

``core_clk`` enters at the east edge and drives about 90% of the flops and all ten macros. Its tree is a
buffered trunk along the central channel to the middle of the strip, two equal branches west and east, and
leaf trees under taps in each lane region, the centre and the register file (insertion 3.0 ns or less, skew
0.6 ns or less). Each SRAM hangs on the same leaf buffers as its read register. Each ``stb_clk<n>`` enters in
the middle of lane n's pins and drives only its receiver (about 110 flops), with insertion 0.8 ns or less
and 0.15 ns or less of skew over the capture flops. ``fab_clk`` enters at the west edge and stays local to
the AHB slave. In shift one test clock reaches every clock port, and the port budgets count from the mean
arrival at the registers, which the core tree sets. The repair after routing therefore adds buffers at the
``fab_clk`` pin until the fab tree arrives within 0.3 ns of the core tree's mean at the slow corner, so that
the AHB outputs hold against the test clock. In functional mode the AHB budgets count from the fab tree
itself, so they do not move.

The core tree is built by ``flow/clock_trunk.tcl`` before the tree builder runs. Four buffers carry the clock
from the east pin to the middle of the strip at y = 400 um, about 640 um apart. From there the branches
split west and east, then once per quarter and once per eighth, so that every eighth of the strip sees
the same wire length and buffer count. Under each eighth's node the flops, the clock gates and each SRAM
with its read registers leave on buffers of their own, and the tree builder then grows leaf trees only
under these taps and under the gated clocks. Each SRAM group is padded to three buffers below its node so
that it arrives with the flops. Every tap, gate copy and gate driver serves registers on one side of the
table row only, since a leaf net with sinks on both sides detoured up to a millimetre round a table. Each
eighth has a south tap on the trunk and a north tap in the gap between tables nearest to it, and the
node net crosses the row there. A clock gate whose registers spread over more than 600 um, or lie on both
sides of the row, gets a copy in each eighth and side that holds at least four of them, because a single
gated tree across the strip arrived about 0.6 ns late with 0.6 ns of slew. Gates with 64 or more
registers hang one level higher, on the quarter node, since their own trees are a level deeper. No group
of registers gets a deliberate clock offset.

The block's supply pins are TopMetal1 straps (2.2 um at a 75.6 um pitch), fed from the chip grid on
TopMetal2, with Metal1 rails under the rows. Over each SRAM, Metal5 straps (2.0 um at a 25 um pitch) cross
the macro's upright Metal4 supply bars and join the TopMetal1 straps. Signals route on Metal2 to TopMetal1,
with TopMetal1 tracks at its own 3.28 um pitch. Metal4 is kept off the SRAMs, whose supply bars leave only
narrow gaps.

The plan estimated the strip at 3,665 x 916 um. At RTL freeze the outline was derived from the stitched scan
netlist instead (see Sizing) and is 3,872.64 x 967.68 um. Fail banks sit on the north edge at the outer side of each quarter, with the lane's
receiver in the gap beside the bank, right under its pins. The compactor tables form a row under the banks
with their pins facing north, and the lane logic sits in the 165 um channel between bank and table. Lane 0's
table is centred in its quarter, which leaves a 92 um channel along the west edge for the register file's
nets to the lane. The
central channel (about 245 um) carries the lane buses to the merge and window in the centre, and holds the
register file and AHB slave at the west end and the clock entry and scan ports at the east end. The record
buffers sit on the south edge either side of the south pins.

The SRAM read paths are the tightest in the design. At the slow corner the two-port 512x32 has 6.6 ns from
clock to output, which leaves about 0.8 ns of the 8.333 ns cycle after 5% derate, 0.25 ns uncertainty and
the scan flop's setup, so the read data goes straight into a register at the macro. The 64x64 table has 5.2 ns
and leaves about 2.3 ns.

Sizing
------

The dedup window was planned at ``DEDUP_ENTRIES`` = 16 and may be set from 12 to 24. Trial synthesis gave
62,540 cells as placed at 16, against the planned 31,000, and every allowed size stays far above the plan,
so the window is set to 12, the size nearest it. With the tie cells shared by location, the 12-entry design
places about 52,500 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 20c572e. The stitched scan netlist of that RTL has 50,342 cells of 881,437 um2
besides the ten macros of 1,105,857 um2. At 53% utilization and 4:1 that gives a core of 3,873 x 968 um,
rounded to whole rows and sites as 3,872.64 x 967.68 um, so the die is 3,747,476 um2. The floorplan script
holds these figures. A later RTL change needs a reason from a report, a review finding or a failing test.

As built
~~~~~~~~

The ninth build of the closure work (``runs/18_clock_guides.rst``) places 52,697 cells, 8,126 of
them flops, at 54.0% utilization, and ends at 59.7% with the tree, repair buffers, diodes and fab clock
delay; the sign-off command passes it. The table row spans y = 518.55 to 582.91 um with gaps at x = 45.9,
922.2, 1,936.3 and 2,996.3 um, and the core tree has a south and a north buffer under each eighth's node,
with gates at the centre of their registers and early leaves padded. Clock nets that global routing sent
round the table row get a straight TopMetal1 spine before detailed routing. At the slow corner on the
corner-scaled extraction the core registers and macros arrive between 2.339 and 2.699 ns, so the tree
meets its targets of 3.0 ns insertion and 0.6 ns skew (skew 0.360 ns). Each strobe tree reaches its
lane's flops within 0.475 ns with 0.006 ns of capture skew. Routing keeps 35% of Metal2 and 60% of
Metal3, every track of Metal4 and Metal5, and TopMetal1 at 60% over the tables for signal nets. It used
5.59 m of wire.

The 133 MHz grade
-----------------

Release 1.3 is a faster grade of the block for the next product: revision 02's RTL with ``core_clk`` at
7.5 ns, laid out afresh from synthesis on release 1.2's outline, ports, pins and pin order, so that the chip
only swaps the views. The strobes stay at 10 ns, ``fab_clk`` at 20 ns and the scan shift at 40 ns, and every
port budget keeps its figure in ns. The core clock keeps 0.25 ns of setup uncertainty (3% of 7.5 ns would be
0.225 ns, below the floor of the specification's limits) and 0.05 ns for hold, and its tree keeps the 3.0 ns
insertion and 0.6 ns skew targets over every core register and macro. The constraints are the release's
``constraints/func.sdc``, which takes the core period, the scan port budget and the crossing bounds from
``CORE_PERIOD``, ``SCAN_PORT_DELAY``, ``CROSSING_BOUND`` and ``POINTER_BOUND``. Left unset they give the
release's figures, so the release reads its constraints exactly as before.

The budgets at 7.5 ns, slow corner with 5% derates, are these:

======================================= ================================================================
path                                    budget at 7.5 ns
======================================= ================================================================
two-port 512x32 read into its register  clock to ``B_DOUT`` 6.59 to 6.63 ns, 6.93 ns derated. With
                                        0.25 ns uncertainty and 0.30 to 0.35 ns scan flop setup that
                                        leaves -0.02 to +0.02 ns, so the read registers are clocked
                                        about 0.3 ns after their macro
stage after a read register             7.2 ns (bypass multiplexer, record queue)
64x64 table read                        5.2 ns, 5.45 ns derated, about 1.5 ns left
south port (``rec_*``)                  3.7 ns outside, so 3.55 ns inside the block
``scan_en``, ``test_mode``, scan ports  40% of the period, 3.0 ns
resets                                  ``set_max_delay`` 7.0 ns from the pin, no hold check
Gray pointer bits, both ways            ``set_max_delay`` 3.5 ns (half the core period)
FIFO words, AHB handshake               ``set_max_delay`` 7.0 ns
lanes, AHB-Lite                         unchanged (strobe and ``fab_clk`` budgets)
======================================= ================================================================

A release path with less than 0.833 ns of slack at 8.333 ns misses at 7.5 ns unless it changes. The read
registers give the time that the two-port reads need, so the paths into the macros' enables keep theirs,
and the scan paths into the late read registers are repaired for hold in both modes. Out of a macro into
its late read register, hold keeps more than 2 ns at the fast corner (2.39 ns clock to output). Each read
register is placed just outside the macro's halo in front of its ``B_DOUT`` pin, with no buffer between
the two. The tree is the release's, with the read registers of each two-port macro moved onto buffers of
their own until their clock arrives late enough after the macro's at the slow corner: 0.3 ns for the
record buffers, whose registers feed the short stage above, and 0.15 ns for the fail banks, whose word
feeds the expander's range compare and progress key and so can give only what the read needs (about
0.1 ns).

The crossing bounds of the releases are looser. At 8.0 ns with ``-ignore_clock_latency``, 0.6 ns of core
tree spread and a few tenths on the lane side let the older of two Gray pointer changes arrive more than
one core period late. The grade bounds the pointer bits at half its period instead, and the FIFO words,
the handshake and the resets at 7.0 ns.

Latency grows only in the two steps from strobe to core, where one strobe period is 1.33 core cycles at
7.5 ns instead of 1.2. The budget becomes 16.7 cycles for one failing channel and 18.7 for three, counted as
above from a lone word's capture to its first record for the worst strobe phase. One register stage on a
word's path would leave 0.3 cycles, so none is added there, and long paths on the word path are closed by
placement, logic and the clock schedule. Status, counter and answer paths may take extra stages, since no
latency counts on them. A word's own records leave one a cycle, so the last record of a word with three
failing channels comes two cycles after its first. Throughput needs at least 1.33 distinct records per
shift cycle from the four lanes while a rate is measured, with the fail banks below 512 words. Power scales
with the clock, to about 64.5 mW at the workload's activity, and IR drop stays far under 3%.

At 7.5 ns the revision 02 testbench measures a worst latency of 17.13 cycles to a word's first record and
19.13 to its last (sign-off ``bench``, ``signoff/fce_133.toml``). The grade's own latency testbench
(``tests/grade/latency_tb.sv``) sweeps the failing lane's capture over the core period with the other
strobes in step and 5.0, 9.9, 15.0 and 22.4 ns behind. On revision 03 its worst first record of a
mid-pattern word comes 15.33 cycles after capture for one failing channel and 17.33 for three, and the
three-channel word's last record 19.33 cycles after capture, at every lag, because the other lanes'
progress keys reach the merge about three core cycles ahead of the word's groups for any lag under
22.5 ns. A failing start word gives the same figures with the strobes in step, 15.65 and 17.65 (19.65)
at 9.9 ns, 16.33 and 18.33 (20.33) at 15.0 ns and 17.31 and 19.31 (21.31) at 22.4 ns, for the reason
given under Latency. On revision 02 a failing start word takes 16.33 and 18.33 (20.33) cycles with the
strobes in step. Each stretch of the
workload offers 4.0 to 6.4 distinct records per shift cycle (``grade/workload_rate.py``).

Revisions
---------

============ ========== ================ ============== ==================================================
release      revision   ``ID``           ``core_clk``   layout
============ ========== ================ ============== ==================================================
1.1          01         32'h4643_4501    120 MHz        from synthesis (As built)
1.2          02         32'h4643_4502    120 MHz        ECO 1 on release 1.1's database
1.3          02         32'h4643_4502    133 MHz        from synthesis (The 133 MHz grade)
1.4          03         32'h4643_4503    120 MHz        from synthesis, with the closure rounds after routing
1.5          03         32'h4643_4503    133 MHz        from synthesis, with the grade's settings
============ ========== ================ ============== ==================================================

Revision 02 adds the ``STALLS`` register at 0x038 and the new ``ID``. Revision 03 changes three things in the
lane path and the table ports, and nothing at the ports, in the register map or in the budgets:

- A failing start word takes one fail bank word, a marker that carries its mask, and no expander cycle of
  its own. In revisions 01 and 02 it took a marker and a fail word, written one after the other, and an
  expander cycle for each, so back-to-back patterns of two to four shift cycles whose start words fail
  overflow the lane FIFO, and the words it drops move the lane's later keys.
- A fail word that meets a marker held back by a full bank is dropped and counted in the cycle in which
  the marker is stored. In revisions 01 and 02 it held the FIFO read for that cycle, so a lane whose bank
  is full overflows its FIFO with patterns of two or more shift cycles.
- The registers whose outputs reach a compactor table's enables or address take the core reset at a clock
  edge. In revisions 01 and 02 they reset at once, so a ``core_rst_n`` that falls just before a
  ``core_clk`` edge can change those pins inside the macro's setup and hold window and write a table half
  into another entry.

Releases 1.1, 1.2 and 1.3 therefore carry both faults. All five releases share the outline, ports, pins and
pin order. The figures under As built are those of release 1.1. The released RTL stays as it is, and
revisions 02 and 03 are patches that make applies to a copy, so that make can still rebuild release 1.1's
database.
