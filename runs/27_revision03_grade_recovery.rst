27_revision03_grade_recovery
============================

Release 1.5 (revision 03 at 133 MHz, ``build/rev03_133``, 7 threads) closed timing in
``26_revision03_full_bank`` but filled 61.1% of the core against the project's 60% band: its area
recovery stage (``flow/9_5_recover.tcl``) missed after its reroute and kept the closure's database.
This record finds why the stage missed, gives it repair rounds on the extracted wires, keeps it off
nets that cross a macro, and runs it again on the same closed database (md5 ``524ad875...``). The
stages before it were not run again for the layout, except the closure stage as a check (below).

Why the recovery missed
-----------------------

The previous run (0.5 ns bound, 3,882 cells resized, 6,788 nets routed again, three diode rounds)
ended at -0.040 ns setup, two drivers 0.01 pF over their load limit and one net over the antenna rule.
A probe read its last routed database and extraction (``9_5_round.odb``, ``recover_*.spef``) and
listed each failing path with the cells on it whose master the stage had changed:

.. code-block:: text

   -0.040 u_window.record[17]$_DFF_P_/D resized_on_path=0
   -0.001 u_expander1.progress[25]$_DFFE_PN1P_/D resized_on_path=0

No resized cell is on either path. On the closure's database the worst one has +0.270 ns: from
``u_window.read_index[0]`` through an o21ai_1 whose routed net grew from 0.081 to 0.105 pF (0.691 to
0.861 ns) and a nand3_1 whose net grew from 0.085 to 0.089 pF (0.991 to 1.032 ns). The reroute of the
resized cells' nets pushed neighbouring nets onto longer routes. The stage's estimate before the
reroute (+0.046 ns) cannot see that, and its rounds after routing only routed marker and antenna nets
again, so nothing could win the time back.

A second probe gave the stage's resizing alone (no reroute) at lower bounds on the same database:

====================== =============== ================= ==============================
bound                  cells resized   cells (um2)       estimate on the closure's wires
====================== =============== ================= ==============================
0.5 ns (previous run)  3,882           1,143,507         +0.046 ns
0.3 ns                 4,660           1,135,740         +0.061 ns
0.2 ns                 5,015           1,132,020         +0.052 ns
====================== =============== ================= ==============================

The core is 3,747,476 um2 and the macros take 1,105,857 um2, so 60% leaves 1,142,629 um2 for cells.

Changes
-------

- ``flow/closure_nets.tcl``: the closure rounds' choice of nets to buffer and the buffer beside each
  driver, now sourced by the closure stage and by the recovery stage. The closure stage run again on
  both layouts' second repair databases gave their closed databases byte for byte: 133 MHz
  ``524ad875...`` (7 threads), 120 MHz ``c2df20c8...`` (6 threads).
- ``flow/9_5_recover.tcl``:

  - every round after routing also repairs setup, hold, slew and load misses as a closure round does (a
    buffer beside the driver of each net over a limit and of each long net on a failing path, then
    setup and hold repair on the extracted wires), and routes the nets of new and resized cells again.
    ``RECOVER_ROUNDS`` sets the number of rounds (3 where unset, as before);
  - a marker that comes back on a net that the round before routed again for a marker has every routed
    net whose pins span the marker's box routed again with it;
  - a cell on a net whose pins lie on both sides of a macro keeps its size (``FLW-0303`` counts them).

- ``eco/revision03.mk``: the 133 MHz layout takes ``RECOVER_SLACK=0.2`` and ``RECOVER_ROUNDS=6``.

Trials
------

Each trial ran the stage on the closed database in a scratch folder, at 7 threads and the layout's
settings. Figures are the stage's own lines (``FLW-0314`` for each round, ``FLW-0311`` at the end) on
the flow's extraction, setup at the slow corner and hold at the fast corner.

=========================== ================================================================
trial                       rounds
=========================== ================================================================
0.2 ns, repair rounds       resized 5,015 cells (1,132,020 um2), 8,776 nets routed again.
                            Round 1: -0.086 ns, 5 slew or load misses, 137 nets over the
                            antenna rule; round 2: +0.016 ns, 8 nets with markers; rounds 3
                            and 4: the same 8 nets with Metal5 shorts over lane 1's table
                            (x 1,586 to 1,710 um, y 573 to 581 um); stopped in round 5
0.3 ns, repair rounds       4,660 cells (1,135,740 um2), 8,163 nets. Round 1: +0.033 ns, 5
                            misses, 129 antenna nets, 2 marker nets; rounds 2 to 4: the same
                            two nets (one Metal5 short at x 647.7, y 574.9 um, over lane 0's
                            table), timing clean from round 3; stopped in round 5
0.3 ns, markers widened     as above to round 2; rounds 3 to 5 routed the 78 nets across the
                            marker again each time and the same short came back on the same
                            two nets; stopped in round 6
0.2 ns, crossing nets kept  1,134 cells keep their size on a net across a macro; 4,494 cells
                            resized (1,137,210 um2), 7,985 nets routed again. Round 1:
                            -0.167 ns, 91 antenna nets (180 diodes), 55 buffers; round 2:
                            +0.030 ns, 4 misses, 6 antenna nets (18 diodes), 2 buffers;
                            round 3: +0.029 ns, hold +0.031 ns, 0 misses, 0 antenna nets,
                            0 markers, cells 1,139,768 um2
0.1 ns, crossing nets kept  4,720 cells (1,134,648 um2), 8,379 nets. Round 1: -0.288 ns, 111
                            antenna nets, 182 buffers; round 2: -0.067 ns, 4 misses, 17
                            antenna nets, 2 marker nets; stopped once the 0.2 ns trial had
                            passed
=========================== ================================================================

Wherever a round repaired setup (round 1 of both 0.2 ns trials, rounds 1 and 2 of the 0.1 ns trial),
the setup repair stopped on ``RSZ-0074`` (``Failed to build tree from global routes ... found route to
1 pins, expected 2``; a net changed in that round has no global route that the resizer can read),
after the buffers beside the drivers were in. In the passing trial those buffers alone took setup from
-0.167 to +0.030 ns.

Both returning markers were Metal5 shorts over a table's north half between two nets that run from one
side of the table to the other: ``_28069_`` from a nand2b_1 at y 624 um to an o21ai_1 at y 461 um,
routed east round the table's end, and ``net27347`` from y 612 to 491 um. Metal1 to Metal4 are blocked
over the SRAMs, so such nets go round a table or over it on Metal5, which runs east and west. A probe
decoded every wire of the last routed database of the widened trial within 0.7 um of the marker and
found none, nor any special wire; the router reported the short there in every round all the same.
Its cause was not found. Those nets were routed again only because a cell on them had been resized, so
the stage now leaves every net across a macro as routed, and the 0.2 ns trial with that rule ended
without a marker.

Release 1.5
-----------

The 0.2 ns trial's database (``9_5_recover.odb``, md5 ``17a77e2f...``) went into ``build/rev03_133``
with the stage's stamp written for the committed script, which differs from the trial's copy only in
one comment and the text of one log message (``FLW-0317``). ``make rev03-grade-layout`` then ran
only the finish and stream stages. ``final.odb`` equals the trial's database byte for byte.
``routed_rev03_133.png`` is its picture.

Sign-off and checks on this database:

- ``signoff run signoff/fce_rev03_133.toml --record --out build/signoff/fce_rev03_133 -j 8``:
  ``SIGNOFF PASS fce_rev03_133: 30 passed; not applicable: rebuilt, levels, faults, record``; setup
  +0.073678 ns, hold +0.071551 ns, 68.255 mW, cell area 1.1398e+06 um2 (recorded in
  ``runs/signoff.csv``). Before the recovery: setup +0.084801 ns, hold +0.068018 ns, 68.494 mW.
- ``make rev03-grade-checks``: scan shift 8 of 8 chains (1,550 cycles), xprop, lane window, clock
  report, antenna and ``UTILIZATION PASS 59.9% of the core in cells and macros, band 50% to 60%``
  (cells 1,139,768 um2, macros 1,105,857 um2, core 3,747,476 um2); ``TABLE_RESET PASS`` (192
  registers).
- ``make rev03-grade-views``: ``VIEWS PASS 14 views in build/rev03_133/views, 9 read-backs``.
- ``make rev03-pointer-paths``: longest pointer bit path 0.600 ns against the 3.50 ns bound.

The first run of the checks stopped at once: it was started beside the views run, both makes wrote
the source copy's stamp at the same moment (``mv: cannot stat ... source.inputs.new``), and the
checks' copy of the sources collided with the views' (``cp: cannot create directory``). Run alone it
passed as above. Which input of the source copy's stamp had changed is not known, since the new
stamp replaced the old one. The views' make made the copy afresh from the current patches within a
second of the sign-off run's start; the synthesis stamp, which reads the copy's RTL, was unchanged, and
the sign-off's bench (from 70 s on) printed ``records_per_cycle_one_cycle_backlog``, which the last
bench patch (a23037b) added.

Both releases of revision 03 were then run with ``--release`` (``-j 4`` each, side by side, beside CI),
on the databases above and release 1.4's of ``26_revision03_full_bank``:

.. code-block:: text

   signoff run signoff/fce_rev03_133.toml --release --out build/signoff/fce_rev03_133_release -j 4
   SIGNOFF PASS fce_rev03_133: 31 passed; not applicable: rebuilt, levels, faults   (lock 2 of 2, record 23 of 23)
   signoff run signoff/fce_rev03.toml --release --out build/signoff/fce_rev03_release -j 4
   SIGNOFF PASS fce_rev03: 31 passed; not applicable: rebuilt, levels, faults       (lock 2 of 2, record 23 of 23)

Not run: the recovery stage at thread counts other than 7.
