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

The picture shows the routed design of the ninth build (`runs/18_clock_guides.rst`): fail banks on
the north edge, compactor tables under them, record buffers on the south edge either side of the record
pins, and the signal wiring without the supply straps.

A 133 MHz grade of revision 02 (release 1.3, `core_clk` at 7.5 ns, laid out afresh on the same outline
and pins) reaches SIGNOFF PASS at `fce_133` on its seventh build (`runs/24_grade_area.rst`), with
every own check and its views passing, and `make signoff` from a clean checkout rebuilds it with
releases 1.1 and 1.2 byte for byte and passes all three; see its section below.

Releases 1.1, 1.2 and 1.3 carry two faults that revision 03 mends: a failing start word costs the lane
path a second slot, so short patterns overflow the lane FIFO, and a core reset during a table write can
write another table entry. Revision 03's RTL and bench pass every function check at both clocks. Its
120 MHz layout (release 1.4) is signed off: SIGNOFF PASS at `fce_rev03` on a new layout, with every own
check (utilization 59.6%) and its views passing. Its 133 MHz layout (release 1.5) is signed off too: SIGNOFF PASS at `fce_rev03_133`, with every own check (utilization 59.9%) and its views passing. See its section below.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration
notes in `doc/integration.rst` and the review findings in `doc/design_review.rst`.

## Targets and results

Layout figures come from the ninth build (`runs/18_clock_guides.rst`): `make signoff` at 12 threads on
a clean clone of commit 175662b with an empty build folder, which ran the whole flow, the whole
`signoff run --record` (**SIGNOFF PASS**, 28 checks passed), the own checks (all six pass) and the
views, in 92 min. The bench figures come from that run's `bench` check. A rebuild from an empty folder
at commit 53ef26e (`runs/19_release_rebuild.rst`) gave the same sign-off figures to the last digit, and
its own checks gave the clock report's 2.699 ns and 0.360 ns again. Every figure below is release 1.1's
(revision 01); revision 02's are in the release 1.2 section below (`runs/21_release12.rst`, whose ECO database equals the fifth ECO run's of `runs/20_eco1.rst`). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and the specification's uncertainty, hold at the fast corner.

| target (specification) | measured | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | +0.248 ns (func, slow) | sign-off, `18_clock_guides` | met |
| hold slack >= 0, both modes | +0.060 ns, every corner, shift outputs included | sign-off, `18_clock_guides` | met |
| port skew and clock-pin slew | port skew met; clock-pin slew at most 65 ps (limit 150 ps, typical corner) | sign-off `clocks`, `18_clock_guides` | met |
| core_clk insertion <= 3.0 ns | 2.699 ns (extracted, slow) | `make own-checks`, `18_clock_guides` | met |
| core_clk skew <= 0.6 ns | 0.360 ns (extracted, slow) | `make own-checks`, `18_clock_guides` | met |
| stb_clk insertion <= 0.8 ns to every lane flop | 0.475 ns worst lane | `make own-checks`, `18_clock_guides` | met, extracted |
| stb_clk skew <= 0.15 ns over capture flops | 0.006 ns worst lane | `make own-checks`, `18_clock_guides` | met, extracted |
| lane window met at setup and hold, both corners | 8 of 8 lane corners; setup 0.645 ns, hold 0.802 ns worst margins | `18_lane_window.csv` | met, extracted |
| SRAM pin slew and load within the macros' limits | every pin within its limits | sign-off `electrical`, `18_clock_guides` | met |
| slew and load on the other nets | every pin within its limits (slow corner, both modes) | sign-off `electrical`, `18_clock_guides` | met |
| latency <= 20 core cycles | 17.12 cycles (19.16 to a key's last record) | bench `+test=latency` | met |
| throughput 1 record per core cycle | 1.0000 records per cycle | bench `+test=workload` | met |
| utilization 53% at freeze | 53.0% scan netlist, 54.0% placed, 59.7% finished | `12_first_signoff`, `18_clock_guides` | met |
| about 31,000 cells as placed | 52,697 placed, 62,492 finished without fill (DEDUP_ENTRIES 12) | `18_clock_guides` | over the estimate |
| static IR drop <= 3% per rail | 0.132% on VDD, 0.149% on VSS (typical corner, 58.1 mW) | sign-off `ir`, `18_clock_guides` | met |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | none on TopMetal2 | sign-off `routing`, `18_clock_guides` | met |
| routing, antenna, DRC and LVS clean | routing and antenna pass; DRC passes (main decks; the kit's extra rules left out, as at a release); LVS passes | sign-off, `18_clock_guides` | met |
| gate-level simulation | 24 of 24 runs pass, synthesized and final netlists | sign-off `gatesim`, `18_clock_guides` | met |
| SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `18_clock_guides` | met |

The outline is 3,872.64 x 967.68 um, so die_area_um2 is 3,747,476 (`doc/spec.rst`, RTL freeze).

## Status

Release 1.4 (revision 03 at 120 MHz) is **signed off**. Its layout from synthesis
(`runs/26_revision03_full_bank.rst`) gives SIGNOFF PASS at `fce_rev03` (30 checks passed; setup
+0.250 ns, hold +0.054 ns, 60.81 mW in sign-off), passes all six own checks (utilization 59.6%) and the
table reset check, and its views pass (VIEWS PASS, 14 views, 9 read-backs). Release 1.5 (revision 03 at
133 MHz) is **signed off**: its layout, finished by the area recovery stage on the closed database
(`runs/27_revision03_grade_recovery.rst`), gives SIGNOFF PASS at `fce_rev03_133` (30 checks passed; setup +0.074 ns, hold +0.072 ns, 68.26 mW in sign-off), passes
all six own checks (utilization 59.9%) and the table reset check, and its views pass (VIEWS PASS, 14
views, 9 read-backs). `signoff run --release` gave SIGNOFF PASS on both releases of revision 03 (31
passed each, `lock` 2 of 2 and `record` 23 of 23). Both copies pass `design`, `bench`, `coverage` and
`mutants`, and the new tests fail on the revisions before their mends (`runs/25_revision03.rst`,
`runs/26_revision03_full_bank.rst`).

Release 1.3, the 133 MHz grade, is **signed off**. Its seventh build (`runs/24_grade_area.rst`)
closes `core_clk` at 7.5 ns (+0.142 ns setup, +0.059 ns hold in sign-off), gives SIGNOFF PASS at
`fce_133`, and passes all six own checks (utilization 59.6%, within the project's 60% band after the
area recovery stage) and its views. On a clean checkout with an empty build folder, `make signoff`
gave SIGNOFF PASS for `fce`, `fce_eco1` and `fce_133` with every own check and the views passing on all
three, and every database came out byte for byte as recorded (`runs/24_grade_area.rst`, Clean
checkout). `signoff run signoff/fce_133.toml --release` on the seventh build gave SIGNOFF PASS,
31 checks passed, with `lock` and `record` (22 of 22) among them. Releases 1.1 and 1.2 stay signed off.

Release 1.2 (revision 02, by ECO 1) is **signed off**: SIGNOFF PASS at `fce_eco1` from a clean
checkout, with every own check passing (`runs/21_release12.rst`). Release 1.1 (revision 01) is
**signed off** (SIGNOFF PASS at `fce`, ninth build), and every one of the project's own
checks passes on the same build: scan shift, four-state reset, lane windows, clock report,
utilization and antenna ratios. What is closed: the specification, reference model, RTL, the
self-checking testbench (twelve runs, 99.8% of lines and 99.7% of branches covered, 30 of 30 and 20 of
20 mutants caught, 28 of 30 and 19 of 20 with `--seed 2`), the constraints of both modes, the outline at
RTL freeze (commit 20c572e), the lane clocks and windows, the flow to GDS with two repair rounds after
routing, the SRAM pin limits, the core clock tree, and the hand-off views (`make views`, read back). The
RTL batch of commit 4a2d56d registered the read answers beside their sources, gave each lane and the
merge their own `lane_enable` register, and fixed `STATUS.lane_busy` and a fab-reset fault found in the
review of the answer path.

The ninth build (`runs/18_clock_guides.rst`, recorded in `runs/signoff.csv`) passes setup (+0.248 ns)
and hold (+0.060 ns) in both modes, slew and load everywhere, clock-pin slew (at most 65 ps), routing,
antenna, DRC, LVS, IR and gate-level simulation. Its core clock arrives at every register and macro
between 2.339 and 2.699 ns (slow corner, extracted): insertion 2.699 ns and skew 0.360 ns against 3.0
and 0.6 ns. On the seventh build it was 3.200 and 0.845 ns, because global routing had sent seven clock
nets round through the gaps of the table row; the route stage now gives such nets a straight TopMetal1
spine (`flow/clock_guides.tcl`). No item of release 1.1, of revision 02 or of the 133 MHz grade is pending in `signoff/pending`. What stays outside the plan:

- The placed cell count is far above the plan's estimate of 31,000, which no allowed window size reaches.

## Release 1.1

Release 1.1 is the ninth build of `runs/18_clock_guides.rst`: `make signoff` on a clean clone of commit
175662b with an empty build folder (the RTL of commit 4a2d56d), which ended with SIGNOFF PASS (28
checks) and passed every own check. `signoff run signoff/fce.toml --release` on the same build folder
then ended with **SIGNOFF PASS** (29 checks passed; `lock` not applicable there, because the clone has
no locked limits beside it; `signoff lock` on the working checkout passes). The hand-off views come from
the same run: `make views` wrote its 14 views and read back all nine, the lane window table is
`runs/18_lane_window.csv`, and `doc/integration.rst` gives the integration notes with the figures of this
build. Later commits change only documents and the comments of `flow/clock_guides.tcl`; the
comments make the route stage run again on a build folder of 175662b, and that rerun gave the same
route databases byte for byte (`runs/18_clock_guides.rst`).

## Release 1.2 (revision 02, ECO 1)

Revision 02 adds the `STALLS` register (0x038, core cycles with `rec_valid` high and `rec_ready` low)
and reads `ID` as 4643_4502 (`doc/interface.rst`, Revisions). It is made as an ECO on release 1.1's
database, so release 1.1's RTL, bench and scripts stay as they are and `make` still rebuilds it: the
RTL and bench change is a patch in `eco/` that `make eco-source` applies to a copy, the layout change
is `make eco-layout` (one script a stage in `eco/`, on `build/flow/final.odb`), and
`signoff/fce_eco1.toml` signs it off with the same locked limits, a `[frozen]` table whose start is
release 1.1's final database, and goals of its own (no release cell moved, at most 1,664 cells added).

On the database of the fifth ECO run (`make eco-layout NUM_THREADS=12` with the scripts of commit
1a65261, on the rebuilt release database; `runs/20_eco1.rst`), `signoff run signoff/fce_eco1.toml
--record` (12 jobs, 13 min) ended with **SIGNOFF PASS** (30 checks passed; `rebuilt`, `levels`, `faults` and
`record` not applicable): setup +0.125 ns (slow, `rec_ready` to `u_writer.stall_count[26]`), hold
+0.051 ns (fast), 58.57 mW, `frozen` with 1,454 cells added, 1,265 removed, 19 resized and 0 moved
(29,638 nets with new wires).
Every own check passes on it (`make own-checks BUILD=build/eco1/flow CHECKS=build/checks_eco1
CHECK_NETLIST=build/eco1/flow/1_synth.v`): core_clk insertion 2.697 ns and skew 0.373 ns (release 2.699
and 0.360), the 64 new registers clocked at 2.184 to 2.573 ns (slow) on 28 core_clk leaves, lane
windows 8 of 8, scan shift 8 chains (chain 3 at 1,080 flops, the others 1,015 to 1,016), antenna
clean; `make views BUILD=build/eco1/flow` wrote its 14 views and read back all nine. The patched copy
passes `design`, `bench`, `coverage` and `mutants` in CI (30 of 30 and 20 of 20 mutants caught), and the
saturation bench passes (`eco/saturation.sh`).

`make signoff NUM_THREADS=12` on a clean clone of commit c6da1bf with an empty build folder
(`runs/21_release12.rst`, 159 min) rebuilt release 1.1, ran ECO 1 on it, and ended with **SIGNOFF PASS**
for both configurations (`fce`: 29 passed; `fce_eco1` with `--record`: 29 passed), every own check
passing and `make views` writing and reading back the views of both final databases. Its release route
databases (`8_cts.odb`, `9_global_route.odb`, `9_route.odb`) equal byte for byte those of commit
175662b's own tree and route stages (md5 sums against `runs/19_release_rebuild.rst`), and its ECO
database equals the fifth run's byte for byte, so the figures above are this run's too. `signoff run
signoff/fce_eco1.toml --release` on the fifth run's database then ended with **SIGNOFF PASS** (31 passed,
`lock` and `record` among them). Release 1.2 is **signed off**; release 1.1 stays signed off and
buildable.

| target (specification) | release 1.2 (revision 02) | run | state |
|---|---|---|---|
| core_clk 120 MHz, setup slack >= 0 | +0.125 ns (func, slow) | sign-off `fce_eco1`, `21_release12` | met |
| hold slack >= 0, both modes | +0.051 ns (fast) | sign-off `fce_eco1`, `21_release12` | met |
| core_clk insertion <= 3.0 ns, skew <= 0.6 ns | 2.697 ns, 0.373 ns (extracted, slow; new registers 2.184 to 2.573 ns) | `make own-checks`, `21_release12`; `eco/6_report.tcl`, `20_eco1` | met |
| lane window, both corners | 8 of 8 lane corners | `make own-checks`, `21_release12` | met |
| slew, load, routing, antenna, DRC, LVS, IR, gate-level simulation | every check passes; 58.57 mW | sign-off `fce_eco1`, `21_release12` | met |
| `[frozen]`: ports, pins, pin order, outline, placement | 0 changes; 1,454 cells added, 1,265 removed, 19 resized, 0 moved | sign-off `frozen`, `21_release12` | met |
| goals: no release cell moved, at most 1,664 cells added | 0 moved, 1,454 added | sign-off `goals`, `21_release12` | met |
| scan chains | 8 chains, chain 3 at 1,080 flops, 1,592 shift cycles | `make own-checks`, `21_release12` | met |
| SIGNOFF PASS | SIGNOFF PASS at `fce_eco1` (29 passed); `--release` 31 passed | `21_release12` | met |

The block has no spare cells, so this ECO changes base layers (placement, cells and fill), and so will
any later one: a metal-only fix is not possible on this database.

Release 1.0 was the seventh build of `runs/17_tree_balance.rst` (commit 8eec25d): SIGNOFF PASS, with
the project's clock report failing at 3.200 ns insertion and 0.845 ns skew.

## Release 1.3 (133 MHz grade, revision 02) - signed off

Release 1.3 is revision 02's function with `core_clk` at 7.5 ns, laid out afresh from synthesis with
release 1.2's outline, ports, pins and pin order, so that the chip only swaps the views
(`doc/spec.rst`, The 133 MHz grade). `make grade-source` makes its copy of `rtl/` and `tb/` in
`build/fce133/src` with revision 02's patches and the grade's timing patch (`grade/timing/lane_busy.patch`,
the lane terms of `STATUS.lane_busy` registered beside each lane), and `make grade-layout` runs the release's scripts into
`build/fce133` with the grade's settings: `CORE_PERIOD=7.5`, `SCAN_PORT_DELAY=3.0`, `CROSSING_BOUND=7.0`,
`POINTER_BOUND=3.5` and `READ_CLOCK_DELAY="0.15 0.3"` (the fail banks' and the record buffers' read
registers, placed at their macro pins and clocked that much after the macro). Each of these variables
defaults to the release's figure, so the release's constraints and scripts read as before.
`signoff/fce_133.toml` signs it off with the locked limits, the grade's modes, a `[frozen]` table whose
start is release 1.2's final database (ports, pins, pin order, outline) and goals of its own (period at
most 7.5 ns, insertion at most 3.0 ns). `make pointer-paths` reports the longest Gray pointer bit path
of a database against its bound.

The grade's stages after the tree differ from the releases' only where its settings ask:
`ROUTE_ROUNDS=3` (repair rounds on the global routes for nets that detour round the table row),
`ECO_OWN_DIODES=1` (its own antenna diodes after routing in place of the repair command) and
`CLOSURE_ROUNDS=4` (closure rounds on the extracted wires, `flow/9_4_closure.tcl`) and `AREA_RECOVERY=1`
(data cells with time to spare take a smaller drive on the closed database, `flow/9_5_recover.tcl`, from
which the finish stage starts). `runs/23_grade_closure.rst` and `runs/24_grade_area.rst` give the causes
and the figures of each.

![Grade routed layout](runs/routed_133.png)

The picture is the seventh build's final database (`runs/24_grade_area.rst`): the releases'
floorplan, with each two-port macro's read registers in a row under or over its pins.

| target (specification) | release 1.3 | run | state |
|---|---|---|---|
| core_clk 133 MHz, setup slack >= 0 | +0.142 ns (func, slow); +0.081 ns in the flow's own extraction | sign-off, `24_grade_area`, seventh build | met |
| hold slack >= 0, both modes | +0.059 ns (func, fast); shift +0.064 ns | sign-off, seventh build | met |
| core_clk insertion <= 3.0 ns, skew <= 0.6 ns over every register and macro | 2.852 ns and 0.564 ns (extracted, slow) | `make grade-checks`, seventh build | met |
| read registers after their macro (G2) | fail banks 0.17 to 0.18 ns, record buffers 0.29 ns (slow) | clock report's read table, seventh build | met |
| lane insertion <= 0.8 ns, capture skew <= 0.15 ns, lane window both corners | 8 of 8 lane corners; worst insertion 0.478 ns, capture skew 0.010 ns | `make grade-checks`, seventh build | met |
| Gray pointer bits <= 3.5 ns, words, handshake, resets <= 7.0 ns (G3) | `crossings`, `constrained`, `exceptions` pass; longest pointer bit path 0.650 ns | sign-off; `make pointer-paths`, seventh build | met |
| slew, load, clock-pin slew, routing, antenna, DRC, LVS, IR, gate-level simulation | all pass; IR drop 0.217% (65.5 mW, typical corner); 0 DRC markers | sign-off, seventh build | met |
| ports, pins, pin order and outline of release 1.2 | `frozen` passes | sign-off, seventh build | met |
| latency <= 20 cycles (first record) | 17.13 cycles (revision 02 testbench at 7.5 ns); 15.33 and 17.33 for one and three failing channels at the worst strobe phase, 19.33 to the last record | sign-off `bench`; `tests/grade/run.sh` (CI) | met in RTL simulation |
| one record per core cycle | 1.00 in every stretch, each of which offers 4.0 to 6.4 distinct records per shift cycle (1.33 needed) | same bench run; `grade/workload_rate.py` (CI) | met in RTL simulation |
| scan chains begin and end on core flops, shift through every chain | 8 chains of 979 to 1,070 flops, each beginning and ending on core flops; 8 of 8 shift their pattern (1,582 cycles) | `make grade-checks`, seventh build | met |
| utilization within the project's 50% to 60% band | 59.6% finished (54.8% placed; 60.9% before the area recovery) | `make grade-checks`, seventh build | met |
| hand-off views | 14 views, 9 read-backs pass | `make grade-views`, seventh build | met |
| SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `signoff run signoff/fce_133.toml --record`, seventh build | met |

The grade's copy passes `design`, `bench`, `coverage` and `mutants` at 7.5 ns (`make grade-ci`, run by
the test command up to commit 419a6a3). The grade's changes to the shared scripts and constraints keep the release's figures as
their defaults: `make layout eco-layout NUM_THREADS=12` with the stage scripts of commit 733923c rebuilt
release 1.1's tree, route and final databases and ECO 1's four databases byte for byte
(`runs/22_grade_trials.rst`, Release rebuild), and so did the same command at commit 96066ea, from an
empty build folder on another machine (`runs/23_grade_closure.rst`, Release rebuild), so releases 1.1
and 1.2 stay signed off and buildable.

## Revision 03: releases 1.4 (120 MHz) and 1.5 (133 MHz)

Revision 03 (`ID` 4643_4503) mends two faults that revisions 01 and 02, and so releases 1.1, 1.2 and 1.3,
carry (`doc/spec.rst`, Revisions; `runs/25_revision03.rst`):

- A failing start word took two fail bank words and two expander cycles, so back-to-back patterns of
  2 to 4 shift cycles whose start words fail overflowed the lane FIFO at 120 MHz (2-cycle patterns at
  133 MHz), and the dropped words moved the lane's later keys. Revision 03 writes it as one marker that
  carries its mask, and the expander expands that marker in the same cycles as a fail word. The same
  cause held the FIFO read for a fail word behind a marker that a full bank had held back, so a lane
  whose bank was full overflowed its FIFO with patterns of two or more shift cycles. Revision 03 drops
  and counts that word in the cycle in which the marker is stored, as it does every fail word while
  the bank is full (`runs/26_revision03_full_bank.rst`).
- Registers that reach the compactor tables' enables and address reset asynchronously, so a core reset
  between clock edges could move those pins inside the macro's setup and hold window and write a
  table half into another entry. Revision 03 resets each of them at a clock edge.

The change is a pair of patches (`eco/revision03_rtl.patch`, `eco/revision03_tb.patch`) that make
applies after revision 02's to a copy, so release 1.1's RTL, bench and scripts and revision 02's
patches stay as they are. Each clock grade is laid out afresh from synthesis by the release's scripts
(`eco/revision03.mk`): release 1.4 with the release's settings plus own antenna diodes in the repair
stages after routing and the closure rounds, release 1.5 with the grade's settings (two repair rounds
on the global routes), a closure load of 0.03 pF (`CLOSURE_LOAD`) and the area recovery with a 0.2 ns
bound and up to six repair rounds after its reroute (`RECOVER_SLACK`, `RECOVER_ROUNDS`). Both buffer long wires in the
tree stage from 1,000 um (release 1.4) and 700 um (release 1.5) rather than 400 um
(`MAX_WIRE_LENGTH`), and both derate Metal3 less in global routing (`ROUTE_ADJUSTMENTS`). Unset, these
settings leave the stages as the releases run them. `signoff/fce_rev03.toml` and `signoff/fce_rev03_133.toml` sign them off with the locked
limits, each with a `[frozen]` table that keeps release 1.1's floorplan outline, ports, pins and pin
order. `make signoff` builds and signs off both.

Release 1.4 is **signed off** (`runs/26_revision03_full_bank.rst`). Release 1.5 is **signed off** (`runs/27_revision03_grade_recovery.rst`): its closed layout filled 61.1% of the core, and the area recovery stage, now with repair rounds after its reroute and with nets across a macro left as routed, brings it to 59.9%. What revision 03 has:

| target (specification) | revision 03 | run | state |
|---|---|---|---|
| no FIFO overflow for patterns of two or more shift cycles | 4,000 back-to-back patterns each of 2, 3 and 4 cycles, every word failing: ERROR 0, LOST0 0, FAILS0 equal to the words sent, every record as the model's (revision 02 fails it); against a full bank, six cases of 1,500 patterns of 2 and 3 cycles (1 to 4 failing channels, `rec_ready` high or low part of the time): no `fifo_overflow`, FAILS0 + LOST0 equal to the words sent, records as the model's without the dropped words (revision 03 before the full-bank mend fails six at 8.333 ns and two at 7.5 ns) | bench `+test=overflow`, both periods | met in RTL simulation |
| patterns of one shift cycle | 3,000 back-to-back, one failing channel: all stored, ERROR 0; a backlog of 500 leaves at 1.0 records a cycle | bench `+test=overflow`, both periods | met in RTL simulation |
| a core reset leaves every other table entry as it was | table pins change only at clock edges (the wrapper's check; revision 02 fails it), 30 and 32 reset offsets over a table write, every other half unchanged | bench `+test=core_reset`; `make table-reset` (192 registers, all reset at an edge) | met in RTL simulation and structurally |
| design, bench, coverage, mutants | all pass at 8.333 ns and at 7.5 ns | `signoff run --only design,bench,coverage,mutants` on both copies | met |
| latency <= 20 cycles (first record) | bench 17.12 cycles at 8.333 ns, 17.13 at 7.5 ns; a failing start word 15.19 / 17.19 cycles (one, three channels) in step at 8.333 ns, up to 17.31 / 19.31 at 7.5 ns with the other strobes 22.4 ns behind | sign-off `bench`; `tests/grade/run.sh` | met in RTL simulation |
| one record per core cycle | 1.00 in every stretch (4.0 to 6.4 distinct records per shift cycle offered at 7.5 ns) | sign-off `bench`; `grade/workload_rate.py` | met in RTL simulation |
| SIGNOFF PASS at 120 MHz | SIGNOFF PASS fce_rev03, 30 checks passed; setup +0.250 ns, hold +0.054 ns, 60.81 mW | `make rev03-layout`; `signoff run signoff/fce_rev03.toml --record` | met |
| own checks at 120 MHz | scan shift (8 chains, 1,550 cycles), xprop, lane window, clock report, utilization 59.6% (band 50% to 60%), antenna and table reset (192 registers) pass | `make rev03-checks` | met |
| views at 120 MHz | VIEWS PASS, 14 views, 9 read-backs | `make rev03-views` | met |
| SIGNOFF PASS at 133 MHz | SIGNOFF PASS fce_rev03_133, 30 checks passed; setup +0.074 ns, hold +0.072 ns, 68.26 mW | `make rev03-grade-layout`; `signoff run signoff/fce_rev03_133.toml --record` | met |
| own checks at 133 MHz | scan shift (8 chains, 1,550 cycles), xprop, lane window, clock report, utilization 59.9% (band 50% to 60%), antenna and table reset (192 registers) pass | `make rev03-grade-checks` | met |
| views and pointer paths at 133 MHz | VIEWS PASS, 14 views, 9 read-backs; longest pointer bit path 0.600 ns against 3.5 ns | `make rev03-grade-views`; `make rev03-pointer-paths` | met |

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
  shares the original's enable, and the copy thresholds (600 um, four registers, the next eighth, 64
  registers for an early gate) were tuned on one placement. Leaf nets more than 0.15 ns before the median
  get up to four padding buffers, judged on estimated wires at the tree stage; the ninth build's
  extracted skew is 0.360 ns against the 0.6 ns target.
- Global routing orders clock nets like any other net, and in its own map TopMetal1 over the tables is
  full (the 40% derate, the straps and the signal crossings), so it sends clock nets that cross the
  table row round through the gaps. The route stage replaces the guides of each clock net whose guides
  run over 1.5 times its pins' half perimeter plus 150 um by a TopMetal1 spine with Metal5 ribs
  (`flow/clock_guides.tcl`; seven nets on the ninth build, `runs/18_clock_guides.rst`). A net detoured
  by less than that keeps its route; the repair at global route still times those seven nets on their
  old routes; the spine is not a Steiner tree, so a net with pins spread along the row gets more wire
  than it needs (617 um for pins 560 um apart); the tree stage, which times estimated wires, cannot see
  any of it; and nothing but the router's marker count and sign-off checks that the detailed router
  found the spine's track. The north tree tried in the eighth build (`runs/17_tree_balance.rst`) was
  sent round along the congested channel north of the row, which the threshold would now catch, but it
  was not tried again.
- The second repair round buffers each net with an extracted slew or load miss beside its driver, once;
  a net that its own reroute makes worse is not looked at again. Its setup repair only resizes gates
  (it cannot rebuffer nets that carry extracted parasitics), and closed the `table_half` tree on the
  seventh build but not on the sixth build's database.
- The fab clock delay stops at 20 buffers, and its 0.3 ns window was chosen on one build (15 buffers there).
- Revision 02: a lost reset on `u_writer.stall_answer` is seen by no bench, since the register copies the
  count every cycle and no read reaches it in the first cycle after reset. Saturation is shown only by
  `eco/saturation.sh`, which presets the count, so sign-off's mutants never test it there. `STALLS` reads
  0 one cycle later than the other counters after `CTRL.clear`, which no AHB read can see.
- ECO 1's repair before routing times every net on placement estimates, on which some release paths miss
  setup by up to 0.41 ns that the release's extracted timing passes, so it also sizes release cells on
  those paths. Its closure stage repairs in rounds on the extracted wires, at most four. A release cell
  that repair wants larger but that cannot grow in place gets its own size back, so a path whose only
  mend is such a cell stays as it is (a release path at -0.003 ns on the flow's extraction in a trial,
  `runs/20_eco1.rst`). Each round's routing also moves wires of nets that no round changed, which can
  then break the antenna rule; only the next round mends them, and the last round has no next. The
  extractor keeps the factor last given to `adjust_rc` for the next extraction in the same session: the
  closure stage sets it back to one after each extraction, and any new script that extracts twice in
  a session must do the same. The ECO routes every signal net again in detail from its guides, so most
  of the nets with new wires are nets that it did not change. The new buffer on `rec_ready` drives a net
  of its own name (`eco1_port_buffer_0`) until the finishing script gives such nets a suffix, so in the
  closure stage OpenSTA read that net's SPEF nodes as pins of the instance and warned (STA-1652, 748
  warnings in the fifth run's log); the closure stage's timing of the stall count's paths, which run
  through that net, is therefore in doubt. The final database names it `eco1_port_buffer_0_net`, and
  neither its reports nor sign-off warn. The whole ECO was run twice with the same scripts (the fourth
  run's stages up to routing with the fifth run's closure, and the clean-checkout run of
  `runs/21_release12.rst`) and gave the same final database byte for byte; only 12 threads were tried.
- Releases 1.1 and 1.2 bound every crossing at 8.0 ns with `-ignore_clock_latency`, which lets the
  older of two Gray pointer changes arrive more than one core period late once the tree's spread is
  counted; their constraints stay as they are. On release 1.1's final database the longest pointer bit
  path is 0.59 ns against that 8.0 ns bound (`make pointer-paths`, slow corner, flow extraction), so the
  looseness is in the bound and not in the layout. The grade bounds the pointer bits at 3.5 ns.
- The grade's latency bench (`tests/grade/latency_tb.sv`) also fails when a word's first record comes
  half a cycle later than this RTL gives (15.83 and 17.83 cycles), which catches one added register stage
  but also ties the bench to this RTL's figures. Lagging strobes did not change the latency for lags under
  22.5 ns, so the case that the design review worked (other lanes almost a period behind) is run but does
  not bind. `grade/workload_rate.py` takes each stretch's length in shift cycles as typed in from the
  revision 02 testbench, and averages over whole stretches.
- The grade's synthesis at 7.5 ns gives the same netlist as at 8.333 ns, because the ABC script maps for
  least delay and reads no period. The cycle count's increment comes out as a ripple of 14 stages.
- `STATUS.lane_busy` of lane 2 is registered beside the bridge, not beside its source. In the flow's
  own report of the final database (`final_setup.txt`, flow extraction, slow corner) the worst
  `core_clk` path runs from `u_extractor2.cycle[0]` (x about 2,580 um) through a ripple of about
  twenty gates on the cycle count, then about 1.6 mm west through five repeaters to
  `u_bridge.status_held[10]` (x about 965 um), with +0.05 ns of slack (arrival 9.96 ns, required
  10.01 ns, on a rebuild of the release at the head of main). Sign-off's own setup slack is
  +0.248 ns. The released RTL stays as it is. The grade's timing patch registers the lane terms beside
  each lane (after a first version, registered at the top of the design, missed by 1.30 ns on the
  second build of `runs/22_grade_trials.rst`); no `lane_busy` path fails on the fourth build.
- The grade meets the project's 60% utilization band only by winning area back after closure: its
  repair stages leave 60.9% (sixth build), and the area recovery stage (`flow/9_5_recover.tcl`) brings
  the seventh build to 59.6% by giving 4,755 data cells a smaller drive on the closed database
  (`runs/24_grade_area.rst`). Its rules are the stage's own (0.5 ns of setup slack and 0.75 ns of slew
  through each resized cell, on the closure's extraction), not the resizer's, whose
  `repair_timing -recover_power` crashed on the routed database. It reroutes about 7,700 nets, and
  setup on the flow's extraction falls from +0.108 to +0.081 ns (sign-off +0.143 to +0.142 ns). The
  grade's clock tree is unchanged: 2,090 `buf_16` on clock nets, each at most eight pins; a tree of
  smaller leaf buffers was probed (about 13,600 um2 less) but not built. The margin under the band is
  0.4% of the core.
- The grade's closure rounds change the routed database beyond buffers and sizing: three of the
  window's split registers move 480 um to their entries' clock gates (their clock-edge buffers go), and
  lane 2's write pointer first stage trades places with the flop before it in chain 3 after routing.
  Sign-off's `crossings`, `structure` and `gatesim`, and the own scan shift check, pass on the result,
  so the scan order of those two flops is set after routing, outside the stitch stage, whose own
  ordering still allows a first stage before a lockup latch.
- The grade's route stage estimates -0.252 ns on the global routes, but its routed database reads
  -1.543 ns extracted, with 112 slew or load misses: nets that cross the table row still run longer
  than their global routes. The repair rounds after routing mend it; the global routes do not.
- The grade's sixth build was made once in the working build folder, with the closure stage run four
  times on the same repair database as its causes came to light (`runs/23_grade_closure.rst`). The
  seventh build repeats it up to the closure and adds the area recovery, whose run in the build folder
  gave the scratch trial's database byte for byte (`runs/24_grade_area.rst`). The clean-checkout run
  was not one uninterrupted `make signoff` from an empty folder: a clean clone built the layouts with
  `make layout eco-layout` and `make grade-layout` (partly at an earlier commit whose stage scripts are
  the same but for the new stage), and `make signoff` then found them up to date. Only 12 threads
  were tried.

- Revision 03's table fault shows in simulation only through the table wrapper's own timing check
  (`rtl/sram_1p_64x64.sv` in the copy): the kit's zero-delay macro model writes with the pins that it
  sees at the edge, so the readback after each reset cannot show a half written into another entry.
  The core reset run tries two offsets in each core cycle of a table write, after 200 ns of a quiet
  bus; back-to-back accesses, which move the write by a cycle, are not swept. The structural check
  (`make table-reset`) covers every register in front of the tables' enables and address. A register
  that takes the core reset at a clock edge can still see `core_rst_n` fall inside its own setup
  window, as any register behind an asynchronously asserted reset can.
- The overflow run's phase against a full bank reaches the cycles in which a held-back marker is
  stored by timing, not by force, and the lane enable phase of `+test=skew` sweeps six strobe phases
  to put a fail word behind an enable's marker (5 of 6 trials catch `word_counted` held at 0 at
  8.333 ns, 6 of 6 at 7.5 ns); only coverage would show that a later change moved either. The
  full-bank cases infer a drop at the record port (a word whose key never arrives), so a word lost
  behind the bank would count as dropped and only the check that `LOST0` equals the dropped words
  catches it. At 7.5 ns only two of the six full-bank cases overflowed the FIFO before the mend.
- Patterns of one shift cycle are run with one failing channel a word: 3,000 of them are stored
  whole at both periods, and a backlog of 500 leaves at 1.0 records a cycle, since the expander takes
  the next marker in the cycle of the previous word's group. The 3,000-pattern case alone would not
  catch a marker that takes a second cycle, which the backlog case does (0.67 records a cycle on a
  hand-made copy). A range write reaches a marker with fails one cycle later than a marker without,
  since the mode of the next pattern is looked up a cycle ahead; the bench rewrites a range in
  traffic only about 100 patterns ahead of the markers.
- A failing start word's first record waits for the other lanes' start markers, so it comes later the
  more their strobes lag: at 7.5 ns 17.31 and 19.31 cycles for one and three channels at a 22.4 ns lag,
  and 21.31 to the three-channel word's last record (`tests/grade/run.sh`). Lags of 22.5 ns and more
  are not measured; on the trend, the first record would reach 20 cycles at about 27 ns. Revision 02
  gives the same figures at that lag.
- The route stages read `ROUTE_ADJUSTMENTS`, the two repair stages after routing `OWN_DIODES`, the
  tree stage `MAX_WIRE_LENGTH`, the closure stage `CLOSURE_LOAD` and the area recovery stage
  `RECOVER_SLACK` and `RECOVER_ROUNDS`, which revision 03 sets; unset, they run as before, except
  that the area recovery stage now also repairs timing misses in its rounds after routing and leaves
  cells on nets across a macro at their size. The closure stage's nets to buffer moved to
  `flow/closure_nets.tcl`; run again, it gave both revision 03 layouts' closed databases byte for byte. The closure stage now also
  removes chained rebuffer cells in each round and moves a run of several synchronizer first stages
  in front of a lockup latch, and the second repair stage looks an antenna report's net up by its
  name as written before its unescaped name. Releases 1.1 to 1.3 were not rebuilt with these scripts,
  so that their databases come out byte for byte as recorded rests on the code path, not on a run.
  Revision 03's layouts were made at 6 (120 MHz) and 7 (133 MHz) threads only.
- Release 1.5 meets the project's 60% utilization band by 0.08% of the core (59.92%), and only through
  the area recovery stage: its closed database fills 61.1%. The stage's reroute of about 8,000 nets
  cost neighbouring paths up to 0.3 ns, which its repair rounds won back (setup +0.029 ns, hold
  +0.031 ns on the flow's extraction, against +0.047 and +0.032 ns before it). Its setup repair stops on
  `RSZ-0074` wherever a net changed in the round has no global route, so only the buffers beside the
  drivers acted. A Metal5 short over a table that came back in every round on two nets across the
  table was reported where a probe that decoded every wire found none within 0.7 um; its cause was not found, and the stage now
  leaves every net across a macro as routed (1,134 cells keep their size). The layout's recovery was
  run as a scratch trial on the closed database and its result put into the build folder with the
  stage's stamp (`runs/27_revision03_grade_recovery.rst`); make then ran only the finish and stream
  stages. The 714 hold buffers that the tree stage adds without the 400 um repeaters are about 0.3% of
  the core. Each lane's range compares at 133 MHz are placed beside the bridge's range registers, up
  to 2.4 mm from the lane; a registered copy of the ranges per lane did not move them, and a placement
  region for such copies was not tried (`runs/26_revision03_full_bank.rst`).
- Two make targets of one revision 03 layout started side by side (`make rev03-grade-checks` beside
  `make rev03-grade-views`, say) both write the source copy's stamp and can make the copy at the same
  moment; one of them then stops (`cp: cannot create directory`). Run such targets one after the other
  (`runs/27_revision03_grade_recovery.rst`).
- Without the 400 um repeaters, the 120 MHz layout's worst paths after routing were small gates on
  long nets (-2.329 ns extracted, 279 slew or load misses), which the two repair stages and two
  closure rounds closed. Its margin to the 60% band is 0.4% of the core. `RECOVER_SLACK` and the
  area recovery stage stay in the flow for the 133 MHz grade; release 1.4 no longer runs them.
- The coverage run of revision 03's copy leaves one branch of `ahb_slave.sv` unreached: the ERROR answer
  when the core is found in reset while a request is being loaded, which needs a core reset 20 to 40 ns
  before an address phase.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the reference
model's tests, then `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants` on release
1.1's RTL, `signoff run signoff/fce_rev03.toml --only design,bench,coverage,mutants` on revision 03's
patched copy and the saturation bench of `STALLS` on it (`eco/saturation.sh`, which presets the count
inside the writer and so cannot run among sign-off's benches), the flow through global placement and
scan stitching with its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, the floorplan and scan targets, and the floorplan check's own bad
input), `signoff run --early` on the stitched database, the four-state reset check on the synthesized
netlist with its bad input, the table reset check's bad input (release 1.1's floorplan database), and
the unit benches (`make unit`, about a minute). For revision 03 at 133 MHz it then runs `signoff run
signoff/fce_rev03_133.toml --only design,bench,coverage,mutants` on the 133 MHz copy, the workload rate
script on that run's log and on its bad input, the latency bench on both revision 03 copies (7.5 and
8.333 ns) with its bad input at 7.5 ns (one more register stage on the lanes' path), and the 133 MHz
flow through global placement with its floorplan and scan checks, `signoff run --early` and the table
reset check on the stitched database (`make rev03-ci`). ECO 1 (release 1.2) and revision 02's 133 MHz
grade (release 1.3) are no longer part of it; their scripts and patches stay in `eco/` and `grade/`,
and `make ci` and `make signoff` at commit 419a6a3 run them (`make signoff-releases` still does).
On a clean clone of commit 85e3079 with an empty HOME and `NUM_THREADS=6`, beside a 7-thread
layout stage, it passed in 27 min 24 s (later commits change documents, records and settings of
stages that CI does not run). On a clean clone of commit 6df6b8c with `NUM_THREADS=8`, beside the views of a
layout, it passed in 31 min 18 s, and at commit 33df7f5 with `NUM_THREADS=6`, beside a 6-thread layout
stage, in 28 min 42 s. On a clean clone of commit 304413b with `NUM_THREADS=2` it passed in 52 min 49 s,
beside two layout builds of 6 and 7 threads; it was not timed at the default of 12 threads on an idle
machine. At commit 66e3ed1, with ECO 1's and revision 02's grade's checks in place of revision 03's, it
took 26 min 2 s at 12 threads beside two 12-thread builds, and 20 min 30 s at commit 668efb8 beside a
3-thread probe.

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/flow/` |
| `make layout` | on to clock trees, routing, extraction and two repair rounds after routing, finishing and the GDS (`build/flow/final.gds`) |
| `make own-checks` | scan shift through every chain, four-state reset, lane window table, clock report, utilization, antenna ratios on the final database |
| `make test-own-checks` | each own check against its bad input, which must fail |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode), each read back (`doc/integration.rst`) |
| `make test-views` | the views check against an empty abstract, which must fail |
| `make unit` | the unit benches of the AHB bridge, record writer, lane, merge and window, and the answer-path bench on the whole FCE (run in CI) |
| `make eco-source` | revision 02's copy of `rtl/` and `tb/` (`build/eco1/src`), with `eco/revision02_*.patch` applied |
| `make eco-layout` | synthesis of the patched copy and ECO 1 on `build/flow/final.odb`, to `build/eco1/flow/final.gds` |
| `make grade-layout` | the 133 MHz grade from synthesis to GDS in `build/fce133` (`make grade-place` stops after placement) |
| `make grade-checks`, `make grade-views` | the own checks and the views of the grade's final database |
| `make grade-ci` | revision 02's 133 MHz part of the test command at commit 419a6a3 |
| `make rev03-source`, `make rev03-grade-source` | revision 03's copies of `rtl/` and `tb/` (`build/rev03/src`, `build/rev03_133/src`), with revision 02's and 03's patches (and the grade's timing patch at 133 MHz) |
| `make rev03-layout`, `make rev03-grade-layout` | revision 03 from synthesis to GDS at 120 MHz in `build/rev03` (6 threads) and at 133 MHz in `build/rev03_133` (7 threads) |
| `make rev03-checks`, `make rev03-grade-checks` | the own checks and the table reset check of each final database |
| `make rev03-views`, `make rev03-grade-views`, `make rev03-pointer-paths` | the views of each, and the 133 MHz layout's Gray pointer paths |
| `make table-reset`, `make test-table-reset` | the start points of the tables' enable and address cones must all reset at a clock edge (`checks/table_reset.tcl`); the bad input is release 1.1's floorplan database |
| `make rev03-ci` | revision 03's 133 MHz part of the test command |
| `make pointer-paths` | the longest Gray pointer bit path of a database against its bound: the grade's final database at 3.5 ns by default; `POINTER_ODB=build/flow/final.odb POINTER_VARS=` for release 1.1 at 8.0 ns (`POINTER_OUT` names the report) |
| `make signoff` | revision 03's two layouts (releases 1.4 and 1.5) from a clean checkout, then for each the whole `signoff run --record`, the own checks, the table reset check and the views |
| `make signoff-releases` | release 1.1's layout, ECO 1 and revision 02's 133 MHz grade, then for each the whole `signoff run`, the own checks and the views (the `make signoff` of commit 419a6a3) |

Each stage restarts when the content of its inputs changes. `NUM_THREADS` (default 12, the count of the
builds of `runs/17_tree_balance.rst` and `runs/18_clock_guides.rst`) pins the thread count, and `BUILD` moves the build folder. `signoff run signoff/fce.toml -D build=FOLDER` judges another
build folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs the block off. It also needs Yosys 0.69 with its built-in `read_slang`, OpenROAD,
Verilator 5.046, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with pytest,
ImageMagick, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow scripts' platform under
`$FLOW_HOME`. Nothing of the kit is copied into the repository.
