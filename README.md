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

The picture shows the routed design (`runs/12_first_signoff.rst`): fail banks on the north edge, compactor
tables under them, record buffers on the south edge either side of the record pins, and the signal wiring
without the supply straps.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration
notes in `doc/integration.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

Layout figures come from the build `final` of commit 9d8bc79 (RTL frozen at 20c572e), described in
`runs/12_first_signoff.rst`; the bench figures from CI on a clean clone of commit 50af20c. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, hold at the fast corner.

| target (specification) | measured | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | -1.075 ns (func, slow), 144 endpoints from lane registers to the register file's read data | sign-off, `12_first_signoff` | open |
| hold slack >= 0, both modes | met in func; shift output hold -0.496 ns at `ahb_hrdata` | sign-off, `12_first_signoff` | open |
| core_clk insertion <= 3.0 ns | 2.864 ns (extracted, slow) | `make clock-report`, `12_first_signoff` | met |
| core_clk skew <= 0.6 ns | 0.759 ns (extracted, slow) | `make clock-report`, `12_first_signoff` | open |
| stb_clk insertion <= 0.8 ns to every lane flop | 0.470 ns worst lane | `12_lane_window.csv` | met, extracted |
| stb_clk skew <= 0.15 ns over capture flops | 0.011 ns worst lane | `12_lane_window.csv` | met, extracted |
| lane window met at setup and hold, both corners | setup 0.640 ns, hold 0.805 ns worst margins | `12_lane_window.csv` | met, extracted |
| latency <= 20 core cycles | 17.12 cycles (19.16 to a key's last record) | bench `+test=latency` | met |
| throughput 1 record per core cycle | 1.0000 records per cycle | bench `+test=workload` | met |
| utilization 53% at freeze | 53.0% scan netlist, 53.6% placed, 58.4% finished | `12_first_signoff`, `make utilization` | met |
| about 31,000 cells as placed | 52,431 placed, 61,386 finished (DEDUP_ENTRIES 12) | `12_first_signoff` | over the estimate |
| static IR drop <= 3% per rail | passes | sign-off `ir`, `12_first_signoff` | met |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | 5.54 m of wire, none on TopMetal2 | sign-off `routing`, `12_first_signoff` | met |
| routing, DRC and LVS clean | 63 router markers, 12 shorts; DRC 2 TM1.b markers so far; LVS 7 shorts | sign-off, `12_first_signoff` | open |
| gate-level simulation | 22 of 24 runs fail from a random start | sign-off `gatesim` | open |
| SIGNOFF PASS | not signed off; every miss is a row of `signoff/pending` | `12_first_signoff` | open |

The outline is 3,872.64 x 967.68 um, so die_area_um2 is 3,747,476 (`doc/spec.rst`, RTL freeze).

## Status

The block is **not signed off**. What is closed: the specification, reference model, RTL, the
self-checking testbench (twelve runs, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants caught),
the constraints of both modes, the outline at RTL freeze (commit 20c572e), the designed core clock tree,
the lane clocks and windows, and the first pass to GDS. In the first whole sign-off run
(`runs/12_first_signoff.rst`) the checks of placement, macros, grid, antennas, IR drop, power, parasitics,
corners, equivalence, structure, crossings, constraints and exceptions pass.

What is open, each with its row in `signoff/pending`:

- Routing ends with 63 markers (12 shorts), nearly all where nets cross the compactor tables, so LVS finds
  7 shorts and the GDS is not clean.
- Setup misses by 1.075 ns on paths from lane registers to the register file's read data across the strip,
  which the flow's own extraction does not show. The ECO stage exists but times the block on the flow's
  extraction; it has to read sign-off's parasitics before it can close these.
- Core clock skew is 0.759 ns against 0.6 ns on the routed database, although it met 0.528 ns on
  estimated parasitics.
- SRAM pins break slew (0.835 ns) and load (84.4 fF) limits, and the shift mode's port skew is 1.809 ns.
- Gate-level simulation fails from a random start on both netlists, which the RTL bench does not show:
  an extra lane 0 record comes out first and shifts every later one, so some state that a record
  depends on is not cleared by reset. It is not yet traced to its register, and it is an RTL fault.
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
  skew.
- The clock tree copies wide clock gates per eighth of the strip (28 copies). Each copy shares the
  original's enable, so the enable net now spans the strip, and the copy thresholds (600 um, four
  registers, 64 registers for an early gate) were tuned on one placement.
- Detailed routing is bounded at 12 iterations and the ECO stage leaves routing markers alone, so the flow
  can end with markers, which sign-off then fails.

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
| `make layout` | on to clock trees, routing, the ECO stage, finishing and the GDS (`build/flow/final.gds`) |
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
