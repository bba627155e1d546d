# Subiaco-FCE

The FCE (fail-signature capture engine) is the block of a scan-tester channel chip that turns the fail
bits of 32 scan channels into records naming a scan chain and a cell. Four lanes of eight channels arrive
on their own forwarded 100 MHz strobes; the FCE counts shift cycles and patterns, expands each failing
channel through a compactor table, merges the lanes in (pattern, cycle) order, collapses candidates that
several channels report into one record with a hit count, and streams 64-bit records to the DMA block on
the 120 MHz core clock. An AHB-Lite slave on a 50 MHz fabric clock loads the tables and reads the counters.
It is one flat block in IHP SG13G2, a 4:1 strip with ten SRAM macros, taken from SystemVerilog to GDS by
the Yosys and OpenROAD scripts in `flow/`.

![Routed layout](runs/routed.png)

The picture shows the routed design after the repair stage (`runs/14_table_crossings.rst`): fail banks on
the north edge, compactor tables under them, record buffers on the south edge either side of the record
pins, and the signal wiring without the supply straps.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration
notes in `doc/integration.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

Layout figures come from the build `flow` described in `runs/14_table_crossings.rst`: `make gds` on 8 threads
from an empty build folder on the flow of commit 4b986b7 (RTL frozen at 20c572e), judged by the whole
`signoff run --record` that followed it, the second of two on that build (the first read a stale pending
list). The bench figures come from that run's `bench` check. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty, hold at the fast corner.

| target (specification) | measured | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | -0.628 ns (func, slow), 23 endpoints, 6.672 ns in all, `lane_enable[1]` to a clock gate of `u_merge` | sign-off, `14_table_crossings` | open |
| hold slack >= 0, both modes | +0.050 ns, every corner, shift outputs included | sign-off, `14_table_crossings` | met |
| port skew and clock-pin slew | port skew met; clock-pin slew 678 ps against 150 ps at 4 flops (typical corner) | sign-off `clocks`, `14_table_crossings` | open |
| core_clk insertion <= 3.0 ns | 3.473 ns (extracted, slow) | `make own-checks`, `14_table_crossings` | open |
| core_clk skew <= 0.6 ns | 1.343 ns (extracted, slow), with the answer registers 0.6 ns late by design | `make own-checks`, `14_table_crossings` | open |
| stb_clk insertion <= 0.8 ns to every lane flop | 0.470 ns worst lane | `make own-checks`, `14_table_crossings` | met, extracted |
| stb_clk skew <= 0.15 ns over capture flops | 0.007 ns worst lane | `make own-checks`, `14_table_crossings` | met, extracted |
| lane window met at setup and hold, both corners | 8 of 8 lane corners; setup 0.640 ns, hold 0.804 ns worst margins | `14_lane_window.csv` | met, extracted |
| SRAM pin slew and load within the macros' limits | every pin within its limits | sign-off `electrical`, `14_table_crossings` | met |
| slew and load on the other nets | slew up to 3.302 ns (limit 2.507) at 5 pins, load up to 324 fF (limit 300) at 4 pins | sign-off `electrical`, `14_table_crossings` | open |
| latency <= 20 core cycles | 17.12 cycles (19.04 to a key's last record) | bench `+test=latency` | met |
| throughput 1 record per core cycle | 1.0000 records per cycle | bench `+test=workload` | met |
| utilization 53% at freeze | 53.0% scan netlist, 53.6% placed, 58.8% finished | `12_first_signoff`, `make own-checks` in `14_table_crossings` | met |
| about 31,000 cells as placed | 52,431 placed (DEDUP_ENTRIES 12) | `14_table_crossings` | over the estimate |
| static IR drop <= 3% per rail | passes | sign-off `ir`, `14_table_crossings` | met |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | none on TopMetal2 | sign-off `routing`, `14_table_crossings` | met |
| routing, DRC and LVS clean | routing, DRC (main decks; the kit's extra rules left out, as at a release) and LVS pass; one antenna net, `_00459_`, ratio 428 against 200 | sign-off, `14_table_crossings` | open (antenna) |
| gate-level simulation | 24 of 24 runs pass, synthesized and final netlists | sign-off `gatesim`, `14_table_crossings` | met |
| SIGNOFF PASS | not signed off; every miss is a row of `signoff/pending` | `14_table_crossings` | open |

The outline is 3,872.64 x 967.68 um, so die_area_um2 is 3,747,476 (`doc/spec.rst`, RTL freeze).

## Status

The block is **not signed off**. What is closed: the specification, reference model, RTL, the
self-checking testbench (twelve runs, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants caught),
the constraints of both modes, the outline at RTL freeze (commit 20c572e), the designed core clock tree,
the lane clocks and windows, the flow to GDS with its repair stage after routing, and the SRAM pin limits.
In the third whole sign-off run (`runs/14_table_crossings.rst`, recorded in `runs/signoff.csv`) routing,
DRC and LVS pass for the first time, and slack, electrical, antenna and clocks are open.

What is open, each with its row in `signoff/pending`:

- TopMetal1 is derated by 40% over the compactor tables, which cleared the routing shorts there, but nets
  and leaf clock nets whose pins lie on both sides of the table row now detour through the gaps between
  the tables, up to about a millimetre. Setup before the repair after routing is 1.4 ns worse than in
  `eco1` (`runs/13_eco_signoff.rst`), and the repair leaves 23 setup endpoints at up to -0.628 ns, slew up
  to 3.3 ns and load up to 324 fF on 9 pins, and 678 ps of clock slew at 4 flops.
- Core clock insertion is 3.473 ns against 3.0 ns and skew 1.343 ns against 0.6 ns, from the same detours
  and from the answer registers, which arrive 0.6 ns late by design.
- One net, `_00459_`, breaks the antenna rule on Metal5 at lane 2's table pin edge (ratio 428 against 200).
- The placed cell count is far above the plan's estimate of 31,000, which no allowed window size reaches.

## Known weaknesses

These were found by probes, unit benches and reasoning, and are not yet answered by a test or a fix.

- `STATUS.lane_busy` is formed from the progress key against the last key, so once a lane's cycle counter
  has saturated (with `ERROR.cycle_overflow` set) it can read 0 while a table read of that lane is still
  in flight.
- The bench cannot read `DEDUP_ENTRIES` (ports only), so its constant must follow the RTL's; the directed
  cases check the value. The extra cycle of a split is not observable at the ports and is not checked.
- An AHB access in the first cycle after a core reset was only ever answered with ERROR, so the accepted
  outcome is not exercised. Ranges change only between phases, and the 32-bit counters never saturate.
- Drawing mutants with `--seed 2` left survivors in the lane path, among them a lost marker on lane 3 and
  `bank_ready` on lane 2, because only lane 0 is overflowed and only lane 0's backlog rate is measured.
- The assertion in `rtl/compactor_expander.sv` fires before reset in RTL runs that start from all ones;
  netlist simulations carry no assertions.
- The scan shift check proves connectivity and chain length with zero delays, not shift timing, and a swap
  of cells that keeps the lengths shifts identically. The four-state check covers idle lanes and one AHB
  read. The kit's cell models do not clock in Verilator as shipped, so the check simulates a run-time copy
  with renamed pins.
- Clock skew in the own clock report is the spread of late arrivals, so the 5% derates do not count as
  skew, and it runs on the flow's nominal extraction, not on the corner-scaled one.
- The clock tree copies wide clock gates per eighth of the strip (28 copies). Each copy shares the
  original's enable, so the enable net now spans the strip, and the copy thresholds (600 um, four
  registers, 64 registers for an early gate) were tuned on one placement.
- The fab clock delay stops at 12 buffers, and its 0.4 ns target and the answer registers' 0.6 ns were
  chosen on this build alone. The pre-route stages still time both corners on nominal wire capacitance,
  so they see about 0.5 ns less setup loss than the repair stage.
- Detailed routing is bounded at 12 iterations in the route stage and 8 in the repair stage. In
  `14_table_crossings` it ended at 18 and 2 Metal5 short markers in the strip inside the tables' pin edge;
  sign-off's routing check and LVS found no short there, and the difference was not traced.
- Global routing on the same tree database showed almost none of the detours' cost (-2.230 ns with the
  table derate, -2.120 ns without), so the derate was judged at global route on crossing counts alone.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the reference
model's tests, then `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement and scan stitching with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the floorplan
check's own bad input), `signoff run --early` on the stitched database, and the four-state reset check on
the synthesized netlist with its bad input. It took 23 minutes on 8 threads, with an empty HOME, on a clean clone of commit 2dc0268.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/flow/` |
| `make layout` | on to clock trees, routing, extraction and repair after routing, finishing and the GDS (`build/flow/final.gds`) |
| `make own-checks` | scan shift through every chain, four-state reset, lane window table, clock report, utilization |
| `make test-own-checks` | each own check against its bad input, which must fail |
| `make signoff` | the layout from a clean checkout, the own checks and the whole `signoff run` |

Each stage restarts when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread
count, and `BUILD` moves the build folder. `signoff run signoff/fce.toml -D build=FOLDER` judges another
build folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs the block off. It also needs Yosys 0.69 with its built-in `read_slang`, OpenROAD,
Verilator 5.046, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with pytest,
ImageMagick, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow scripts' platform under
`$FLOW_HOME`. Nothing of the kit is copied into the repository.
