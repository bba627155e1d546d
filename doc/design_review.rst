Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, given only the requirements and
the plan. Each finding below is a failing case that they worked through. Cases R1 to R9 come from the first
review and S1 to S4 from a second reading of the plan. A1 comes from the review of the registered answer
path in the register bridge, which has its own section below. G1 to G5 come from the review of the 133 MHz grade,
given the requirements and the whole plan, which worked the budgets and limits at 7.5 ns against the kit's
Liberty figures. The last column names the testbench run or
the flow run that would fail if the fault were there, and says so where no such test exists yet.

========= ======== ================================================ ======================================== ==================================
finding   severity failing case                                     fix                                      covered by
========= ======== ================================================ ======================================== ==================================
R1        serious  The progress key was the extractor's last key,   The progress key P is formed at the      ``skew`` (multi-channel word on one
                   but the bank holds only markers and non-zero     expander side of the bank and travels    lane, newer keys on another),
                   words. Lane 0's lone fail waited about 1,190     behind the lane's groups.                ``latency`` (clean lanes beside a
                   cycles for the next marker, or overtook a                                                 failing one)
                   multi-channel word and split one cell into two
                   records.
R2        serious  A fail on the last shift cycle of a test never   The window also closes when every        every run drains all records with
                   closed its window.                               enabled lane has P at or past its key.   the lanes still enabled
R3        serious  A strobe that stops after its last valid edge    Integration rule: four strobe cycles     ``skew`` (strobe stopped after the
                   leaves that word in the capture register.        with valid low after the last word.      last word, then after four cycles)
R4        serious  ``core_rst_n`` rises while a strobe is stopped,  Integration rule: four strobe cycles     ``core_reset`` (one strobe stopped
                   the lane misses its first start and its pattern  after reset release, and                 at release)
                   count trails by one.                             ``STATUS.lane_ready``.
R5        serious  Head buffers of 4 entries drained a one-lane     Head buffers one entry deeper than the   ``workload`` (backlog on one lane,
                   backlog at 0.67 to 0.8 records a cycle.          credit round trip (6).                   one chain per table entry)
R6        serious  A 110 um lane channel left 30 um for 42,000 um2  Lane channel 165 um, central channel     placement runs ``03_lane_blocks`` and
                   of lane logic.                                   245 um, core sized from the scan         ``07_lane_channel`` (congestion in
                                                                    netlist.                                 lane 1's channel, and the picture)
R7        minor    A gate between an SRAM output and its register   No gate before the read register,        placed timing of every SRAM read
                   leaves negative slack (0.82 ns margin).          macro and register on one leaf.          path (``05_test_controls``: +0.47,
                                                                                                             +0.80 and +0.68 ns)
R8        serious  The latency budget left out the wait for the     Budget rewritten, 16.4 cycles for one    ``latency`` prints the worst case
                   window to close (19.5 to 23 cycles).             group.
R9        minor    A core sized from 550,000 um2 of cells sits at   Core estimated at 3.36 mm2, outline set  outline derived from the stitched
                   57%, not 53%.                                    at freeze from the scan netlist.         scan netlist (53.0%), and the
                                                                                                             utilization check
S1        serious  Windows alternating between 16 candidates and 1  One pool of entries tagged by window,    ``workload`` (alternating 16/1
                   in two fixed banks drain at 0.53 records a       at most DEDUP_ENTRIES per window.        channel case)
                   cycle, so the fail banks overflow at 0.83.
S2        serious  A start word with a non-zero mask: the marker    P equals the last key only when the      ``skew`` (start word with mask on an
                   is written first, the bank and expander are      extractor, bank and expander hold no     idle lane, equal and newer keys on
                   empty for a cycle, so P passed the fail word     word.                                    another lane)
                   still in the extractor.
S3        serious  A marker dropped by a full bank put later fails  A marker is never dropped: it waits with ``overflow`` (overflow across a
                   in the previous pattern and mode.                the newest pattern and fail words are    pattern start)
                                                                    dropped until it is stored.
S4        serious  A fab reset during an AHB write cleared the      Request address, data and write flag in  ``fab_reset`` (reset in the middle of
                   held address and data while the core sampled     flops without reset, loaded only with    a table write). RTL simulation
                   them, writing a mixed entry.                     no request active and acknowledge low.   clears all bits at once, so no run
                                                                                                             shows the original fault itself
A1        serious  A fab reset shorter than one fab_clk cycle       The slave loads no request in the first  ``answer_review_tb``, fab reset in
                   drops a table read, and the master starts at     seven fab_clk cycles after a fab reset,  a table read: 8 of 80 trials failed
                   the earliest edge allowed. The read is now       which covers the longest core access     before the fix, 0 of 80 after
                   acknowledged five core cycles after its start,   and both synchronizer stages, so a late
                   so the one-cycle acknowledge of the dropped      acknowledge of a dropped access has
                   read is sampled at the edge that takes the next  fallen before the next request is loaded
                   address phase. The slave loads the next request
                   and takes that acknowledge: a read of ``ID``
                   answered 13570002, the dropped table word, with
                   OKAY.
G1        serious  The plan argued from the testbench's 19.16       Latency counts to a lone word's first    ``tests/grade/latency_tb.sv`` at
                   cycles to a key's last record that no stage may  record at the worst strobe phase (16.7   7.5 ns: first 15.33 and 17.33
                   be added on a word's path, while its budget      and 18.7 cycles at 7.5 ns). No stage on  cycles, last 19.33. It fails with
                   counted to the first record. Three failing       the word path. The worst case is run and one stage added on the lane path
                   channels on distinct cells with the other        both figures printed.
                   strobes almost a period behind give the last
                   record at 20.7 cycles at 7.5 ns by the plan's
                   count.
G2        minor    An early macro clock was said to be paid back by Read registers clocked about 0.3 ns      grade layout: timing of every two-
                   the stage after the read register, but it takes  late, the preferred schedule. The side   port read path and the clock
                   the time from the paths into the macro's enables that gives the time is screened at 1.083 report's macro and read register
                   (0.31 to 0.46 ns setup) and ends the sharing of  ns, and scan paths into late read        arrivals
                   leaf buffers.                                    registers are repaired for hold.
G3        minor    A 7.0 ns ``-ignore_clock_latency`` bound on a    Gray pointer bits bounded at 3.5 ns both sign-off ``crossings`` and
                   Gray pointer, with 0.6 ns of core tree spread    ways, FIFO words, handshake and resets   ``constrained`` on the grade, and
                   and about 0.3 ns on the lane side, lets the      at 7.0 ns.                               ``make pointer-paths`` (release
                   older of two pointer changes arrive 7.7 ns late                                           1.1: 0.59 ns against 8.0 ns)
                   against 7.5 ns between changes. The release's
                   8.0 ns bound is as loose against 8.333 ns.
G4        minor    The plan put the resets under the 40% port rule  Only ``scan_en``, ``test_mode`` and the  sign-off ``sdc`` and
                   at 3.0 ns, but ``core_rst_n`` also reaches the   scan ports at 3.0 ns; the resets keep    ``constrained`` on the grade
                   lane synchronizers on the strobe clocks.         their ``set_max_delay``.
G5        minor    A workload that offers 1.2 distinct records per  At least 1.33 distinct records per shift ``grade/workload_rate.py`` on the
                   shift cycle measures 0.90 records per core cycle cycle while a rate is measured, with the sign-off workload at 7.5 ns: 4.0
                   at 7.5 ns, where 1.33 are needed.                banks below 512 words.                   to 6.4 for every stretch
========= ======== ================================================ ======================================== ==================================

The grade's seventh build (``runs/24_grade_area.rst``, the sixth build of ``runs/23_grade_closure.rst``
with area recovery after its closure) is the routed database that covers G2 and G3: sign-off passes
``slack``, ``crossings``, ``constrained`` and ``exceptions`` on it at 7.5 ns (setup +0.142 ns), its
clock report puts the fail banks' read registers 0.17 to 0.18 ns after their macros and the record
buffers' 0.29 ns (extracted, slow corner) with 2.852 ns insertion and 0.564 ns skew over every core
register and macro, and ``make pointer-paths`` gives its longest pointer bit path as 0.650 ns
against 3.5 ns. A fail bank's read register feeds a long stage (the expander's range compare and progress
key), which lost the 0.3 ns of the plan's schedule on the grade's second build, so the banks take
0.15 ns (``runs/22_grade_trials.rst``).

Registered answer path
----------------------

The register bridge now registers every answer source that lies across the strip before its read select
(FCE specification, Register bridge and AHB slave). The ``STATUS`` bits and the FIFO overflow flags are
taken on every core cycle, and each lane's table word when that lane reports the access done, so a table
access finishes one core cycle later. ``CTRL.lane_enable`` is held in three copies behind clock gates of
their own, and ``STATUS.lane_busy`` also counts the expander's holding flag. This change was reviewed from
the specification, the interface document and the RTL. Each case below was worked through the RTL by hand
and then run in ``answer_review_tb``, a directed testbench on the whole FCE with its real expanders, merge
and AHB slave, against this RTL and against the RTL before the change. It is built like the other unit
testbenches, with the design's files and the 1P and 2P SRAM models, and prints one line per case. One case
failed (A1), and passes since the AHB slave waits seven fab_clk cycles after a fab reset before it loads
a request. Every case that holds was also seen to fail on a mutated copy of the bridge: the table access
finished from the unregistered done flag, the lane copies swapped, the registered ``STATUS`` bits
reordered, and the table word gates with their test enable tied low.

==================================== ============================================ =============================
case                                 outcome                                      checked by
==================================== ============================================ =============================
read in the first cycle after core   ERROR until the slave sees the core          simulated, first access after
reset release                        running, then ``STATUS`` 0000000F and the    each reset
                                     table word exact
read in the first cycle after fab    table reads of all four lanes and            simulated, same case
reset release                        ``STATUS`` exact
both resets released together        first accepted table read and ``STATUS``     simulated, same case
                                     exact
``STATUS`` read racing a lane change all 84 ``STATUS`` reads equal the bits of a  simulated, ``STATUS`` racing
                                     cycle inside their transfer, and 14 of 80    a lane change
                                     race reads saw the bits change. The one
                                     change in the start cycle returned the bits
                                     of the cycle before, as specified
table read racing a table write and  with all four expanders looking up every     simulated, table access
an expander lookup of the same lane  cycle, 48 write-then-read pairs on the       under expander lookup
                                     entries in use and 24 further reads exact,
                                     1,916 records sent
table read of each lane              both halves of every lane exact              simulated, several cases
``CTRL`` write, then at once         every extractor, expander and merge copy     simulated, ``CTRL`` write
``STATUS``, a table read or ``CTRL`` equals ``CTRL.lane_enable`` in every core    then access, and a monitor
                                     cycle of the run, and ``STATUS`` stops       over the whole run
                                     waiting for the disabled lanes
fab reset in the middle of a table   fault A1, fixed: 0 of 80 trials fail          simulated, fab reset in a
read                                                                              table read
core reset in state ``TABLE`` with   the transfer ends in ERROR, and the next     simulated, core reset in
the done flag held                   accepted table read and ``ID`` read are      ``TABLE``
                                     exact
back-to-back accesses                table reads of two lanes back to back, and   simulated, back-to-back
                                     a table read followed by ``ID``, exact       accesses
``test_mode`` on the new clock gates the four table word gates and the gates of   simulated, ``test_mode``
                                     the merge copy and lane 3's copy each pass   case. Constraints read by
                                     10 of 10 core edges. The GATE pins and the   hand
                                     copies' D pins from the held request fall
                                     under the shift hold exception and the
                                     fab-to-core bound, which select by query
copies kept apart by synthesis       the bridge alone synthesizes to 20 clock     Yosys on the bridge alone,
                                     gates and 735 flops, against 11 and 578      not the flow
                                     before, so no copy is merged
``lane_busy`` with the expander's    the flag covers the fail word, both table    by hand only. The saturated
holding flag                         read stages and a waiting group, and no      cycle counter was not
                                     bridge table read sets it                    simulated
==================================== ============================================ =============================

A1 in detail. The dropped read's request rises at a ``fab_clk`` edge. The core starts the access two
core edges later and acknowledges it five core cycles after the start, 50 to 58 ns after the request.
The request has already fallen, so the acknowledge lasts one core cycle. A fab reset that ends before the
next ``fab_clk`` edge releases the slave after the second edge (40 ns), and the master may start at the
third (60 ns). That edge samples the stale acknowledge into the first synchronizer stage while the second
is still low, so the slave loads the new request at 80 ns and completes it at 100 ns with the dropped
answer. One failing trial:

.. code-block:: text

   BENCH FAIL: fab reset trial 29 (reset 8.62 ns after the request, 0.5 ns long): ID read gave 13570002, error 0
     dropped request rose at 112150.00 ns, fab reset 112158.62 to 112159.12, its acknowledge 112204.81 to 112213.14,
     next address phase sampled at 112210.00 ns, next request rose at 112230.00 ns

Before the change the acknowledge came 42 to 50 ns after the request and fell before the edge at 60 ns,
so at these clock rates no trial failed. The new access still runs in the core, and the read after it was
exact in every failing trial. By the same timing, a fab reset that lasts past the next ``fab_clk`` edge
cannot show the fault. The unit testbench of the AHB path passes on this RTL, because its fab reset trials
drop only table writes, whose acknowledge comes a cycle earlier, and its table model answers reads a cycle
later than the expander.

After the fix, 0 of the same 80 trials fail (40 with a 0.5 ns reset and 40 with 8 ns). The wait depends
on the clock rates: seven ``fab_clk`` cycles at 50 MHz cover an access of up to about eight ``core_clk``
cycles at 120 MHz, and a slower core clock would need a longer wait (FCE integration notes).
