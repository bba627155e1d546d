# Subiaco-FCE

The FCE (fail-signature capture engine) is the block of a scan-tester channel chip that turns the fail
bits of 32 scan channels into records naming a scan chain and a cell. Four lanes of eight channels arrive
on their own forwarded 100 MHz strobes; the FCE counts shift cycles and patterns, expands each failing
channel through a compactor table, merges the lanes in (pattern, cycle) order, collapses candidates that
several channels report into one record with a hit count, and streams 64-bit records to the DMA block on
the 120 MHz core clock. An AHB-Lite slave on a 50 MHz fabric clock loads the tables and reads the counters.
It is one flat block in IHP SG13G2, a 4:1 strip with ten SRAM macros, taken from SystemVerilog to GDS by
the Yosys and OpenROAD scripts in `flow/`.

![Placed layout](runs/placed.png)

The picture shows the placed design on the frozen outline (`runs/10_frozen_outline.rst`): fail banks on the north
edge, compactor tables under them, record buffers on the south edge either side of the record pins.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration
notes in `doc/integration.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

Figures come from the runs named, made with the files of commit f9d96b2 (RTL frozen at 20c572e);
the bench figures were measured again on a clean checkout of commit b1e826f. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, hold at the fast corner.

| target (specification) | measured | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | +0.01 ns placed, -0.08 ns after global-route repair | `10_frozen_outline` | open: not routed |
| core_clk hold slack >= 0 (fast) | +0.06 ns after global-route repair | `10_frozen_outline` | open: not routed |
| core_clk insertion <= 3.0 ns | 3.597 ns (stock tree) | `10_frozen_outline`, `make clock-report` | open |
| core_clk skew <= 0.6 ns | 0.782 ns | `10_frozen_outline`, `make clock-report` | open |
| stb_clk insertion <= 0.8 ns to every lane flop | 0.460 ns worst lane | `10_frozen_outline`, `make lane-window` | met on the tree, estimated parasitics |
| stb_clk skew <= 0.15 ns over capture flops | 0.012 ns worst lane | `10_lane_window.csv` | met on the tree, estimated parasitics |
| lane window met at setup and hold, both corners | setup 0.630 ns, hold 0.820 ns worst margins | `10_lane_window.csv` | met on the tree, estimated parasitics |
| latency <= 20 core cycles | 17.12 cycles (19.16 to a key's last record) | bench `+test=latency` | met |
| throughput 1 record per core cycle | 1.0000 records per cycle | bench `+test=workload` | met |
| utilization 53% at freeze | 53.0% scan netlist, 53.6% placed, 58.8% after the tree | `10_frozen_outline` | met |
| about 31,000 cells as placed | 52,484 placed, 50,070 synthesized (DEDUP_ENTRIES 12) | `10_frozen_outline` | over the estimate |
| static IR drop <= 3% per rail | not run | | open |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | set in the flow and checked by `flow/check_floorplan.tcl` | `make ci-flow` | not yet on a routed database |
| SIGNOFF PASS | whole run not made: no routed database yet | `signoff/pending` | open |

The outline is 3,872.64 x 967.68 um, so die_area_um2 is 3,747,476 (`doc/spec.rst`, RTL freeze).

## Status

The block is **not signed off**. What is closed: the specification, reference model, RTL, the
self-checking testbench (twelve runs, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants caught),
the constraints of both modes (the early sign-off passes), the flow to detailed placement with its CI
checks, the outline at RTL freeze (commit 20c572e), and the lane clocks and windows on the clock tree.

What is open, each with its row in `signoff/pending`:

- Detailed routing did not converge and was stopped: 1,180 violations after ten iterations and still 1,170
  forty minutes into the eleventh, mostly Metal4 over the SRAMs in the earlier run. So there is no routed
  database, GDS or whole sign-off run yet (`runs/09_first_route.rst`, `runs/10_frozen_outline.rst`).
- The core clock tree is the stock one and misses insertion (3.6 ns) and skew (0.78 ns). A hand-built trunk
  was tried and needs its gated branches balanced.
- In the first routing trial chain 0 began on an AHB slave flop at the west end of the strip, and its path
  from `scan_in[0]` missed the 8.0 ns crossing bound by 0.80 ns after the tree (`runs/09_first_route.rst`).
  The stitch now begins and ends every chain on a core flop. In the frozen-outline build chain 0 already
  began on one, so no tree or routing run has shown the fix yet.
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
- The assertion in `rtl/compactor_expander.sv` fires before reset in RTL runs that start from random
  values; netlist simulations carry no assertions.
- The scan shift check proves connectivity and chain length with zero delays, not shift timing, and a swap
  of cells that keeps the lengths shifts identically. The four-state check covers idle lanes and one AHB
  read. The kit's cell models do not clock in Verilator as shipped, so the check simulates a run-time copy
  with renamed pins.
- Clock skew in the own clock report is the spread of late arrivals, so the 5% derates do not count as
  skew. Gate-level simulation of the netlists has not been run.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the reference
model's tests, then `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement and scan stitching with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the floorplan
check's own bad input), `signoff run --early` on the stitched database, and the four-state reset check on
the synthesized netlist with its bad input. It takes about 20 minutes on 8 threads.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/flow/` |
| `make layout` | on to clock trees, routing, finishing and the GDS (`build/flow/final.gds`) |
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
