FCE interface
=============

This document gives what is seen at the FCE's ports and registers. Formats of keys, fail words, groups and
records are in the FCE specification. It describes revision 03 of the block, and the section Revisions at the
end gives what revisions 01 and 02 differ in.

Ports
-----

======================= ===== ===== =========== ======= ===================================================
port                    dir   width clock       edge    function
======================= ===== ===== =========== ======= ===================================================
``stb_clk<n>``          in    1     (clock)     north   lane n strobe, 100 MHz, forwarded with the data
``lane<n>_fail``        in    8     stb_clk<n>  north   fail bit of each channel of lane n
``lane<n>_valid``       in    1     stb_clk<n>  north   a shift cycle is present
``lane<n>_start``       in    1     stb_clk<n>  north   first shift cycle of a pattern
``rec_data``            out   64    core_clk    south   record
``rec_valid``           out   1     core_clk    south   ``rec_data`` holds a record
``rec_ready``           in    1     core_clk    south   the DMA block takes the record
``fab_clk``             in    1     (clock)     west    AHB clock, 50 MHz
``fab_rst_n``           in    1     async       west    fab domain reset, active low
``ahb_hsel``            in    1     fab_clk     west    AHB-Lite slave select
``ahb_haddr``           in    12    fab_clk     west    byte address
``ahb_htrans``          in    2     fab_clk     west    transfer type
``ahb_hwrite``          in    1     fab_clk     west    write
``ahb_hsize``           in    3     fab_clk     west    transfer size, only 3'b010 (word) is accepted
``ahb_hwdata``          in    32    fab_clk     west    write data
``ahb_hready``          in    1     fab_clk     west    bus ready
``ahb_hrdata``          out   32    fab_clk     west    read data
``ahb_hreadyout``       out   1     fab_clk     west    transfer done
``ahb_hresp``           out   1     fab_clk     west    error response
``core_clk``            in    1     (clock)     east    core clock, 120 MHz
``core_rst_n``          in    1     async       east    core and lane reset, active low
``scan_en``             in    1                 east    scan shift enable
``test_mode``           in    1                 east    scan test mode
``scan_in``             in    8                 east    scan chain inputs
``scan_out``            out   8                 east    scan chain outputs
======================= ===== ===== =========== ======= ===================================================

Lane inputs are centre-aligned on ``stb_clk<n>``: valid from 1.0 ns before to 1.0 ns after each rising edge
at the pins. The record stream is a valid/ready stream: a record moves when ``rec_valid`` and ``rec_ready``
are high at a rising edge of ``core_clk``, and ``rec_data`` holds while ``rec_valid`` is high and
``rec_ready`` low.

Lane protocol
~~~~~~~~~~~~~

Each rising strobe edge with ``valid`` high is one shift cycle. ``start`` marks the first shift cycle of a
pattern, and the fail bits of that cycle count too. The strobe may stop between patterns. It must run at
least four cycles with ``valid`` low after ``core_rst_n`` rises and after the last valid word of a burst.

AHB-Lite
--------

The slave accepts word transfers (``ahb_hsize`` = 3'b010), single or in bursts. Every transfer inserts wait
states while it crosses to the core domain, about six ``fab_clk`` cycles. A table write takes three core
cycles more than a register access, and a table read four. The response is ERROR (two cycles, as AHB-Lite
requires) for:

- any transfer while the core is in reset;
- a transfer size other than a word, or an unaligned address;
- an address that the map below does not name.

Registers
~~~~~~~~~

======== ============== ====== ==============================================================================
address  name           access contents
======== ============== ====== ==============================================================================
0x000    ``ID``         RO     [31:8] 24'h46_4345 ("FCE" in ASCII), [7:0] revision number (8'h03)
0x004    ``CTRL``       RW     [3:0] ``lane_enable`` (reset 4'hF). [8] ``clear``, write 1 to clear every
                               counter and the ``bank_overflow`` and ``cycle_overflow`` bits of ``ERROR``,
                               reads 0
0x008    ``STATUS``     RO     [3:0] ``lane_ready``: lane n is out of reset. [7:4] ``waiting``: the merge
                               holds its oldest head for lane n's progress (0 while no lane holds a head).
                               [11:8] ``lane_busy``: lane n holds a word after its FIFO and before its
                               head buffer. [12] ``records_pending``: a candidate or record is in the
                               window, open or closed, in the record buffer or in the output register
0x00C    ``ERROR``      RW1C   [3:0] ``bank_overflow``: a fail word of lane n was dropped at the fail bank.
                               [7:4] ``fifo_overflow`` (cleared only by a core reset). [11:8]
                               ``cycle_overflow``
0x010    ``LOST0``      RO     fail words of lane 0 dropped at the fail bank (saturating 32-bit count)
0x014    ``LOST1``      RO     as ``LOST0`` for lane 1
0x018    ``LOST2``      RO     as ``LOST0`` for lane 2
0x01C    ``LOST3``      RO     as ``LOST0`` for lane 3
0x020    ``FAILS0``     RO     fail words of lane 0 stored in the fail bank (saturating 32-bit count)
0x024    ``FAILS1``     RO     as ``FAILS0`` for lane 1
0x028    ``FAILS2``     RO     as ``FAILS0`` for lane 2
0x02C    ``FAILS3``     RO     as ``FAILS0`` for lane 3
0x030    ``RECORDS``    RO     records taken at the south port (saturating 32-bit count)
0x034    ``SPLITS``     RO     window splits (saturating 32-bit count)
0x038    ``STALLS``     RO     core cycles with ``rec_valid`` high and ``rec_ready`` low (saturating 32-bit
                               count)
0x040    ``RANGE0``     RW     [31] ``enable``, [18:16] ``mode``, [15:0] ``first_pattern``. Reset 0
...      ...            ...    ...
0x05C    ``RANGE7``     RW     as ``RANGE0``
0x800    ``TABLE``      RW     compactor tables: lane = address[10:9], entry = address[8:3],
-0xFFF                         address[2] selects bits 63:32 (1) or 31:0 (0) of the entry. Bit 63 of an
                               entry is unused, but stored and read back
======== ============== ====== ==============================================================================

Unused bits read 0 and ignore writes. A write to a read-only register is accepted and changes nothing.
Table contents are not reset.

``STALLS`` counts every core cycle in which the south port holds a record that the DMA block does not take.
A record that waits three cycles for ``rec_ready`` adds 3, and the cycle in which it is taken adds nothing.
A read returns the count as it was one core cycle before the request was taken, because the count passes
through an answer register beside the port.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================ ==============================================================
case                                             outcome
================================================ ==============================================================
AHB table write and expander read, same table    The bridge takes the table for one cycle and the expander
                                                 waits that cycle. An expander read that was issued earlier
                                                 returns the old entry, a later one the new entry.
AHB access while the core is in reset            ERROR response, no effect.
AHB access in progress when ``core_rst_n`` falls OKAY or ERROR. A table write answered ERROR may have been
                                                 written.
AHB access in the first cycle after core reset   Accepted once the slave sees the core out of reset,
                                                 otherwise ERROR.
Two lanes with equal keys                        The lower lane's group goes first. Both go into the same
                                                 window, so equal cells give one record.
Full fail bank                                   Fail words are dropped and counted in ``LOSTn``, markers wait
                                                 (FCE specification, Fail extractor).
Full record buffer                               The window stops draining, then stops taking groups, so the
                                                 merge and the lanes back up into the fail banks.
Record backpressure (``rec_ready`` low)          ``rec_data`` holds. Records wait in the buffer.
Lane disabled mid-pattern                        Its words stop at the extractor. Words already stored are
                                                 merged in order, then the merge ignores the lane.
Lane enabled but not shifting                    The merge waits for it once another lane has a group, and
                                                 ``STATUS.waiting`` shows it.
Lane enabled behind the other lanes              Its records leave late, out of key order. Enable a lane
                                                 only while no enabled lane has passed its next key, for
                                                 example between patterns with every lane stopped at the
                                                 same key.
Counter increment and ``CTRL.clear`` together    The clear wins.
Sticky error set and cleared in one cycle        The bit stays set.
Range changed mid-pattern                        Takes effect at the next marker the expander reads.
================================================ ==============================================================

Revisions
---------

Revision 02 is made by ECO 1 on release 1.1's database. It adds ``STALLS`` and changes the revision number
in ``ID``. Revision 03 changes the revision number again, and otherwise only how a failing start word passes
the lane and how a core reset meets a table write (FCE specification, Revisions). Ports, pins, timing
budgets and the rest of the register map are the same in all three revisions. Releases 1.3 and 1.5 run
``core_clk`` at 133 MHz, laid out afresh with the same ports and pins. What is seen at the ports and
registers is the same as at 120 MHz, with the cycle counts in core cycles of 7.5 ns, except that
``STATUS.lane_busy`` can clear one core cycle later, since the 133 MHz layouts register its lane terms
beside each lane.

======== ======== ================ ==================================================================
release  revision ``ID``           register map
======== ======== ================ ==================================================================
1.1      01       32'h4643_4501    as above, without ``STALLS``
1.2      02       32'h4643_4502    as above
1.3      02       32'h4643_4502    as above, ``core_clk`` at 133 MHz
1.4      03       32'h4643_4503    as above
1.5      03       32'h4643_4503    as above, ``core_clk`` at 133 MHz
======== ======== ================ ==================================================================

In revision 01, 0x038 is an address that the map does not name. A read or a write there gets the ERROR
response and has no effect, as at 0x03C.
