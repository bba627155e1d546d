CI checks on bad inputs
=======================

``make ci-flow`` runs the flow through global placement and scan stitching and then
``flow/ci_checks.tcl`` and ``flow/check_floorplan.tcl`` on the stitched database.
Each fault that CI must catch was made once by hand on a copy of the stitched
database or the SDC, outside the repository, and each run failed as it should.

.. list-table::
   :header-rows: 1

   * - input
     - what failed
     - exit
   * - clean
     - ``[INFO FLW-0048] CI checks passed``
     - 0
   * - SDC naming ``[get_ports no_such_port]``
     - ``[ERROR FLW-0002] ... names objects that do not exist``
     - 1
   * - SDC without the rec_data output delays
     - ``There are 65 unconstrained endpoints`` and FLW-0040
     - 1
   * - compactor table moved 3 nm off the grid
     - ``[WARNING FLW-0042] u_expander1.u_table.u_macro is off the manufacturing grid``
     - 1
   * - fail bank with VDDARRAY! disconnected
     - ``[WARNING FLW-0045] u_bank2.u_sram.u_macro/VDDARRAY! is not connected``
     - 1

OpenSTA only warns about a name that matches nothing (STA-0366 and the like), so
the flow reads every SDC through ``read_constraints``, which turns those warnings
into FLW-0002.

The first clean run failed too, on ``PSM-0069`` for both supplies, because the
cells of a globally placed database do not sit on their rails. The check now
legalizes the cells in its own session, runs ``check_placement`` and then
``check_power_grid``, and writes nothing back.

The floorplan check is tested by ``make test-floorplan-check``, which ``ci-flow``
also runs on the stitched database. It mirrors a fail bank and moves ``stb_clk2``
to the south edge with ``tests/cases/floorplan_bad_macro/generate.tcl``, and
passes only when ``flow/check_floorplan.tcl`` rejects both::

    FAIL u_bank0.u_sram.u_macro must be R0 on the north edge, is MX at y 774.37
    FAIL no keep-out of 20.0 um around u_bank0.u_sram.u_macro
    FAIL stb_clk2 is not on the north edge in quarter 2
    FAIL stb_clk2 is not in the middle of lane 2's pins
    check_floorplan: 4 failures

On the placed database the same check first reported every chain as broken,
because repair had put buffers into some chain links. The trace now follows a
link through buffers, and finds eight chains of 1,023 and 1,024 flops.
