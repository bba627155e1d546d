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

The picture shows the routed design after the repair stage (`runs/13_eco_signoff.rst`): fail banks on the
north edge, compactor tables under them, record buffers on the south edge either side of the record pins,
and the signal wiring without the supply straps.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration
notes in `doc/integration.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

Layout figures come from the build `eco1` described in `runs/13_eco_signoff.rst`: the routed database of
`runs/12_first_signoff.rst` (commits 4e28c55 and 9d8bc79, RTL frozen at 20c572e) repaired by the stages of
commit 60c0480, and judged by a whole `signoff run --record`, whose DRC had two tiles still running
after 2 h 15 min when these figures were taken. The bench figures come from that run's
`bench` check. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, hold at the fast corner.

| target (specification) | measured | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | -0.033 ns (func, slow), 1 endpoint, `u_bank3.spare_valid` to `u_expander3.mode[0]` | sign-off, `13_eco_signoff` | open |
| hold slack >= 0, both modes | met at every corner, shift outputs included | sign-off, `13_eco_signoff` | met |
| port skew and clock-pin slew | met in both modes | sign-off `clocks`, `13_eco_signoff` | met |
| core_clk insertion <= 3.0 ns | 2.982 ns (extracted, slow) | `make clock-report`, `13_eco_signoff` | met |
| core_clk skew <= 0.6 ns | 0.878 ns (extracted, slow), with the answer registers 0.6 ns late by design | `make clock-report`, `13_eco_signoff` | open |
| stb_clk insertion <= 0.8 ns to every lane flop | 0.470 ns worst lane | `12_lane_window.csv`, unchanged in `13_eco_signoff` | met, extracted |
| stb_clk skew <= 0.15 ns over capture flops | 0.011 ns worst lane | `12_lane_window.csv` | met, extracted |
| lane window met at setup and hold, both corners | setup 0.640 ns, hold 0.805 ns worst margins | `12_lane_window.csv` | met, extracted |
| SRAM pin slew and load within the macros' limits | load up to 81.8 fF (limit 64), slew up to 0.664 ns (limit 0.595) | sign-off `electrical`, `13_eco_signoff` | open |
| latency <= 20 core cycles | 17.12 cycles (19.04 to a key's last record) | bench `+test=latency` | met |
| throughput 1 record per core cycle | 1.0000 records per cycle | bench `+test=workload` | met |
| utilization 53% at freeze | 53.0% scan netlist, 53.6% placed, 58.4% finished | `12_first_signoff`, `make utilization` | met |
| about 31,000 cells as placed | 52,431 placed (DEDUP_ENTRIES 12) | `12_first_signoff` | over the estimate |
| static IR drop <= 3% per rail | passes | sign-off `ir`, `13_eco_signoff` | met |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | none on TopMetal2 | sign-off `routing`, `13_eco_signoff` | met |
| routing, DRC and LVS clean | 21 shorts and 7 spacing markers over the compactor tables; LVS 10 shorts; DRC 8 back-end markers, two extra-rule tiles without a result after 2 h 15 min | sign-off, `13_eco_signoff` | open |
| gate-level simulation | 24 of 24 runs pass, synthesized and final netlists | sign-off `gatesim`, `13_eco_signoff` | met |
| SIGNOFF PASS | not signed off; every miss is a row of `signoff/pending` | `13_eco_signoff` | open |

The outline is 3,872.64 x 967.68 um, so die_area_um2 is 3,747,476 (`doc/spec.rst`, RTL freeze).

## Status

The block is **not signed off**. What is closed: the specification, reference model, RTL, the
self-checking testbench (twelve runs, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants caught),
the constraints of both modes, the outline at RTL freeze (commit 20c572e), the designed core clock tree,
the lane clocks and windows, the first pass to GDS, and the repair stage after routing. In the second
whole sign-off run (`runs/13_eco_signoff.rst`) every check passes except slack, electrical, routing and
LVS, and DRC had no verdict yet.

What is open, each with its row in `signoff/pending`:

- Routing ends with markers and shorts, all in the row of compactor tables, where north-south nets cross
  the tables on Metal5 and TopMetal1 only. LVS finds 10 shorts there, one of them joining VDD and VSS
  through a signal net, and the GDS is not clean. The repair stage makes this worse, because each round
  reroutes several hundred nets through the same row.
- One setup endpoint misses by 0.033 ns, from lane 3's fail bank to its expander's mode register through
  the range comparators.
- Table read outputs drive up to 81.8 fF against the macros' 64 fF, and four SRAM inputs reach 0.664 ns of
  slew against 0.595 ns: the repair fixes them on estimated wires, and rerouting makes them long again.
- Core clock skew is 0.878 ns against 0.6 ns: 0.759 ns from the tree on extracted wires, and the answer
  registers now arrive 0.6 ns late by design.
- The placed cell count is far above the plan's estimate of 31,000, which no allowed window size reaches.

The repair stage as committed now (commit ea690f0) adds slew, load and setup margins. On the same routed
database it closed setup (+0.167 ns) and hold and left one SRAM load and three SRAM slews over, with 24
routing shorts and 8 LVS shorts, in a partial sign-off run only (`eco2` in `runs/13_eco_signoff.rst`).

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
- Detailed routing is bounded at 12 iterations in both stages, and its last iterations over the tables
  run for 15 to 40 minutes on one thread, so the flow ends with markers, which sign-off then fails.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the reference
model's tests, then `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement and scan stitching with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the floorplan
check's own bad input), `signoff run --early` on the stitched database, and the four-state reset check on
the synthesized netlist with its bad input. It took 11 minutes on 8 threads on a clean clone of commit 60c0480.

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
