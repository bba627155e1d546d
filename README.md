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

The picture shows the routed design after the repair stage (`runs/15_closure_build.rst`): fail banks on
the north edge, compactor tables under them, record buffers on the south edge either side of the record
pins, and the signal wiring without the supply straps.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration
notes in `doc/integration.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

Layout figures come from the build `flow` described in `runs/15_closure_build.rst`: the whole flow from an
empty build folder at 12 threads on the RTL of commit 4a2d56d, with its repair, finishing and streaming
stages run a third time with the repair stage of commit eb45184, judged by the whole `signoff run --record`
that followed it (`build/signoff/fce15b`: SIGNOFF OPEN, 27 checks passed, clocks and electrical open). The bench figures come from that run's
`bench` check. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, hold at the fast corner.

| target (specification) | measured | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | +0.103 ns (func, slow) | sign-off, `15_closure_build` | met |
| hold slack >= 0, both modes | +0.040 ns, every corner, shift outputs included | sign-off, `15_closure_build` | met |
| port skew and clock-pin slew | port skew met; clock-pin slew 186 ps against 150 ps at 5 flops (typical corner) | sign-off `clocks`, `15_closure_build` | open |
| core_clk insertion <= 3.0 ns | 3.143 ns (extracted, slow) | `make own-checks`, `15_closure_build` | open |
| core_clk skew <= 0.6 ns | 1.084 ns (extracted, slow) | `make own-checks`, `15_closure_build` | open |
| stb_clk insertion <= 0.8 ns to every lane flop | 0.475 ns worst lane | `make own-checks`, `15_closure_build` | met, extracted |
| stb_clk skew <= 0.15 ns over capture flops | 0.009 ns worst lane | `make own-checks`, `15_closure_build` | met, extracted |
| lane window met at setup and hold, both corners | 8 of 8 lane corners; setup 0.642 ns, hold 0.801 ns worst margins | `15_lane_window.csv` | met, extracted |
| SRAM pin slew and load within the macros' limits | every pin within its limits | sign-off `electrical`, `15_closure_build` | met |
| slew and load on the other nets | slew up to 3.894 ns (limit 2.507) at 11 pins, load up to 317.1 fF (limit 300) at 3 pins, on nets across the table row | sign-off `electrical`, `15_closure_build` | open |
| latency <= 20 core cycles | 17.12 cycles (19.16 to a key's last record) | bench `+test=latency` | met |
| throughput 1 record per core cycle | 1.0000 records per cycle | bench `+test=workload` | met |
| utilization 53% at freeze | 53.0% scan netlist, 54.0% placed, 59.6% finished | `12_first_signoff`, `15_closure_build` | met |
| about 31,000 cells as placed | 52,697 placed (DEDUP_ENTRIES 12) | `15_closure_build` | over the estimate |
| static IR drop <= 3% per rail | 0.238% on VDD, 0.149% on VSS (typical corner, 57.8 mW) | sign-off `ir`, `15_closure_build` | met |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | none on TopMetal2 | sign-off `routing`, `15_closure_build` | met |
| routing, antenna, DRC and LVS clean | routing and antenna pass; DRC passes (main decks; the kit's extra rules left out, as at a release); LVS passes | sign-off, `15_closure_build` | met |
| gate-level simulation | 24 of 24 runs pass, synthesized and final netlists | sign-off `gatesim`, `15_closure_build` | met |
| SIGNOFF PASS | not signed off; every miss is a row of `signoff/pending` | `15_closure_build` | open |

The outline is 3,872.64 x 967.68 um, so die_area_um2 is 3,747,476 (`doc/spec.rst`, RTL freeze).

## Status

The block is **not signed off**. What is closed: the specification, reference model, RTL, the
self-checking testbench (twelve runs, 99.8% of lines and 99.7% of branches covered, 30 of 30 and 20 of 20
mutants caught, 28 of 30 and 19 of 20 with `--seed 2`), the constraints of both modes, the outline at RTL
freeze (commit 20c572e), the lane clocks and windows, the flow to GDS with its repair stage after routing,
the SRAM pin limits, and the hand-off views (`make views`, read back). The RTL batch of commit 4a2d56d
registered the read answers beside their sources, gave each lane and the merge their own `lane_enable`
register, and fixed `STATUS.lane_busy` and a fab-reset fault found in the review of the answer path.

In the fifth whole sign-off run (`runs/15_closure_build.rst`, recorded in `runs/signoff.csv`) setup and
hold in both modes, routing, antenna, DRC and LVS pass, and core clock insertion and skew came down from
3.473 and 1.343 ns (`14_table_crossings`) to 3.143 and 1.084 ns. What is open, each with its row in
`signoff/pending`:

- Slew at 11 pins and load at 3, on nets from small cells that cross the compactor table row and detour
  to a gap between the tables (for example `_27654_`, from y = 380 to 614 um at x = 615 um, over lane 0's
  table), rerouted after the repair stage's last repair.
- Clock-pin slew of up to 186 ps at 5 of the merge's head-buffer registers, at the typical corner.
- Core clock insertion and skew (own clock report). The placement keeps lane logic, the merge's head
  buffers and the dedup window's registers on both sides of the table row; three attempts to fence them
  failed in global placement (GPL-0301), and the tree per side of the row did not reach the targets alone.
  This is the second attempt at these targets.
- The placed cell count is far above the plan's estimate of 31,000, which no allowed window size reaches.

## Release 1.0

Release 1.0 is the build `flow` of `runs/15_closure_build.rst`: the RTL of commit 4a2d56d through the flow
of commit 8b7865e, with the repair, finishing and streaming stages of commit eb45184, judged by the whole
sign-off run `build/signoff/fce15b` (SIGNOFF OPEN, 27 checks passed, clocks and electrical open). The block is **not signed off**: slew and load at 14
pins, clock-pin slew at 5 pins and the core clock's insertion and skew are open, each with its figure and
cause in `signoff/pending` and under Status above. `signoff run --release` was therefore not run. The
hand-off goes on from this routed database: `make views` wrote its 14 views and read back all nine, the
lane window table is `runs/15_lane_window.csv`, and `doc/integration.rst` gives the integration notes with
the figures of this build.

## Known weaknesses

These were found by probes, unit benches and reasoning. Each says what answers it, or why nothing does yet.

- `STATUS.lane_busy` on a saturated lane is checked only with a group waiting for a credit (`+test=ahb`,
  which fails on the RTL before commit 4a2d56d). A table read in flight lasts two cycles, which no AHB read
  can aim at, so that case rests on the expander's holding flag alone (`runs/16_bench_weaknesses.rst`).
- The bench cannot read `DEDUP_ENTRIES` (ports only), so its constant must follow the RTL's. The directed
  split cases check the value, and `+test=split` measures the extra cycle of a split as key spacing at the
  record port (17 cycles a key against 16).
- After a core reset, `+test=core_reset` starts a write and `ID`, `TABLE` and `STATUS` reads 0 to 7
  `fab_clk` cycles after the release and checks ERROR, then every access accepted with its data. The
  7-cycle bound is the bench's own and assumes running strobes. A fab reset during a table read is run
  only in the unit bench `answer_review_tb` (`make unit`). Ranges change only between phases, and the
  32-bit counters never saturate.
- With `--seed 2`, 28 of 30 mutants and 19 of 20 in control logic are caught. The three survivors change
  nothing at the ports: the unreset first stage of lane 0's `lane_ready` synchronizer, a read of lane 0's
  table during a write that nothing takes, and the window writing free entries in a cycle with no group.
- The scan shift check proves connectivity and chain length with zero delays, not shift timing, and a swap
  of cells that keeps the lengths shifts identically. The four-state check covers idle lanes and one AHB
  read. The kit's cell models do not clock in Verilator as shipped, so the check simulates a run-time copy
  with renamed pins.
- Clock skew in the own clock report is the spread of late arrivals over every core register, so the 5%
  derates do not count as skew.
- The clock tree copies wide clock gates per eighth of the strip and per side of the table row. Each copy
  shares the original's enable, and the copy thresholds (600 um, four registers, 64 registers for an early
  gate) were tuned on one placement.
- The fab clock delay stops at 20 buffers, and its 0.3 ns window was chosen on one build (15 buffers there).
- The unit benches (`make unit`) do not run in CI.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the reference
model's tests, then `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement and scan stitching with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, the floorplan and scan targets, and the floorplan
check's own bad input), `signoff run --early` on the stitched database, and the four-state reset check on
the synthesized netlist with its bad input. It took 7 min 21 s at the default of 12 threads, with an empty HOME,
on a clean clone of commit 636827a.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/flow/` |
| `make layout` | on to clock trees, routing, extraction and repair after routing, finishing and the GDS (`build/flow/final.gds`) |
| `make own-checks` | scan shift through every chain, four-state reset, lane window table, clock report, utilization, antenna ratios on the final database |
| `make test-own-checks` | each own check against its bad input, which must fail |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode), each read back (`doc/integration.rst`) |
| `make test-views` | the views check against an empty abstract, which must fail |
| `make unit` | the unit benches of the AHB bridge, record writer, lane, merge and window, and the answer-path bench on the whole FCE (not run in CI) |
| `make signoff` | the layout from a clean checkout, the whole `signoff run`, the own checks and the views |

Each stage restarts when the content of its inputs changes. `NUM_THREADS` (default 12, the count of the
build `flow` of `runs/15_closure_build.rst`) pins the thread count, and `BUILD` moves the build folder. `signoff run signoff/fce.toml -D build=FOLDER` judges another
build folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs the block off. It also needs Yosys 0.69 with its built-in `read_slang`, OpenROAD,
Verilator 5.046, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with pytest,
ImageMagick, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow scripts' platform under
`$FLOW_HOME`. Nothing of the kit is copied into the repository.
