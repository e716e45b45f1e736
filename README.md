# Tweed-TDEC trace decoder

Tweed-TDEC decodes compressed RISC-V branch trace for the debug-probe ASIC. It
takes four 500 MHz serial lanes from the PHYs, drops idle words, aligns the
lanes on markers, cuts the 128-bit stream into packets, and walks each hart's
program through a code map of basic blocks with three interleaved walk engines.
The reconstructed program flow leaves as 16-bit record slots on a 128-bit
AXI4-Stream. Register accesses and code-map loads arrive in band on a 64-bit
AXI4-Stream. It is one flat block, `tweed_tdec`, in ASAP7 with 11 SRAM
macros, signed off at an 800 MHz core clock. A 1.0 GHz grade of the same
layout is in preparation as release 1.2.

![Final layout of release 1.1, cells coloured by unit](doc/images/layout.png)

*Final layout of release 1.1 (run 10), cells coloured by unit, from
`make picture`. Dark grey: SRAM macros (lane buffers in the western column,
code-map banks back to back at the centre, return stacks north and south of
them). Blue: lanes. Cyan: deskew. Green: parser. Red, orange and purple: walk
engines 0, 1 and 2 with their hart queues. Brown: code-map crossbar. Pink:
bank registers. Olive: formatter. Mid grey: configuration. Light grey: logic
gates, whose unit flat synthesis does not keep, and the clock, repair and
hold buffers.*

## Status

Release 1.1 is signed off. Its build, run 10, ran the flow of commit eff2191
in a clean clone laid out as CI's, with the locked limits and testbench beside
it and an empty build folder. `make signoff SIGNOFF_ARGS=--record` wrote
runs/signoff.csv from the final database and ended in SIGNOFF PASS, and
`make signoff SIGNOFF_ARGS=--release` then ran on the same database and ended
with **SIGNOFF PASS**: 29 checks passed, lock was judged against the locked
files and record against runs/signoff.csv, and frozen, antenna, rebuilt,
levels and faults had nothing to judge (ASAP7 has no antenna rules, and the
block has no ECO configuration, hardened level or planted fault). In both
runs the project's clock, Gray-bus, Vt and utilization reports and the
four-state, scan shift and formal runs passed, and `make views` built the
hand-off views and read every one back. At that release nothing of the 800
MHz configuration stood in signoff/pending or tb/pending. Since the RTL
changed for release 1.2, signoff/pending holds the record rows of both
configurations, whose recorded figures are release 1.1's, and the 1.0 GHz
configuration's setup misses on release 1.1's layout, until release 1.2's
layout is signed off.

Release 1.1 cuts the standard cells' power on the workload from 25.46 mW to
19.68 mW with a clock gate over each engine's hart-queue entries, at
unchanged function, rate, clocks, modes, outline and pins. It is an RTL
change after the freeze of release 1.0, made for that release's power report
(runs/, run 10).

Release 1.2 is a 1.0 GHz grade of the block (core_clk at 1.0 ns in `func`),
judged with release 1.1 by a second configuration, signoff/tweed_tdec_1g.toml,
which includes the locked 1.0 GHz limits. It is not released yet, and
release 1.1 stays the signed-off release. Its first part (run 11) made the
testbench and the cases hold at both periods and set the grade's budgets in
the specification (section 10.4). Its second part has so far changed the
RTL for 1.0 ns and built the flow's clock-tree, report and view changes:

* Run 12: the walk engines, hart queues, parser, configuration, lanes and
  deskew were changed at the endpoints of release 1.1 at 1.0 ns (commits
  6eb591e to d410532). Both configurations pass bench (walk 1.0000, parser
  1.0000), coverage (98.9% / 98.2%) and mutants (28 and 27 of 30, 20 of 20
  control) at d410532, and `make formal`, the four-state run and `make
  activity` pass.
* Run 13 built a layout to GDS at 1.0 ns (+14.4 ps of setup at SS in the
  flow's final report, no router violation) on a die that had grown to
  207.252 x 165.780 um with the netlist, because the floorplan sized the die
  from the cell area at 54%. The placement trials of run 12 had grown dies
  too. Its sign-off runs were stopped, and none of its figures is a
  sign-off figure.
* Run 14 places the design in release 1.1's outline (200.448 x 160.380 um,
  57.4% of the core at the floorplan) and judges the placement gate there.
  The placement meets the specification's rule with release 1.1's subtree
  latencies (+30.1 ps at SS, +17.0 ps with ideal clocks, no failing
  endpoint), and the pin order regenerated from it is identical to release
  1.1's. The tree step left +22.3 ps of setup at SS and +15.0 ps of hold at
  FF with 3,470 hold buffers, and global routing had no overflow and left
  +11.5 ps, all at 1.0 ns in the flow's own timing. Detailed routing ended
  with no violation (610,806 um of wire), and the ECO stage read +41.5 ps of
  setup at SS and +9.2 ps of hold at FF on the extracted routed database at
  1.0 ns, in the flow's own timing. The final stage, the sign-off of both
  configurations and the release follow.

Neither grade of release 1.2's RTL is signed off. The layout at the outline,
its sign-off with both configurations, the release sequence and release
1.2's hand-off views are the next work.

The DRC deck ran on the windows that the sign-off draws, not on the whole
die. Timing, power and IR drop rest on typical-only SRAM views with a 10%
derate and are estimates. The SRAM cells of the GDS are empty, and chip
assembly must replace them.

### Releases

The table below names each release by its commit and by the commit whose
flow its build ran. Later commits change only documents and files generated
from that build.

| Release | Release commit | Build | Flow commit | Change |
| --- | --- | --- | --- | --- |
| 1.0 | c3e4fc9 | run 09 | make final at 8b2edf8, ECO and final stages at a800178 | First signed-off release, 800 MHz |
| 1.1 | eff2191 | run 10 | eff2191 (make final at ea0b359, ECO and final stages at a76eff5 and eff2191) | Entry clock gates, 19.68 mW standard-cell power |

Release 1.2, the 1.0 GHz grade on the same layout, is not released yet.

To rebuild a release, clone the repository, check out its release commit
with an empty build folder, and run `make signoff SIGNOFF_ARGS=--release`.
Release 1.1 builds from eff2191 and from every later commit up to df75164.
The commits from 6eb591e on, the first RTL change of release 1.2, build
release 1.2's design only.

The commits of releases 1.0 and 1.1 predate the testbench, the cases and
the 1.0 GHz limits that are locked today. A sign-off of those commits beside
today's locked files therefore fails its lock check, and its verdict is
FAIL. Its other checks judge that commit's own testbench, constraints and
layout against the limits that the commit holds, so they should give the
figures that the release recorded. Such a rebuild of release 1.0 or 1.1
beside today's locked files was not run.

## Targets

The table gives each target against run 10 (release 1.1, records in runs/).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Parser cycles per 128-bit word | at most 1.6 | 1.000 | `+test=workload`, sign-off bench |
| Walk cycles per block, slowest engine | at most 1.0 | 1.000 | `+test=workload`, sign-off bench |
| Testbench runs on RTL and final netlist | all pass | 12 of 12; 24 of 24 gate-level | sign-off bench and gatesim |
| Mutants caught, all / control | 85% / 70% | 96.7% / 100% | sign-off mutants |
| Line / branch coverage | 90% / 90% | 99.1% / 98.3% | sign-off coverage, also in CI |
| Setup, both modes, SS | WNS at least 0 | +18.5 ps (func), +853.9 ps (shift) | sign-off slack |
| Hold, both modes, all corners | WNS at least 0 | +8.2 ps (FF, both modes) | sign-off slack |
| core_clk insertion, skew at SS | 350 ps, 80 ps | 317.9 ps, 54.9 ps | doc/reports.rst |
| core_clk insertion, skew at FF | 350 ps, 80 ps | 206.2 ps, 40.7 ps | doc/reports.rst |
| rx_clk insertion, skew | 350 ps, 80 ps | at most 76.1 ps, 14.7 ps (SS) | doc/reports.rst |
| Gray bus delay, spread | 1.0 ns, 200 ps | at most 111.0 ps, 39.7 ps (SS); 55.0 ps, 18.2 ps (FF) | doc/reports.rst |
| SLVT share | at most 35% | 11.2% | doc/reports.rst |
| Outline, starting utilization | 1.25:1 at 54% | 200.448 x 160.380 um die (32,148 um2), 54% | locked goal, flow/check_floorplan.tcl |
| Static IR drop, VDD / VSS | 3% each | 2.12% / 2.10% | sign-off ir, bump plan of the specification |
| Standard-cell power on the workload | at most 21.0 mW (release 1.1 target) | 19.68 mW (25.46 mW in release 1.0) | sign-off power_mw less macro_power_mw, estimate |
| Total power on the workload | none | 67.30 mW: 19.68 standard cells, 29.12 SRAM Liberty, 18.50 specification's SRAM estimates | sign-off power, estimate |
| Cell area | at most 12,450 um2 (release 1.1 cap) | 12,388 um2 | sign-off size |
| Global-route overflow, router markers | 0, 0 | 0, 0 | flow logs |
| DRC, LVS | clean | clean (DRC on the sign-off's windows) | sign-off drc, lvs |
| Slew, capacitance, fanout | within limits | worst slew 315.7 ps (SS) and 295.0 ps (FF) against 320 ps | sign-off electrical |
| Clock-pin slew at typical | 60 ps | 31.4 ps | sign-off clocks |
| Scan shift, twelve chains | all deliver | 12 of 12 chains | tests/scan (`make scan`) |
| Four-state reset | no unknown control output | pass, with and without traffic | tests/fourstate (`make fourstate`) |
| Cells | about 50,000 planned | 86,763 after synthesis, 86,988 placed | sign-off size |

### The 1.0 GHz grade

The table gives the 1.0 GHz configuration's figures against run 11, which
judged release 1.1's RTL and layout at 1.0 ns. The function figures come from
`signoff run --only lock,design,bench,coverage,mutants` at commit 7981bd0, and
the layout figures from the whole sign-off of release 1.1's final database at
commit 2244406, whose RTL and flow are those of eff2191. The other limits are
the 800 MHz grade's.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Walk cycles per block, slowest engine | at most 1.0 | 1.000 (5,760 blocks in 5,760 cycles) | `+test=workload` on `workload_1g`, sign-off bench |
| Parser cycles per 128-bit word | at most 1.6 | 1.000 | `+test=workload`, sign-off bench |
| Testbench runs on RTL and netlists | all pass | 12 of 12; 24 of 24 gate-level on release 1.1's netlists (commit 334c74d) | sign-off bench and gatesim |
| Mutants caught, all / control | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20) | sign-off mutants |
| Line / branch coverage | 90% / 90% | 99.1% / 98.3% | sign-off coverage |
| Setup, func, SS | WNS at least 0 | -231.5 ps, 4,829 endpoints, TNS -421.7 ns (release 1.1's layout) | sign-off slack; the same in `flow/report_grade.tcl` |
| Setup, func, TT | WNS at least 0 | -33.4 ps on `rec_tready`, 49 endpoints | sign-off slack |
| Setup, func, FF / hold, FF | WNS at least 0 | +60.7 ps / +8.2 ps | `flow/report_grade.tcl`; hold also sign-off slack |
| Static IR drop, VDD / VSS | 3% each | 2.52% / 2.50% (release 1.1's layout) | sign-off ir |
| Total power on the workload | none | 83.07 mW: 24.83 standard cells, 58.24 SRAMs | sign-off power, estimate |

### Release 1.2 targets

Release 1.2 adds these targets of its own to the limits of both grades. The
limits do not carry them, so the sign-off does not judge them. None has a
figure from release 1.2's layout at the outline yet.

| Target | Grade | Bound | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- | --- |
| Standard-cell power on the workload | 800 MHz | at most 21.0 mW | 19.68 mW (run 10) | not measured |
| Standard-cell power on the workload | 1.0 GHz | at most 26.0 mW | 24.83 mW on release 1.1's layout (run 11) | not measured |
| Cell area | both | at most 13,600 um2 | 12,388 um2 | not measured; 16,717 um2 after synthesis against release 1.1's 15,754 |
| SLVT share of cells | both | stated (limit 35%) | 11.2% | not measured; 3.9% at trial G's placement |
| Synthesized cells | both | under 100,000 (locked) | 86,763 | 95,033 (run 14's synthesis) |

## What is closed and what is open

Closed: the specification, interface and integration documents, the pin
orders and the clock and Gray-bus report generated from the release build,
the plan review tables, the reference model with fourteen generated cases (twelve, and the workload and parser cases again for the 1.0 GHz grade), the
RTL of every unit, the testbench with twelve runs at both grades,
the formal proofs, the four-state, scan and elaboration checks, constraints
for both modes, the flow to GDS with pins placed by interface, scan chains
restitched by clock leaf after the tree, the ECO stage (Vt swaps, stronger
drivers and split nets), the standalone hand-off views with their read-back,
the placement checks and the early sign-off in CI, and the release sign-off
of run 10. Release 1.1 kept release 1.0's margins of setup, hold and
core_clk skew (runs/, run 10, section 6).

Open, and left as they are:

* The design has 86,763 cells against the plan's 50,000 with three engines
  (runs 01 and 03), so the block and its clock tree are larger than the plan
  assumed. Release 1.2's RTL synthesizes to 95,033 cells, 57.4% of the
  outline's core at the floorplan (run 14).
* The tree step adds 3,466 hold buffers (3,172 in release 1.0). Most serve
  the 15 ps hold margin on scan hops inside one leaf, whose slack before
  repair lies between 0 and 15 ps (run 08). On release 1.2's placement in
  the outline it added 3,470, of which 3,028 are on scan inputs and 61 on
  paths with less than 100 ps of setup at SS, all of those ahead of logic
  gates (run 14).
* core_clk's latest sink is at 317.9 ps at SS against 350 ps (309.8 ps in
  release 1.0). On release 1.2's tree it is 336.4 ps on the placement
  estimate (run 14). The pin wire to the trunk buffer takes 41.0 ps at SS
  and the buffer 40.6 ps, and the balance step pads the early subtree heads
  with 14 whole buffers; the clock report now gives these figures at both
  corners.
* A mutant that only widens an entry gate's enable changes no port, because
  every entry also holds on its write enable, so the bench cannot catch it.
  `make activity` now checks every cycle of the workload that each entry
  gate's enable is the OR of its engine's entry write enables, and it failed
  on a copy with a widened enable (run 11, section 5). The sign-off's mutant
  sample has still drawn none.
* Release 1.2 is not built at the outline yet (run 14), so neither grade of
  its RTL is signed off, and its power, IR drop, cell area and hand-off views
  are not measured. Until then the 1.0 GHz requirement on the chip's power
  and IR budget is the plan's estimate, and release 1.1's layout misses
  setup at 1.0 ns by 231.5 ps at SS (run 11).
* Sign-off mutant 8 holds an engine's clock-gate enable at 1, which changes
  no port, so the locked bench cannot catch it. `make activity` compares
  each engine gate's enable with the specification's conditions in every
  workload cycle and failed on a copy with the enable held at 1 (run 12).
  Mutant 26 (`u_parser.slot_header[76]` held at 1) survives the 1.0 GHz
  bench only; why its cases leave that bit without effect was not traced.
* At 1.0 GHz the testbench's lanes 0 and 3 keep one phase against
  `core_clk`, because their 2.000 ns clocks are exact multiples of 1.0 ns.
  Lanes 1 and 2 drift through every phase at both grades.
* `parser_1g` catches parser mutant 23 only through a sweep of lane 2's
  clock phase, which rests on the testbench's 1.990 ns lane 2 period.
* The testbench allows a resumed hart's sync packet 10 ns after a lane
  reset's release, while the interface lets the lane flush drop words up to
  12 ns after it. No run has failed on the difference.
* The case generator sets the reference model's ratio of core cycles to a
  lane line by writing the model's module constant from outside
  (`set_ratio` in model/gen_cases.py), once for each grade. The model takes
  no ratio of its own, so a model used without the generator runs at the
  800 MHz ratio.
* OpenSTA in the installed OpenROAD disables an ASAP7 ICG cell's default CLK
  to GCLK arc once the cell's conditional arc, true when ENA or SE is held at
  1 and carrying only the falling edge, is in force. In shift mode the
  placement check therefore holds test_mode at 1 on every load except the
  SE pins of all six clock gates (the three engine gates and, from release
  1.1, the three entry gates), which times the gated registers with no
  endpoint excused, and the shift timing models are written with test_mode
  free.
* Mutant 21 (a formatter slot bit) survives the bench. formal/ proves it
  equivalent to the design with abc pdr and aigsmt z3 (`make formal`), while
  the sign-off's own proof on the flat block does not finish.
* The floorplan check's routing-layer test looks at the wires of the
  database it reads, and the placed database that CI gives it has none, so
  it judges only the flow's layer settings. The sign-off's routing check
  judged the layers of run 10's routed database.
* The placement check traces the chains of placement. The chains restitched
  after the tree are built by flow/scan_reorder.tcl to lengths within one
  flop, and it fails when it cannot close a chain or when a chain would end
  on a synchronizer's first stage. The scan shift simulation of the final
  netlist then shifts through all twelve.
* The project's power estimate (`make power-estimate`) covers the clock
  network alone, on the placement's wire estimate; the sign-off's power check
  measures the whole block.
* The pin order is the block's proposal; no agreement with the PHY,
  capture-buffer or host-link owners is recorded.
* CI took 26.3 minutes on an idle machine at 334c74d, against its aim of
  20, and release 1.0's 24.3 there. Since then its flow lane also builds the
  `rec_tready` tree and places a larger netlist in a denser core; the run of
  1f65964 took 38.9 minutes on 7 CPUs and was not timed on an idle machine.
  Stopping its flow at global placement, all that the requirements ask of
  it, would save about 6.8 minutes and the tree's 4, but the placement
  checks would then read an unlegalized database; this was not tried.

## Tools

The project needs the installed `signoff` command (the sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, SBY with Z3 and ABC, Verilator 5, Icarus Verilog, KLayout and
Python 3. Only the ASAP7 kit is used.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; top `tweed_tdec` |
| models/ | Simulation models of the three SRAM macros |
| model/ | Reference model and the generator of tests/cases/ |
| tb/ | Self-checking top-level testbench |
| formal/ | SBY proofs of the formatter survivor's equivalence and of the register flags |
| tests/cases/ | Generated test cases (lane words, commands, expected records) |
| tests/fourstate/, tests/scan/, tests/elaboration/, tests/activity/ | Four-state reset simulation, scan shift simulation, engine-count elaboration check, clock-gate enable counts of the workload |
| constraints/ | SDC for the `func` and `shift` modes, and the flow's own variant of `func` |
| flow/ | OpenROAD-flow-scripts configuration and the project's own Tcl hooks |
| signoff/ | Sign-off configurations of both grades, the locked limits and the list of open items |
| doc/ | Specification, interface, plan review, integration notes, pin orders, clock and Gray-bus report |
| runs/ | Table and records of the runs that decided something |

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the function checks (model, cases, elaboration, four-state, formal proofs, the clock-gate activity check, then `signoff run --only` lock and design, bench, coverage and mutants for the 800 MHz configuration and all five for the 1.0 GHz one) on 7 CPUs beside the flow through placement on 8, then the three placement checks and `signoff run --early` of both configurations on the placed database. It ends with a line `N passed, N failed`. A clean-clone run of 1f65964 passed (15 passed, 0 failed) in 38.9 minutes with all its steps on 7 CPUs while a layout run held the other 8; the flow lane took 34.9 minutes of it. It was not timed on an otherwise idle machine. A clean-clone run of 334c74d took 26.3 minutes on an otherwise idle machine, and release 1.0 (c3e4fc9) 24.3 minutes on the same day. The flow lane, CI's critical path, now also builds the `rec_tready` tree (about 4 minutes on 8 threads) and places 95,033 cells instead of 86,763 in a core at 57.4% instead of 54%, so CI is expected to run several minutes over 26.3 minutes on an idle machine, against the aim of 20. |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, into build/flow/ |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock trees and scan restitching, global and detailed routing, the Vt-swap ECO on the routed database, and the final stage with the GDS |
| `make reports` | doc/reports.rst from the final database: every Gray bus, each clock's insertion, skew and tree slew at SS and FF, the trunk buffer and the start of each core_clk subtree, the Vt mix and utilization; it fails where a figure is over its limit. `TDEC_RUN` names the run in it |
| `make signoff` | The whole chain to GDS, `signoff run signoff/tweed_tdec.toml`, the reports, the four-state, scan shift and formal runs; it fails at the end if any of them failed. `SIGNOFF_ARGS` passes options such as `--release --record` |
| `make views` | The hand-off views of each grade, the 800 MHz grade's in build/views/ and the 1.0 GHz grade's in build/views_1g/: GDS, abstract LEF, standalone SDC and a Liberty model for each mode and corner, final netlist and SPEF, then reads every view back into check.log and fails if one does not match the database |
| `make scan`, `make fourstate`, `make formal`, `make elaboration` | The scan shift simulation through all twelve chains, the four-state reset simulation, the SBY proofs, and the engine-count elaboration check |
| `make flow-paths` | The five worst setup paths at SS under the flow's own constraints |
| `make grade-timing` | The final database timed at 1.0 ns at SS and FF and at 1.25 ns at SS: failing endpoints by unit and slack band, each unit's worst path and loop stage, the port paths and the clock-gate enables |
| `make grade-placed` | The placed database timed at the flow's period at SS and FF, with ideal clocks and with release 1.1's subtree latencies: failing endpoints by unit and slack band, the engines by loop stage, each unit's worst path, the port groups and the clock-gate enables, in build/flow/grade_placed/; the specification's rule for starting the clock tree (section 10.4.4) reads its SS figures |
| `make signoff-1g` | `signoff run signoff/tweed_tdec_1g.toml` on the final database, the 1.0 GHz grade's sign-off |
| `make activity`, `make power-estimate`, `make power-split` | The clock gates' enable counts on the workload, with each gate's enable checked against its conditions in every cycle; the clock network's power on the tree database with those counts; the sign-off's per-instance power of the final database by unit and kind |
| `make pin-order` | doc/pin_order.rst from the final database |
| `make picture` | doc/images/layout.png from the final database |
| `make cases` | Regenerates tests/cases/ from the reference model |

`bash .ci/run` installs the Debian packages the checks use and runs `make ci`.
