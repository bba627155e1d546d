19_release_rebuild
==================

Release 1.1 is rebuilt from the committed scripts before each ECO on it, so the tree stage must give the
same database on every run. It did not always: two builds of the same placed database had given
different ``8_cts.odb`` files (md5 ``ad822f99...`` for a build of commit 175662b, ``3658a397...`` for a
build of the next commits, whose tree-stage inputs were equal).

Cause
-----

``flow/clock_trunk.tcl`` groups each SRAM's clock pin with the registers that its read data enters, and
sorted those registers with ``lsort -unique`` on their odb handles. The text of a handle holds the
object's address, so the order follows the address layout of the run. A short script that loads
``4_pdn.odb`` and prints that list gave three orders in three runs (426 names; md5 of the list
``53d21acc...``, ``d6cd1460...``, ``220a318b...``), and one order in three runs with address
randomisation off (``setarch -R``). The order reaches the grouping of the trunk's leaf buffers and the
sums of their places, so now and then it moves a buffer. ``antenna_nets`` in ``flow/9_2_eco.tcl`` sorted
nets the same way.

Fix
---

Both lists are sorted by name (commit 53ef26e). The same script then gave one order in three runs
(``de36a848...``).

Check
-----

``make layout NUM_THREADS=12`` from an empty build folder at commit 53ef26e gave ``8_cts.odb`` with md5
``3658a39719799a5f62e400786b028604``. The tree stage was then run on its own from that build's
``7_place.odb`` at 12 threads:

==============================================  ==========================================
run                                             ``8_cts.odb`` md5
==============================================  ==========================================
sorted by name, second run                      ``3658a39719799a5f62e400786b028604``
commit 175662b's scripts, first run             ``3658a39719799a5f62e400786b028604``
commit 175662b's scripts, second run            ``3658a39719799a5f62e400786b028604``
==============================================  ==========================================

With the handles sorted by address, 175662b's scripts gave this database in three of the four runs on
record (the two above and the earlier build of the next commits) and ``ad822f99...`` once. The sorted
list gives it on every run so far (two of two). ``1_synth.v``, ``5_2_stitch.odb`` and ``7_place.odb``
were already equal across builds.

The route stage of commit 175662b's scripts was then run (12 threads) on the tree database that its own
tree stage had given above, and its route databases were compared with this build's:

==============================  ======================================  ======================================
database                        175662b's scripts                       this build (commit 53ef26e)
==============================  ======================================  ======================================
``9_global_route.odb``          ``4a75e2dc9e4fede0abe63b9e42f42717``    ``4a75e2dc9e4fede0abe63b9e42f42717``
``9_route.odb``                 ``ff849d161c21496ab914dc216f33db0e``    ``ff849d161c21496ab914dc216f33db0e``
==============================  ======================================  ======================================

They are equal byte for byte. The ninth build's own databases are not kept, so they were not compared.
Against the ninth build the sign-off figures were compared. ``signoff run signoff/fce.toml`` (4 jobs) on this
build ended::

    SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its ``record`` check passed (22 of 22 figures within 2% of ``runs/signoff.csv``). The figures are
those of the ninth build to the last digit: setup +0.24762 ns, hold +0.060497 ns, 58.078 mW, 50,177
synthesized cells, 5.5922 m of wire. Release 1.1 is therefore taken as rebuilt, and the ECO of
``20_eco1`` starts from this build's ``final.odb`` (md5 ``1a346af9cbff1fa2ebe53926ce95aeb3``).
