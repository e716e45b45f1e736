# Tweed-TDEC trace decoder

Tweed-TDEC decodes compressed RISC-V branch trace for the debug-probe ASIC. It
takes four 500 MHz serial lanes from the PHYs, drops idle words, aligns the
lanes on markers, cuts the 128-bit stream into packets, and walks each hart's
program through a code map of basic blocks with three interleaved walk engines.
The reconstructed program flow leaves as 16-bit record slots on a 128-bit
AXI4-Stream. Register accesses and code-map loads arrive in band on a 64-bit
AXI4-Stream. It is one flat block, `tweed_tdec`, in ASAP7 with 11 SRAM
macros, signed off in two grades on one layout: an 800 MHz and a 1.0 GHz
core clock.

![Final layout of run 17, cells coloured by unit](doc/images/layout.png)

*Final layout of run 17, cells coloured by unit, from
`make picture`. Dark grey: SRAM macros (lane buffers in the western column,
code-map banks back to back at the centre, return stacks north and south of
them). Blue: lanes. Cyan: deskew. Green: parser. Red, orange and purple: walk
engines 0, 1 and 2 with their hart queues. Brown: code-map crossbar. Pink:
bank registers. Olive: formatter. Mid grey: configuration. Light grey: logic
gates, whose unit flat synthesis does not keep, and the clock, repair and
hold buffers.*

## Status

The design on main is run 17's build, which is **signed off** in both
grades. Its final database reached **SIGNOFF PASS** in the 800 MHz
configuration (signoff/tweed_tdec.toml) and the 1.0 GHz configuration
(signoff/tweed_tdec_1g.toml), with 28 checks passed in each, and the project's clock, Gray-bus and Vt reports,
four-state run, scan shift and formal proofs passed in the same `make
signoff`. `core_clk` skew is 57.0 ps at SS and 48.2 ps at FF against the
specification's 80 ps (run 16: 101.7 and 84.9 ps). Run 17 keeps run 16's
RTL (commit 65e981e) and placement and rebuilds the clock tree and every
later stage with flow commit 20e14c5, whose tree step moves a register that
the tree builder left on a branch net to a leaf net (runs/, run 17). Setup
at SS is +177.7 ps at 800 MHz and +17.9 ps at 1.0 GHz, hold at FF +9.4 ps,
power 67.58 and 83.38 mW, IR drop 2.10% and 2.49%, cell area 13,520 um2.
The tables below still give run 16's figures beside release 1.2.1, except
the clock rows, and run 17's record compares the two runs.

Run 16 is release 1.2.1 with three faults at its ports mended (RTL commit
65e981e): COLUMNS counts every data column passed to the parser,
OFFERED counts every cycle in which a whole data column waits for the
parser, so that the parser-rate figure now measures the parser, and link
error records leave in stream order. It keeps release 1.2.1's outline, pin
order, bump plan and power grid. Its flow commit is 087d3bb, and its
figures below come from that build (runs/, run 16). The sequence was:

1. `make final` (the ECO stage's second attempt run by hand with the same
   script and settings, run 16, section 4), then `make signoff
   SIGNOFF_ARGS="--record -j 6" TDEC_RUN=16` and `make signoff-1g
   SIGNOFF_ARGS="--record -j 6"` side by side on the final database, with
   signoff/pending empty, and `make views` beside them. Both sign-offs
   ended in SIGNOFF PASS and wrote both configurations' figures to
   runs/signoff.csv. The project's clock, Gray-bus and Vt reports
   (doc/reports.rst), the four-state run, the scan shift through the twelve
   chains of the final netlist and the formal proofs ran in the same `make
   signoff`; the clock report failed on the skew above, and the others
   passed.
   `make views` wrote the views of both grades beside them and read every
   one back, and all passed (runs/16/views_check.log and
   views_1g_check.log).
2. The layout picture and the pin order (regenerated, unchanged) come from
   the same database.

Neither run 16 nor run 17 has been through the release sequence (the
`--release` runs of a clean clone of its commit), so neither is a release.
Release 1.2.1 stays the last release, and runs 16 and 17 keep its ports,
pin order, outline and bump plan. Run 17 ran the same sequence as run 16,
with `TDEC_RUN=17`, the ECO route's retry run by the Makefile, and its view
read-back logs in runs/17, except that the pin order was not regenerated
from run 17's database and that signoff/pending still held run 16's skew row
during the sign-offs. It was removed after the clock report passed, and
signoff/pending is now empty.
The locked tb/ has no pending list.

The DRC deck ran on the windows that the sign-off draws, not on the whole
die. Timing, power and IR drop rest on typical-only SRAM views with a 10%
derate and are estimates. The SRAM cells of the GDS are empty, and chip
assembly must replace them.

### Releases

The table below names each release by its release commit and by the
commit whose flow its build ran. Later commits change only documents and
files generated from that build.

| Release | Release commit | Build | Flow commit | Change |
| --- | --- | --- | --- | --- |
| 1.0 | c3e4fc9 | run 09 | make final at 8b2edf8, ECO and final stages at a800178 | First signed-off release, 800 MHz |
| 1.1 | eff2191 | run 10 | eff2191 (make final at ea0b359, ECO and final stages at a76eff5 and eff2191) | Entry clock gates, 19.68 mW standard-cell power |
| 1.2 | 282a13b | run 14 | 6c8a4df (flow to the routed database as at 1f65964) | RTL for 1.0 ns, 1.0 GHz grade signed off beside the 800 MHz grade on one layout; power targets missed |
| 1.2.1 | 96bbd4e | run 15 | a156c87 | Record and parser slot clock gates; release 1.2's power targets met in both grades |

Release 1.2.1 was made from run 15's final database (flow commit a156c87):
`make signoff SIGNOFF_ARGS="--record -j 6"` and `make signoff-1g` side by
side, both SIGNOFF PASS with 28 checks passed, then the release commit
96bbd4e with runs/signoff.csv, the reports, pin order, picture and view
excerpts, and then `--release` runs of both configurations in a clean clone
of 96bbd4e, both SIGNOFF PASS with 29 checks passed (lock and record
judged). Its figures are in the tables below beside run 16's.

Releases 1.0 and 1.1 were built and signed off before the term release
commit was fixed: each release commit there is the commit that the build
ran. Release 1.2.1 replaces release 1.2 for the chip. Its ports, pin
order, outline, bump plan, modes and port budgets are release 1.2's, and its
power and IR drop are lower in both grades (doc/integration.rst, section 2).

To rebuild a release, clone the repository, check out its release commit
with an empty build folder, and run `make signoff SIGNOFF_ARGS=--release`
(and, from release 1.2 on, `make signoff-1g SIGNOFF_ARGS=--release`).
Release 1.1 builds from eff2191 and from every later commit up to df75164.
The commits from 6eb591e on, the first RTL change of release 1.2, build
release 1.2's design only up to 5870fd9, and release 1.2 builds from 282a13b
and those later commits. The commits from e9d4717 on, the first RTL change of
release 1.2.1, build release 1.2.1's design, and release 1.2.1 builds from
96bbd4e and the later commits that change only documents, up to b20af55.
The commits from 65e981e on build run 16's design, and those from 20e14c5
on build run 17's layout of it. Neither release 1.2
nor release 1.2.1 was rebuilt from an empty build folder: each build reused
the stages that the flow's input hashes found unchanged. Run 16 was built
from an empty build folder, except that its ECO route's second attempt was
run by hand (run 16, section 4).

The commits of releases 1.0 and 1.1 predate the testbench, the cases and
the 1.0 GHz limits that are locked today. A sign-off of those commits beside
today's locked files therefore fails its lock check, and its verdict is
FAIL. Its other checks judge that commit's own testbench, constraints and
layout against the limits that the commit holds, so they should give the
figures that the release recorded. Such a rebuild of release 1.0 or 1.1
beside today's locked files was not run.

## Targets

The table gives each target of the 800 MHz grade against run 16 (records in
runs/), with release 1.2.1 (run 15) beside it.

| Target | Limit | Run 16 | Release 1.2.1 (run 15) | Source |
| --- | --- | --- | --- | --- |
| Parser cycles per 128-bit word | at most 1.6 | 1.000 (OFFERED 4,248, COLUMNS 4,248), met | 1.000, but OFFERED then counted only columns taken, so the figure could not fail | `+test=workload`, sign-off bench |
| Walk cycles per block, slowest engine | at most 1.0 | 1.000 | 1.000 | `+test=workload`, sign-off bench |
| Testbench runs on RTL and final netlist | all pass | 19 of 19 items; 24 of 24 gate-level | 19 of 19; 24 of 24 | sign-off bench and gatesim |
| Mutants caught, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% | sign-off mutants |
| Line / branch coverage | 90% / 90% | 99.2% / 98.6% | 98.9% / 98.2% | sign-off coverage, also in CI |
| Setup, both modes, SS | WNS at least 0 | +176.4 ps (func, `core_rst_n` to `rec_tvalid`), +817.3 ps (shift) | +84.8 ps, +814.6 ps | sign-off slack |
| Hold, both modes, all corners | WNS at least 0 | +8.2 ps (FF, both modes) | +8.3 ps | sign-off slack |
| core_clk insertion, skew at SS | 350 ps, 80 ps | run 16: 331.5 ps, 101.7 ps, missed; run 17: 321.6 ps, 57.0 ps, met | 324.8 ps, 61.0 ps | doc/reports.rst |
| core_clk insertion, skew at FF | 350 ps, 80 ps | run 16: 233.7 ps, 84.9 ps, missed; run 17: 216.3 ps, 48.2 ps, met | 220.8 ps, 51.5 ps | doc/reports.rst |
| rx_clk insertion, skew | 350 ps, 80 ps | at most 76.9 ps, 11.6 ps (SS) | 78.1 ps, 13.0 ps | doc/reports.rst |
| Gray bus delay, spread | 1.0 ns, 200 ps | at most 158.4 ps, 75.9 ps (SS) | 131.4 ps, 59.3 ps (SS) | doc/reports.rst |
| SLVT share | at most 35% | 4.6% | 4.4% | doc/reports.rst |
| Outline | 200.448 x 160.380 um, die at most 32,148 um2 | 200.448 x 160.380 um, 32,148 um2 | the same | locked goal, flow/check_floorplan.tcl |
| Static IR drop, VDD / VSS | 3% each | 2.10% / 2.10% | 2.10% / 2.09% | sign-off ir, bump plan of the specification |
| Total power on the workload | none | 67.58 mW: 19.97 standard cells, 47.61 SRAMs (Liberty and the specification's estimates) | 67.59 mW | sign-off power, estimate |
| Cell area | none in the limits | 13,522 um2 | 13,537 um2 | sign-off size |
| Global-route overflow, router markers | 0, 0 | 0, 0 | 0, 0 | flow logs |
| DRC, LVS | clean | clean (DRC on the sign-off's windows) | clean | sign-off drc, lvs |
| Slew, capacitance, fanout | within limits | worst slew 304.7 ps (SS) against 320 ps | 301.5 ps | sign-off electrical |
| Input ports on logic | none without a buffer | none | none | sign-off electrical |
| Clock-pin slew at typical | 60 ps | 33.1 ps | 56.1 ps | sign-off clocks |
| Scan shift, twelve chains | all deliver | 12 of 12 chains | 12 of 12 | tests/scan (`make scan`) |
| Four-state reset | no unknown control output | pass, with and without traffic | pass | tests/fourstate (`make fourstate`) |
| Synthesized cells | under 100,000 (locked) | 95,261; 95,393 placed | 95,539; 95,543 placed | sign-off size |

The parser figure is OFFERED divided by COLUMNS over the workload's
measurement window, and OFFERED counts every cycle in which a whole data
column waits for the parser. A copy of run 16's RTL whose parser takes a
column only in every other cycle read 2.000 at 1.0 GHz, which the limit
fails (runs/, run 16, section 3).

### The 1.0 GHz grade

The table gives the 1.0 GHz configuration's figures from run 16's sign-off
of the same final database, with release 1.2.1 (run 15) beside it. The other
limits are the 800 MHz grade's, and the figures that do not depend on the
period are those of the table above.

| Target | Limit | Run 16 | Release 1.2.1 (run 15) | Source |
| --- | --- | --- | --- | --- |
| Walk cycles per block, slowest engine | at most 1.0 | 1.000 | 1.000 | `+test=workload` on `workload_1g`, sign-off bench |
| Parser cycles per 128-bit word | at most 1.6 | 1.000, met | 1.000, could not fail (see above) | sign-off bench |
| Testbench runs on RTL and netlists | all pass | 19 of 19 items; 24 of 24 gate-level | 19 of 19; 24 of 24 | sign-off bench and gatesim |
| Mutants caught, all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20) | 93.3% / 100% | sign-off mutants |
| Line / branch coverage | 90% / 90% | 99.2% / 98.6% | 98.9% / 98.2% | sign-off coverage |
| Setup, func, SS | WNS at least 0 | +23.5 ps (bank 3's `rdata[25]` to engine 2's `n_taken_low[20]`) | +8.5 ps | sign-off slack |
| Hold, FF | WNS at least 0 | +8.2 ps | +8.3 ps | sign-off slack |
| Static IR drop, VDD / VSS | 3% each | 2.49% / 2.49% | 2.49% / 2.48% | sign-off ir |
| Total power on the workload | none | 83.38 mW: 25.16 standard cells, 58.22 SRAMs | 83.40 mW | sign-off power, estimate |

### Release 1.2 targets

Release 1.2 added these targets of its own to the limits of both grades.
The limits do not carry them, so the sign-off does not judge them.

| Target | Grade | Bound | Release 1.2 (run 14) | Release 1.2.1 (run 15) | Run 16 |
| --- | --- | --- | --- | --- | --- |
| Standard-cell power on the workload | 800 MHz | at most 21.0 mW | 22.28 mW, missed | 19.98 mW, met | 19.97 mW, met |
| Standard-cell power on the workload | 1.0 GHz | at most 26.0 mW | 28.16 mW, missed | 25.18 mW, met | 25.16 mW, met |
| Cell area | both | at most 13,600 um2 | 13,442 um2, met | 13,537 um2, met | 13,522 um2, met |
| SLVT share of cells | both | stated (limit 35%) | 4.8% | 4.4% (4,226 of 95,543 cells) | 4.6% (4,424 cells) |
| Synthesized cells | both | under 100,000 (locked) | 95,022 | 95,539 | 95,261 |

The power figures are the sign-off's `power_mw` less `macro_power_mw`. The
first attempt met both targets: a clock gate on each parser slot (and one on
its second headers) and on each record-queue entry, beside the engine gates
on the trunk, estimated at 2.10 mW of clock-network power on the tree
database before routing. At 800 MHz the parser takes 1.22 mW less and the
record queues 1.00 mW less than in release 1.2 (runs/, run 15, section 9.5).
No second or third attempt was needed.

## What is closed and what is open

Closed: the specification, interface and integration documents, the pin
orders and the clock and Gray-bus report generated from the release build,
the plan review tables, the reference model with fifteen generated cases
(thirteen, and the workload and parser cases again for the 1.0 GHz grade), the
RTL of every unit, the testbench with twelve runs at both grades,
the formal proofs, the four-state, scan and elaboration checks, constraints
for both modes, the flow to GDS with pins placed by interface, scan chains
restitched by clock leaf after the tree, the ECO stage (Vt swaps, stronger
drivers, split nets and port buffers), the standalone hand-off views of both
grades with their read-back, the placement checks and the early sign-off in
CI, the release sign-off of both grades in run 15, and the counters and
link-error order of the interface in run 16's RTL, each with a testbench
phase that fails on the RTL before it. Run 16 meets every core_clk path at
1.0 ns in the outline, keeps hold at FF, and meets release 1.2's power and
area targets in both grades, and the parser-rate figure now measures the
parser.

Open, and left as they are:

* Run 17 has not been through the release sequence (`--release` in a clean
  clone), and no release was named for it. `make grade-timing` was not run
  on it, and the integration notes still give run 16's figures.
* CI was not run on a clean clone of run 17's commits before they landed.
* The link-order phase marks the errors that the specification allows to
  be lost (the last four data columns before a failing marker column, and a
  full record queue) as optional, so its bad-hart floods check only the
  order of the records that arrive. Two floods that end four and three
  columns before the failing marker column were added in b5c66fc, and a
  flood-only copy of the case failed on the RTL before the link-order fix
  at both periods.
* The testbench's `+test=reset_core` also applies core resets of 3 to 6 ns,
  below the Interface's minimum of 40 ns, whose outcome the specification
  does not give. They pass and were kept, since the existing runs stay as
  they are.
* Before its first round the COLUMNS phase of `+test=reset_core` found the
  testbench's lanes up to 42 lines apart, beyond the link's 24 words of
  skew, and it levels the lanes first. Why the lanes drift that far in that
  run was not traced, so another phase that pads lanes in mid-run could
  meet it.
* The 1.0 GHz grade keeps +23.5 ps of setup at SS in run 16 (run 15: +8.5
  ps), on bank 3's read data to engine 2's stage T. `make grade-timing` was
  not run on run 16's database, so the per-unit margins of run 15 (section
  9.1 of its record) were not measured again.
* The clock-pin slew at the typical corner was 56.1 ps in run 15 and is
  33.1 ps in run 16, against the sign-off's 60 ps. The difference was not
  traced.
* In run 15 the parser's group of gates spread from 266.5 to 313.0 ps at SS
  on the tree database, because its second-header gates stand 30 um west of its
  slot gates, and the balance step delays a group only as a whole (run 15,
  section 4). Its final skew was 61.0 ps against 80 ps.
* In run 15, engine 1's entry gate had the nearest enable of the older gates, +32.4 ps
  at SS and 1.0 ns from the parser's `packet_hart[6]` through 10 stages, with
  its gate 157.1 ps ahead of its registers (run 15, section 9.2). Whether
  its path is within the specification's budget of about 700 ps
  (section 10.4.3) was not traced; run 14's engine 2 entry gate was 22 ps
  over it.
* Verilator warns (MULTIDRIVEN) that the parser slots and the record entries
  are arrays written on several gated clocks. The elaboration check waives
  that warning for those signals only (tests/elaboration/lint.vlt), since
  Verilator simulates such arrays correctly; per-entry variables would
  remove it but change the synthesized names, and were left for a later
  release.
* The design has 95,261 cells against the plan's 50,000 with three engines
  (runs 01, 03 and 16; 86,763 in release 1.1), so the block and its clock
  tree are larger than the plan assumed. It takes 57.5% of the outline's
  core at the floorplan and 59.1% with the tree and repairs.
* The flow's stage hashes (build/flow/*.inputs) hold the absolute paths of
  the scripts, so a checkout at another path redoes every stage even on the
  same cache. The clean clones for the `--release` runs of releases 1.2 and
  1.2.1 were therefore made at the path of the working checkout, which was
  moved aside meanwhile (runs 14 and 15).
* The placement stage's `rec_tready` tree leaves the ready's three decode
  gates on the port, and the ECO stage puts them behind a buffer at the pin
  (runs 14 and 15). Moving that buffer into the tree builder would change
  the placement and was left for a later release.
* Two `make` runs started in the same second can rewrite a stage's input
  hash file side by side, and one of them then stops (run 15, section 8).
  Runs were started apart instead; the hash step itself was not changed.
* The tree step adds 3,684 hold buffers in run 15 (3,466 in release 1.1).
  Most serve the 15 ps hold margin on scan hops, whose slack before repair
  lies between 0 and 15 ps (run 08): 3,274 are on scan inputs and 27 on
  paths with less than 100 ps of setup at SS.
* A mutant that only widens an entry gate's enable changes no port, because
  every entry also holds on its write enable, so the bench cannot catch it.
  `make activity` now checks every cycle of the workload that each entry
  gate's enable is the OR of its engine's entry write enables, and it failed
  on a copy with a widened enable (run 11, section 5). The sign-off's mutant
  sample has still drawn none.
* Sign-off mutant 8 holds an engine's clock-gate enable at 1, which changes
  no port, so the locked bench cannot catch it. `make activity` compares
  each engine gate's enable with the specification's conditions in every
  workload cycle and failed on a copy with the enable held at 1 (run 12).
  Release 1.2's mutant 26 (`u_parser.slot_header[76]` held at 1), which
  survived the 1.0 GHz bench only, is no longer in the draw since the RTL
  change of release 1.2.1; why its cases left that bit without effect was
  not traced.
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
  SE pins of every clock gate (the three engine gates, from release 1.1 the
  three entry gates, and from release 1.2.1 the twelve record and eight slot
  gates), which times the gated registers with no endpoint excused, and the
  shift timing models are written with test_mode free.
* The formatter mutant on a `placed_slot` bit survives the bench (sign-off
  mutant 16 at releases 1.2 and 1.2.1, 21 at release 1.1; run 12, section 4). formal/
  proves it equivalent to the design with abc pdr and aigsmt z3 (`make
  formal`), while the sign-off's own proof on the flat block does not finish.
* The floorplan check's routing-layer test looks at the wires of the
  database it reads, and the placed database that CI gives it has none, so
  it judges only the flow's layer settings. The sign-off's routing check
  judged the layers of run 15's routed database.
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
* CI passed on a clean clone of 061ff82 with an empty HOME on an otherwise
  idle machine (15 passed, 0 failed), but in 41.5 minutes, well over its
  aim of 20; its flow lane through placement took 37.5 minutes of it
  (17.3 at 5621247). Run 16's own placement took about 38 minutes,
  synthesis and floorplan included. The cause was not traced.
* CI passed on a clean clone of e773a2e (run 16's RTL and testbench) with an
  empty HOME, 15 passed and 0 failed, in 49.5 minutes on 7 CPUs while a
  detailed route used the other 8; the flow through placement took 45.3
  minutes of it. That run says nothing about the aim on an idle machine.
* CI took 18.9 minutes on a clean clone of 5621247 (release 1.2.1's
  documents) on an otherwise idle machine, within its aim of 20, against
  34.1 minutes at a236aac (release 1.2) and 26.3 at 334c74d (release 1.1).
  Its flow lane took 17.3 minutes through placement against 31.0 at
  a236aac. Why the placement of release 1.2.1's netlist took so much less
  was not traced, and one run does not show how much the time varies.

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
| `make ci` | The test command: the function checks (model, cases, elaboration, four-state, formal proofs, the clock-gate activity check, then `signoff run --only` lock and design, bench, coverage and mutants for the 800 MHz configuration and all five for the 1.0 GHz one) on 7 CPUs beside the flow through placement on 8, then the three placement checks and `signoff run --early` of both configurations on the placed database. It ends with a line `N passed, N failed`. A clean-clone run of 5621247 (release 1.2.1's documents) passed (15 passed, 0 failed) in 18.9 minutes on an otherwise idle machine, with an empty HOME; the flow through placement took 17.3 minutes of it. A clean-clone run of a236aac (release 1.2's documents) passed (15 passed, 0 failed) in 34.1 minutes on an otherwise idle machine, with an empty HOME; the flow through placement took 31.0 minutes of it. A clean-clone run of 334c74d (release 1.1's RTL) took 26.3 minutes on an idle machine, and release 1.0 (c3e4fc9) 24.3 minutes on the same day. At a236aac the 7.8 minutes more came from the flow lane, CI's critical path, which then also built the `rec_tready` tree (about 4 minutes on 8 threads) and placed 95,033 cells instead of 86,763 in a core at 57.4% instead of 54%; the aim is 20 minutes. |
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
