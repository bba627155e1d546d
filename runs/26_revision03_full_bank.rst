26_revision03_full_bank
=======================

Revision 03 gets one more mend in its own patch, and both clock grades are laid out again from
synthesis with it: release 1.4 at 120 MHz (``make rev03-layout``, ``build/rev03``, 6 threads) and
release 1.5 at 133 MHz (``make rev03-grade-layout``, ``build/rev03_133``, 7 threads).

A full fail bank still overflowed the lane FIFO
-----------------------------------------------

While a lane's bank is full, a start word that finds no free word leaves its marker due. When a later
fail word of the same pattern met a free word, the extractor wrote the marker and held the FIFO read for
one cycle (``word_waits``) so that the fail word could follow. A full bank frees about one word a
pattern, so the wait came in most patterns, and a pattern of 2 shift cycles took 3 core cycles against
2 strobe periods of arrival. The FIFO then overflowed, the dropped words were not counted and the lane's
later keys slipped. The held word mostly found the bank full again in the next cycle and was dropped
anyway, so the wait saved nothing.

The extractor now drops and counts a fail word that meets such a marker in the cycle in which the
marker is stored (``due_full`` remembers that the marker was held back by a full bank), and the next
stored word carries ``lost``. Only a fail word behind the marker of a lane enable still waits one cycle,
which happens at most once per ``CTRL`` write.

The bench (``eco/revision03_tb.patch``) adds six cases to ``+test=overflow``, each 1,500 back-to-back
patterns on lane 0 with every word failing, and a lane enable in traffic to ``+test=skew``. Run with
``signoff run --only design,bench`` on scratch copies, FAILS0 + LOST0 against the fail words sent:

============================================ =============== =============== ================
case                                         before, 8.333   before, 7.5     after, both
============================================ =============== =============== ================
2 cycles, 3 channels, ``rec_ready`` high     2,853 of 3,000  2,919 of 3,000  all, ERROR 0x001
3 cycles, 2 channels, ``rec_ready`` high     4,364 of 4,500  all             all
3 cycles, 4 channels, ``rec_ready`` high     4,292 of 4,500  all             all
2 cycles, 1 channel, ready 2 of 5 cycles     2,981 of 3,000  all             all
2 cycles, 1 channel, ready 1 of 3 cycles     2,875 of 3,000  2,939 of 3,000  all
3 cycles, 1 channel, ready 1 of 2 cycles     4,414 of 4,500  all             all
============================================ =============== =============== ================

Before the mend every failing case set ``ERROR`` to 0x011 (``bank_overflow[0]`` and
``fifo_overflow[0]``):

.. code-block:: text

   BENCH FAIL short patterns of 2 cycles, 3 failing channels, rec_ready high: 12 of 4395 records carry keys that were never sent
   BENCH FAIL short patterns of 2 cycles, 3 failing channels, rec_ready high: ERROR.fifo_overflow[0] is set
   BENCH FAIL short patterns of 2 cycles, 3 failing channels, rec_ready high: FAILS0 + LOST0 is 2853 (1465 + 1388), expected the 3000 fail words sent

and after it:

.. code-block:: text

   phase short patterns of 2 cycles, 3 failing channels, rec_ready high: 3000 fail words, 1519 dropped at the bank, ERROR 00000001, FAILS0 1481, LOST0 1519

A word counts as dropped when its key never reaches the record port, and the records are then compared
with the model's with those words left out, ``lost`` included. At 7.5 ns only two of the six cases
overflowed before the mend, since whether the FIFO fills depends on the strobe phase. Six further
cases passed on both revisions at both periods and were left out of the bench: 2 cycles with 2 and 4
channels, 3 cycles with 3 channels, 2 cycles with ``rec_ready`` high 1 of 2 cycles and 3 cycles with
2 of 5 and 1 of 3.

The enable phase in ``+test=skew`` catches ``word_counted`` held at 0 in ``u_extractor0``, which the
earlier marker-wait phase caught before the mend and no longer can: 5 of 6 trials at 8.333 ns and 6 of 6
at 7.5 ns. ``signoff run --only design,bench,coverage,mutants`` on the mended copies caught 30 of 30
mutants at both periods (lines 99.78% at 8.333 ns, 100% at 7.5 ns).

Cell area of the 120 MHz layout
-------------------------------

The previous 120 MHz layout of revision 03 filled 61.6% of the core against the project's 60% band. Of
its 238,600 um2 of cells added after placement, about 94,000 um2 were the buffers that the tree stage's
``repair_design -max_wire_length 400`` puts on long wires:

.. code-block:: text

   [INFO RSZ-0037] Found 2993 long wires.
   [INFO RSZ-0038] Inserted 5030 buffers in 2998 nets.

   cells named wire*:  2,443 sg13g2_buf_4, 2,428 sg13g2_buf_8, 34 sg13g2_buf_16

The kit's signal wire (2.07 ohm and 0.173 fF per um) adds about 0.38 r c L\ :sup:`2` of delay, 22 ps
for 400 um and 136 ps for 1,000 um, so a repeater every 400 um buys little. ``MAX_WIRE_LENGTH`` now
sets that length in the tree stage (400 um when unset, so the releases are unchanged). Counted from the
placed nets' half-perimeters, 1,000 um leaves 575 nets to buffer and 700 um 1,493, against 3,117 at
400 um. The tree stages put 600 buffers in 556 nets at 1,000 um and 1,749 in 1,518 nets at 700 um.
