Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, given only the requirements and
the plan. Each finding below is a failing case that they worked through. Cases R1 to R9 come from the first
review and S1 to S4 from a second reading of the plan. The last column names the testbench run or the flow
run that would fail if the fault were there, and says so where no such test exists yet.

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
========= ======== ================================================ ======================================== ==================================
