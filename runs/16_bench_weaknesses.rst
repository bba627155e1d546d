Bench weaknesses in the lane path, the split cycle and the first access after reset
===================================================================================

The top-level testbench left four gaps open. ``STATUS.lane_busy`` was never read on a
lane whose cycle counter had saturated, the extra core cycle of a split window was not
checked at all, the first AHB access after a core reset was only ever answered with
ERROR, and only lane 0 was overflowed or backlogged. The last gap let mutants in lanes
1 to 3 survive with ``--seed 2``. The bench now checks each of these, and we ran it on
the RTL before the batch of commit 4a2d56d (commit a3101a7) and on the RTL of that
commit. Both runs used the same ``tb/`` and ``signoff run signoff/fce.toml --only bench
-j 3``.

New checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run
     - pass condition
     - RTL a3101a7
     - RTL 4a2d56d
   * - lane 1 saturated behind the others
     - ``test=ahb``
     - ``STATUS`` reads 000002DF while lane 1's seventh group waits for a credit
     - fails
     - passes
   * - first access after a core reset
     - ``test=core_reset``
     - ERROR with no effect, then from the first accepted start on every ``RANGE7`` write,
       ``ID``, ``TABLE`` and ``STATUS`` read accepted with its data, within 7 ``fab_clk`` cycles
     - passes (first accepted at 3, 2, 2 and 3 cycles)
     - passes (3, 2, 2 and 3)
   * - split spacing
     - ``test=split``
     - keys of 16 groups leave 16 cycles apart without a split and one cycle more with one
     - passes (17.000 and 16.000)
     - passes (17.000 and 16.000)
   * - overflow on each lane
     - ``test=overflow``
     - the drops, ``lost`` flags, ``LOSTn`` and ``ERROR.bank_overflow[n]`` of lane 0's case,
       on every lane
     - passes (865, 890, 888 and 889 words dropped)
     - passes (same)
   * - backlog on each lane, in one long pattern and in two-cycle patterns
     - ``test=workload``
     - at least 0.95 records a cycle on every lane
     - passes (1.0000 in all eight)
     - passes (1.0000 in all eight)
   * - table read right after a write to the same lane
     - ``test=ahb``
     - the word just written, and another entry, read back exactly on every lane
     - passes
     - passes

On the older RTL the saturated lane reads as idle::

    BENCH FAIL STATUS.lane_busy is 0000 with a group of saturated lane 1 waiting in its expander, expected 0010 (at 665491.000 ns)
    BENCH FAIL STATUS is 000000df with lane 1 saturated behind the others, expected 000002DF (at 665491.000 ns)

Lane 1 runs past cycle 16383 while the other lanes stop at cycle 19 of the same pattern,
so the merge holds its groups. Six fill the head buffer and the seventh waits in the
expander with the key (P, 16383), which is also the lane's progress key and last key.
Before the batch only the key compare could show the lane busy. Now the expander's own
holding flag does.

Only ``lane_busy`` is a fault of the older RTL. The rest of the batch registers the read
answers, copies ``lane_enable`` and holds off AHB requests after a fab reset, and none of
that changes what the other checks look at, so they pass on both. They close gaps in the
bench rather than in the RTL. We made each of them fail once on a bad input instead,
either a mutant from the runs below or a scratch copy of the RTL outside the repository:

.. list-table::
   :header-rows: 1

   * - bad input
     - what failed
   * - one more stall cycle after every split in ``dedup_window``
     - ``a split key leaves 18.000 cycles after the previous one, 2.000 more than a key without a split, expected 1``
   * - ``CREDITS`` of lane 2's expander set to 3
     - ``backlog on lane 2 alone drains at 0.573 records a cycle``, and the same for two-cycle patterns
   * - mutant 20 of ``--seed 2``, lane 3's marker loses its ``lost`` flag
     - ``overflow on lane 3: record 1625 is (17,300) chain 33 cell 300 hits 1 lanes 1000 split 0 lost 0``
   * - mutant 28 of ``--seed 2``, bit 20 of the bridge's table word inverted
     - ``TABLE read 3 fab_clk cycles after a core reset returned 01334567 with OKAY, expected 01234567``
   * - lane 3's ``lane_ready`` tied low at the bridge
     - ``STATUS read 3 fab_clk cycles after a core reset returned 00000007 with OKAY, expected 0000000f``

Mutants
-------

``--seed 2`` on the bench as first extended left six survivors. Three were in the
expanders, and we added two checks for them. Mutant 92 (``issue & last_channel`` stuck
at 0 in lane 2's ``bank_ready``) and mutant 103 (``take_fail`` never set on lane 1) each
cost the expander one cycle when a marker sits between two fail words. A long pattern
never has one, so the backlog now also runs 120 two-cycle patterns with all eight
channels failing in the second cycle::

    BENCH FAIL backlog of two-cycle patterns on lane 2 alone drains at 0.890 records a cycle (at 153807.347 ns)
    BENCH FAIL backlog of two-cycle patterns on lane 1 alone drains at 0.890 records a cycle (at 153849.012 ns)

Mutant 31 (lane 1's ``write_done`` follows the bridge's ``table_write`` flag) holds the
done flag high after a table write, so the next table read of that lane finishes from
the held flag and returns a stale word. Only lane 0's table was ever read right after a
completed write. ``test=ahb`` now does so on every lane::

    BENCH FAIL TABLE lane 1 entry 1 high right after its write (a0c) reads 2417afe4, expected 0d562506 (at 184991.000 ns)

================ ========================= ========================= ===================
draw             bench as first extended   bench as it is now        survivors left
================ ========================= ========================= ===================
seed 2, all      27 of 30                  28 of 30                  8, 17
seed 2, control  17 of 20                  19 of 20                  91
default, all     30 of 30                  30 of 30                  none
default, control 20 of 20                  20 of 20                  none
================ ========================= ========================= ===================

Each figure comes from its own ``signoff run signoff/fce.toml --only mutants -j 3`` on
the RTL of commit 4a2d56d, with ``--seed 2`` or without a seed.

What is still missed
--------------------

No test can kill the three survivors that are left. Mutant 8 drops the reset of the
first stage of lane 0's ``lane_ready`` synchronizer. The stage samples the lane's own
reset, which falls with ``core_rst_n`` and rises only on the second strobe edge after the
release, at least 10 ns later. The first ``core_clk`` edge after the release, one edge
before the core domain leaves reset, therefore loads the 0 that the reset would have
given it. In test mode both resets follow the pin, and a held 1 is then the right value.
Mutant 17 reads the compactor table during a bridge write (write-through). The written
word reaches the read register at the macro a cycle after the write, when neither the
expander nor the bridge takes anything from it. Mutant 91, in the window rather than
the lane path, writes free entries in cycles with no group. Every entry is written again
in the cycle that takes it.

Some things are still unchecked. ``lane_busy`` is checked with a waiting group only.
A table read in flight on a saturated lane lasts two cycles, which an AHB read can't
aim at. The 7-cycle bound on the first accepted access after a core reset, and
``STATUS`` reading 0000000F by then, are the bench's own. The specification gives
neither, and both rest on the strobes running through the reset. A fab reset during a
table read (finding A1 of the design review) is covered by ``answer_review_tb`` only, because the
top-level fab reset trials drop writes. Ranges still change only between phases, the
32-bit counters never saturate, and the bench's window size must follow ``DEDUP_ENTRIES``
by hand.

The expander's assertion now waits for a reset. ``test=latency`` started from all ones
(``+verilator+rand+reset+1``) stops at 5 ns on the older RTL with ``Assertion failed in
fce_tb.dut.u_expander0.waiting_alone`` and passes on the new one. The twelve bench runs
take 9.9 s of simulation together (``rtl_simulation_s``).
