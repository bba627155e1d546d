21_release12
============

Release 1.2 is revision 02 made by ECO 1 (``20_eco1``) on release 1.1's database. This record is the
run that builds and signs off both from a clean checkout, and the release run on the ECO database.

Clean checkout
--------------

``make signoff NUM_THREADS=12`` on a clean clone of commit c6da1bf (empty build folder, empty HOME),
started at 09:05 on the 15-core machine. Its scripts and RTL are those of the fifth ECO run of
``20_eco1``; later commits change only the test command and documents. The run:

========================================================  ========  =============================
step                                                      time      result
========================================================  ========  =============================
``make layout`` (release 1.1, synthesis to GDS)           64.5 min  ``build/flow/final.gds``
``make eco-layout`` (ECO 1, synthesis to GDS)             64.7 min  ``build/eco1/flow/final.gds``
``signoff run signoff/fce.toml`` (12 jobs)                10.9 min  **SIGNOFF PASS**, 29 passed
own checks and views, release                             4.0 min   6 of 6 own checks, VIEWS PASS
``signoff run signoff/fce_eco1.toml --record`` (12 jobs)  11.1 min  **SIGNOFF PASS**, 29 passed
own checks and views, ECO                                 4.0 min   6 of 6 own checks, VIEWS PASS
whole run                                                 159 min   exit 0 (9,554 s)
========================================================  ========  =============================

The release's sign-off ended ``SIGNOFF PASS fce: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``; ``lock`` has nothing to compare in a clone, which has no locked limits beside it.
Its ``record`` check passed 22 of 22 figures against ``runs/signoff.csv``, and the figures are the
ninth build's to the last digit: setup +0.24762 ns, hold +0.060497 ns, 58.078 mW, 50,177 synthesized
cells, 5.5922 m of wire.

The ECO's sign-off ended ``SIGNOFF PASS fce_eco1: 29 passed; not applicable: lock, rebuilt, levels,
faults, record`` (``record`` is not applicable under ``--record``, which wrote the figures again;
``runs/signoff.csv`` came out unchanged). Its figures equal the fifth run's: setup +0.12498 ns, hold
+0.050987 ns, 58.569 mW, 50,865 synthesized cells, 5.8069 m of wire; ``frozen`` 6 of 6 with 1,454
cells added, 1,265 removed, 19 resized, 0 moved and 29,638 nets with new wires; ``goals`` 6 of 6.

The own checks (``make own-checks``, then ``make own-checks BUILD=build/eco1/flow
CHECKS=build/checks_eco1 CHECK_NETLIST=build/eco1/flow/1_synth.v``) passed 6 of 6 on each final
database:

========================================  =================================  =================================
own check                                 release 1.1                        release 1.2 (ECO 1)
========================================  =================================  =================================
clock report, core_clk (slow, extracted)  2.699 ns insertion, 0.360 ns skew  2.697 ns insertion, 0.373 ns skew
clock report, sinks                       7,641                              7,705
scan shift                                8 chains, 1,528 cycles             8 chains, 1,592 cycles
four-state reset                          3 of 3 scenarios                   3 of 3 scenarios
lane window                               8 of 8 lane corners                8 of 8 lane corners
utilization                               59.7%                              59.8%
antenna ratios                            no net over                        no net over
========================================  =================================  =================================

``make views`` wrote 14 views and read back all nine for each (``build/flow/views``,
``build/eco1/flow/views``); each view's timing model is written in a session of its own corner.

Byte-for-byte comparison
------------------------

The md5 sums of the databases that the run wrote were compared with those of the earlier builds on
record: the release against ``19_release_rebuild`` (a build of commit 53ef26e, and commit 175662b's own
tree and route stages run on the same inputs, all at 12 threads), the ECO against the fourth and
fifth ECO runs of ``20_eco1`` (12 threads, scripts equal to this run's).

=================================  ====================================  ======================
database                           md5 in this run                       equal to
=================================  ====================================  ======================
``build/flow/8_cts.odb``           ``3658a39719799a5f62e400786b028604``  175662b's tree stage
``build/flow/9_global_route.odb``  ``4a75e2dc9e4fede0abe63b9e42f42717``  175662b's route stage
``build/flow/9_route.odb``         ``ff849d161c21496ab914dc216f33db0e``  175662b's route stage
``build/flow/final.odb``           ``1a346af9cbff1fa2ebe53926ce95aeb3``  the rebuild of 53ef26e
``build/eco1/flow/2_netlist.odb``  ``91bab40013fd444c5dc60a983b3bb877``  fourth ECO run
``build/eco1/flow/3_repair.odb``   ``1c26e8471e976b098cf1529952cdc6b6``  fourth ECO run
``build/eco1/flow/4_route.odb``    ``6b7ecf41b484813f75476f019f682c3f``  fourth ECO run
``build/eco1/flow/final.odb``      ``abb009e942e853d11e4da3204009e0b0``  fifth ECO run
=================================  ====================================  ======================

``1_synth.v``, ``5_2_stitch.odb`` and ``7_place.odb`` of the release and the ECO's ``1_synth.v`` are
equal too. So the route databases of this run equal byte for byte those of commit 175662b's own
route stage on the same tree database, and the ECO, run whole from its netlist stage for the second
time with these scripts, gave the same final database as the fifth run, which was signed off. The
release GDS (``final.gds``) has the same size and the same 10,001,528 records as that of the rebuild in
``19_release_rebuild``; a short probe that reads both files record by record found 337 records
unequal, every one a library or structure header (BGNLIB, BGNSTR), which carry the time of writing.
The probe is not part of the project. The ninth build's own databases were not kept and were not
compared.

Release run on the ECO database
-------------------------------

``signoff run signoff/fce_eco1.toml --release --out build/signoff/fce_eco1_release -j 3`` on the
working checkout's fifth-run database (equal to this run's, above), 37 min, ended::

    SIGNOFF PASS fce_eco1: 31 passed; not applicable: rebuilt, levels, faults

with ``lock`` (2 of 2) and ``record`` (22 of 22 figures within 2% of ``runs/signoff.csv``) among the
passes; setup +0.12498 ns, hold +0.050987 ns, 58.569 mW.

Test command
------------

``.ci/run`` on a clean clone of commit 93b3c6f (the unit benches added to the test command), empty
HOME, ``NUM_THREADS=3``, beside the run above: exit 0 in 16 min 51 s.
