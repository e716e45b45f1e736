=========================
Run 09: Release 1.0 Build
=========================

Run 09 built release 1.0 in a clean clone laid out as CI's, with the locked
limits beside it and an empty build folder. ``make final`` ran at commit
8b2edf8 on eight threads and reached the GDS in 102 minutes. Its first
sign-off, run with ``--record``, failed electrical alone (section 3), and
the ECO stage was extended for it at a800178. The clone was pulled to that
commit, and the content-hashed stages ran again from the ECO stage, in 22
minutes. Every other commit between the two touched only the reports, the
views, CI and documents, so synthesis, placement, the tree and routing stood.
``make signoff SIGNOFF_ARGS=--release`` then ran on the final database, and
``make views`` beside it. The sign-off refuses ``--release`` and
``--record`` in one run, so runs/signoff.csv comes from the first pass, and
the release pass judged record against it.

1 Flow
======

The placement checks passed in both modes with nothing excused, and the
floorplan check passed with engine 1's return stack turned to face its
logic:

.. code-block:: text

   Macro facing: g_engine\[1\].u_engine.u_return_stack.u_ram turned to MY, its 256 loads lie east
   check_floorplan: PASS
   check_place (func): PASS
   check_place (shift): PASS

The early sign-off on the placed database, as CI runs it, ended PARTIAL with
lock, placement, exceptions, constrained and sdc passed. The stages are given
below.

.. table:: Stage figures of run 09

   ==============  ==============================================================
   Stage           Figures
   ==============  ==============================================================
   Synthesis       86,014 cells, 3.8 minutes
   Floorplan       die 200.448 x 160.380 um (32,148 um2), 3.3 minutes
   Placement       16,748 um2 at 54%, pins by flow/pin_place.tcl, 17.7 minutes
   Clock tree      scan restitched with 755 hops between leaves, 94 of them to
                   a later clock; 3,172 hold buffers
   Global route    overflow 0, 123 hold buffers, 12.9 minutes
   Detailed route  0 markers after 8 passes, 582,899 um of wire, 44.6 minutes
   ECO             2 setup and 4 slew flavour swaps, 0 hold swaps; place14223
                   from BUFx5 to BUFx6f and its nets routed again, 44 markers
                   after the first pass and 0 after the second
   Final           GDS with the three SRAM cells empty
   ==============  ==============================================================

2 Sign-off
==========

The release pass judged lock against the locked limits beside the clone and
record against runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        45 of 45 items passed, 212 s
   PASS  drc          3 of 3 items passed, 545 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tweed_tdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts ran in the same ``make signoff``, which exited
without error after 18.5 minutes. The report document of that run
(doc/reports.rst) names commit a800178 with uncommitted changes, the one
change being runs/signoff.csv as the first pass had written it. The results
and the main figures are given below.

.. table:: Figures of run 09

   ====================================  ===================================
   Figure                                Run 09
   ====================================  ===================================
   Setup WNS, func at SS                 +8.3 ps (shift +771.2 ps)
   Hold WNS at FF, func and shift        +7.0 ps, +7.0 ps
   core_clk insertion and skew at SS     309.8 ps, 72.8 ps (doc/reports.rst)
   core_clk insertion and skew at FF     209.7 ps, 53.1 ps
   Gray buses, worst at SS               206.6 ps delay, 124.7 ps spread
   Static IR drop, VDD and VSS           2.17%, 2.11%
   Power on the workload                 73.07 mW (estimate)
   Placed cells, cell area               86,160, 12,324 um2
   DRC, LVS                              clean (DRC on 72 of 357 windows)
   Coverage, lines and branches          99.1%, 98.3%
   Mutants, all and control              96.7%, 100%
   Scan shift, four-state, formal        12 of 12 chains, pass, 2 of 2 proofs
   ====================================  ===================================

3 Slew at the fast corner
=========================

The first sign-off pass failed electrical alone:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 311 s
           fail slew/func/FF: 8 pins over; worst _120560_/B 0.3245 ns (at most 0.32), _119928_/B 0.3242 ns (at most 0.32)
   SIGNOFF FAIL tweed_tdec (not signed off): 27 passed; failed: electrical

The eight pins are loads of one net of 44 loads, driven by place14223, a
BUFx5 that placement repair had added and that was already in SLVT, so no
flavour swap could mend it, and the ECO stage's own count showed it as the
one driver left over its limit. The stage now gives such a driver the next
stronger size of its flavour, legalizes it with every other cell locked, and
routes its nets again with an incremental global and detailed route
(flow/eco_route.tcl). The release pass found no pin over its limit.

4 Hold buffers, wire length and power
=====================================

Run 07's chains were stitched by location before the tree, and run 09's
were restitched by clock leaf after it. Both runs repaired hold to 15 ps at
the tree and at global route. The figures of the two final databases are
given below, the hold buffers counted by their instance names.

.. table:: Before and after the leaf-ordered chains and the pin order

   ======================================  ============  ============
   Figure                                  Run 07        Run 09
   ======================================  ============  ============
   Hold buffers added at the tree          5,721         3,172
   Hold buffers added at global route      184           123
   Hold buffers in the final database      5,905         3,295
   Their area                              597.3 um2     332.7 um2
   Placed cells                            88,834        86,160
   Cell area                               12,598 um2    12,324 um2
   Hold WNS at FF, func and shift          +4.4 ps       +7.0 ps
   Setup WNS at SS, func                   +17.5 ps      +8.3 ps
   Routed wire length                      577,952 um    582,899 um
   Power on the workload                   73.08 mW      73.07 mW
   ======================================  ============  ============

The pin order lengthened the routed wire by 0.9%. The worst setup paths are
the walk engines' next-address paths in both runs, and the worst port path,
``rec_tready`` to the skid register, keeps +29.2 ps in the flow's view, so
the 9 ps lost at the worst path come from placement of the engines rather
than from the pins. The remaining hold buffers mostly serve the 15 ps margin
on hops inside one leaf, whose slack before repair lies between 0 and 15 ps.

5 Flow and sign-off
===================

The five worst setup paths at SS of the final database under the flow's
constraints (``make flow-paths``) and under the sign-off's func mode are
given below, in ps. Skew is the capture clock's arrival less the launch
clock's, and a dash marks a path outside that list's five.

.. table:: Five worst setup paths at SS, flow and sign-off

   ==============================  ================================  ======  ========  ======
   Start                           End                               Flow    Sign-off  Skew
   ==============================  ================================  ======  ========  ======
   engine 2 hart queue first[5]    engine 2 n_target[63]             +8.3    +8.3      -34.7
   engine 0 hart queue first[4]    engine 0 n_target[63]             +22.7   +22.7     -41.8
   engine 1 hart queue first[5]    engine 1 n_target[62]             +28.7   +28.7     -47.2
   engine 1 hart queue first[5]    engine 1 n_target[63]             +29.1   +29.1     -45.5
   ``rec_tready``                  formatter skid_beat[52]           +29.2   -         -37.0
   engine 0 hart queue first[4]    engine 0 n_target[52]             -       +32.7     -42.3
   ==============================  ================================  ======  ========  ======

The first four agree to 0.1 ps. The port path from ``rec_tready`` is fifth in
the flow's list and outside the sign-off's five. Its budget counts from the
arrival of a reference register, which the flow's report session picks
before it reads the parasitics and the sign-off after, so the two take
different registers and differ by at least 3.5 ps there.

6 Worst paths
=============

The worst setup paths in func at SS are the walk engines' next-address
paths. The largest stage is the one with the most delay on the data path.

.. table:: Five worst setup paths, func at SS

   ===  ============================  =====================  =====  =====  ====================
   No.  Start                         End                    Slack  Skew   Largest stage
   ===  ============================  =====================  =====  =====  ====================
   1    engine 2 hart queue first[5]  engine 2 n_target[63]  +8.3   -34.7  228.0 ps, _102022_
   2    engine 0 hart queue first[4]  engine 0 n_target[63]  +22.7  -41.8  140.7 ps, place13591
   3    engine 1 hart queue first[5]  engine 1 n_target[62]  +28.7  -47.2  183.0 ps, _089445_
   4    engine 1 hart queue first[5]  engine 1 n_target[63]  +29.1  -45.5  182.6 ps, _089418_
   5    engine 0 hart queue first[4]  engine 0 n_target[52]  +32.7  -42.3  140.7 ps, place13591
   ===  ============================  =====================  =====  =====  ====================

Each path launches from the hart queue's head pointer and ends at the taken
target of stage N, and each loses 35 to 47 ps to skew, because the capture
registers sit on earlier leaves. The next things to try are a later leaf for
the n_target registers (useful skew within the 350 ps cap, by a delay buffer
on their leaf nets after the tree) and a stronger or duplicated driver for
the high-fanout head pointer, whose stage takes 140 to 228 ps.

The five worst hold paths at FF are the same in both modes:

.. table:: Five worst hold paths at FF, func and shift

   ===  ================================  ================================  =====  =====  ===================
   No.  Start                             End                               Slack  Skew   Largest stage
   ===  ================================  ================================  =====  =====  ===================
   1    engine 0 hart queue entry[1572]   bank 0 rdata[33]                  +7.0   +24.7  39.8 ps, start QN
   2    engine 0 address[213]             parser unit 13 branches[3]        +7.7   +31.8  44.1 ps, start QN
   3    engine 0 record[193]              engine 1 hart queue entry[1031]   +8.4   +30.8  43.5 ps, start QN
   4    parser packet[79]                 engine 1 hart queue entry[167]    +8.7   +49.1  42.8 ps, start QN
   5    engine 1 hart queue entry[650]    bank 1 rdata[28]                  +8.8   +29.0  44.1 ps, start QN
   ===  ================================  ================================  =====  =====  ===================

Every one is a scan hop from one subtree of the core_clk tree to another,
with no logic between the flops, and the capture clock 25 to 49 ps later
than the launch clock. The sign-off times the scan input's hold in func too.
The next thing to try is to keep a chain inside one subtree (the engines'
gated trees and the free one) wherever a strip allows, or to end each
segment on its earliest leaf, so that a hop between subtrees goes to an
earlier clock.

7 Views
=======

``make views`` ran beside the sign-off, in 10.6 minutes, and read every view
back in fresh sessions (check.log in the views folder):

.. code-block:: text

   Abstract      398 signal pins checked against the database (direction, layer, box)
                 supply pins VDD 18 and VSS 18 M9 straps, obstructions on M1 M2 M3 M4 M5 M6 M7 M8
   Port slacks   393 ports, setup and hold as with the source constraints (largest difference 0.000 ps)
   Model         tweed_tdec_func_slow.lib, 398 ports, 622 arc sets: hold 219, setup 224, combinational 2, Reg Clk to Q 167, min clock tree path 5, max clock tree path 5
   check_views: PASS

Each mode's and corner's constraints read on the final netlist and SPEF with
no warning, and the models' margins against the port budgets are those of
the integration notes, the smallest 94.9 ps at ``rec_tready`` at SS. The GDS
was copied from the final stage and not read back by the script. The pin
orders (``make pin-order``) and the layout picture (``make picture``) came
from the same database.

8 Not run
=========

The DRC deck ran on the 72 of the die's 357 windows that the sign-off
draws, and 27,772 markers in 16 rules that stock blocks also break were not
judged. The SRAM views are typical only, so every timing, power and IR
figure that involves a macro is an estimate. The GDS holds the three SRAM
cells empty.

9 CI
====

``.ci/run`` ran on a clean clone of c3e4fc9, which differs from the release
commit only in the README, with an empty HOME and the machine otherwise idle.
It took 1,121 s (18.7 minutes) and ended ``12 passed, 0 failed``: the
function lane was done after 5.0 minutes, synthesis, floorplan and placement
took 17.0 minutes, and the placement checks and the early sign-off 1.7
minutes beside each other. The same steps in series took 45.9 minutes on a
clone of d07415e, and the landing CI of run 07's commit 38.6 minutes.
