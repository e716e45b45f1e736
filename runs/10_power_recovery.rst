=====================================
Run 10: Power Recovery by Entry Gates
=====================================

Release 1.0 signs off at 73.07 mW on the workload, of which the standard
cells take 25.46 mW and the SRAM macros 47.61 mW. Run 10 lowers the standard
cells' power at unchanged function, rate, clocks, modes, outline and pins,
with the testbench as locked at release 1.0. Its target is 21.0 mW of
standard-cell power (``power_mw`` less ``macro_power_mw`` of the sign-off) at
a cell area of at most 12,450 um2, with run 09's margins kept.

1 Power of Release 1.0
======================

The split below comes from the per-instance power table of the sign-off
power check on run 09's final database (func, typical corner, workload
activity), sorted by ``flow/power_split.tcl``. Only registers keep their
unit's name after flat synthesis, so a gate is counted with the first
register, SRAM or output port that it feeds, and a clock buffer with the unit
of its sinks, or with the clock trunk where its sinks belong to more than one
unit. Register power is the whole flop's (clock pin, data pin, output net and
leakage); the table cannot separate the clock pin from the rest.

.. table:: Standard-cell power of run 09 by unit and kind (mW)

   ====================  ==========  =========  =====  ======
   Unit                  Clock tree  Registers  Logic  Total
   ====================  ==========  =========  =====  ======
   Clock trunk           4.208       0.000      0.000  4.208
   Code-map banks        0.187       0.307      0.067  0.561
   Configuration         0.169       0.537      0.120  0.826
   Crossbar              0.000       0.029      0.000  0.029
   Deskew                0.000       0.170      0.143  0.313
   Formatter             0.333       0.749      0.165  1.246
   Hart queue control    0.010       0.139      0.001  0.150
   Hart queue entries    1.507       3.708      0.315  5.529
   Lanes                 0.498       0.885      0.278  1.661
   Parser                0.526       1.107      0.592  2.225
   Output ports          0.000       0.000      0.038  0.038
   Record queues         0.000       0.715      0.084  0.800
   Reset synchronizers   0.000       0.007      0.000  0.007
   Return stacks         0.322       0.878      0.091  1.291
   Not reached           0.000       0.000      0.109  0.109
   Walk engines          0.578       2.415      3.475  6.469
   Total                 8.338       11.646     5.479  25.463
   ====================  ==========  =========  =====  ======

The hart queues' packet entries (4,992 flops) are the largest single item.
Their flops take 3.71 mW and the leaf buffers that drive only them 1.51 mW.
A further part of the 4.21 mW in the clock trunk is the upper levels of the
engine subtrees, which drive entries and other engine registers alike.

2 Estimate Before the Change
============================

The entries are clocked whenever their engine's gate is open, and written
only when a packet arrives for their hart. The counts below come from the
workload run of the locked testbench on the release 1.0 RTL, with a probe
that counted the engine gates' enables and the hart queues' write enables
over the cycles after the core reset. ``tests/activity/run.sh`` counts the
same enables on the gated RTL and gives the same figures.

.. table:: Enable activity on the workload (8,777 cycles)

   ======  ===========  =======================  ===================  ===================
   Engine  Engine gate  Any entry of the engine  Any entry of a hart  One entry (largest)
   ======  ===========  =======================  ===================  ===================
   0       78.2%        2.7% (240)               0.8% (72)            0.21% (18)
   1       77.8%        3.4% (302)               1.0% (91)            0.26% (23)
   2       77.8%        3.0% (261)               0.9% (79)            0.23% (20)
   ======  ===========  =======================  ===================  ===================

A gate over the entries cuts their clock activity from 78% to the share of
cycles in which the gate opens. The three groupings below were estimated by
scaling the entries' register and leaf power by that ratio, and each added
gate is charged the 0.003 mW that an engine gate takes in run 09. The clock-pin
share of the register power is taken as all of it, which overstates the
saving by the data-side power of the flops (their outputs change only on a
write). The upper levels of the engine subtrees are left out of the saving,
which understates it.

.. table:: Estimated saving of entry gates (mW)

   ================  =====  ===============  ====================  ============  ====================
   Grouping          Gates  Enable activity  Registers and leaves  Gates' clock  Estimate after (mW)
   ================  =====  ===============  ====================  ============  ====================
   One per engine    3      3.0%             5.01                  0.01          20.46
   One per hart      12     0.9%             5.16                  0.04          20.35
   One per entry     48     0.22%            5.20                  0.14          20.40
   ================  =====  ===============  ====================  ============  ====================

All three reach the target, and the finer ones gain at most 0.1 mW at four
to sixteen times the gates and subtrees to balance. One gate per engine is
therefore chosen. Its enable is the OR of the engine's 32 entry write
enables. The write enables stay in the entries' data logic, so every entry
still holds its value when its gate is open for another entry's write or is
forced open by ``test_mode``.

The engine subtrees shrink to half their sinks, so part of the 4.21 mW
trunk and upper-level power under the engine gates is expected to fall as
well, up to about 1 mW. The estimate on the clock-tree database (section 3)
takes the tree as built.

The other holding registers were not gated. The record queues (0.80 mW)
and the return stacks' top entries (the registers of 1.29 mW) change on most
busy cycles of the workload. The configuration registers (0.83 mW) are
written rarely, but their enables come from the command decoder, one cycle
from the ``cfg_*`` ports, and the target is reached without them. The
formatter's output and skid registers are port registers and stay ungated.
Smaller leaf drivers than BUFx12 were not tried, because the entries' leaves
are gated off for 97% of the cycles after the change.

3 Estimate on the Clock-Tree Database
=====================================

``make power-estimate`` (``flow/power_estimate.tcl``) reads a database after
the clock tree, holds every data net still, and charges each cell under a
gate its gate's share of open cycles from ``tests/activity``. It so estimates
the clock network alone: tree buffers, gates and the registers' clock pins,
at the typical corner with the placement's wire estimate. It leaves out the
logic, the registers' data side, the SRAMs, routing and coupling. The same
script and enable counts were run on run 09's tree database and on run 10's.

.. table:: Clock-network estimate on the tree databases (mW)

   ==========  ============  ============  ======
   Kind        Run 09        Run 10        Change
   ==========  ============  ============  ======
   Clock tree  8.444         5.975         -2.469
   Registers   10.215        6.830         -3.385
   Other       0.152         0.144         -0.008
   Total       18.810        12.949        -5.861
   ==========  ============  ============  ======

Run 09's clock-tree figure is within 0.01 mW of the sign-off's
``clock_power_mw`` (8.45 mW) on its final database. The estimated saving,
5.86 mW, is more than section 2's 5.01 mW, because the engine subtrees lost
half their sinks and their upper levels shrank with them. It puts the
standard cells at about 19.6 mW against the 21.0 mW target, so the run went
on to routing. Timing after the tree's repair was +37.2 ps setup at SS and
+14.8 ps hold at FF on the placement estimate.

4 Build
=======

Run 10 built release 1.1 in a clean clone laid out as CI's, with the locked
limits and testbench beside it and an empty build folder. ``make final`` ran
at commit ea0b359 on eight threads. Synthesis gave 86,763 cells (86,014 in
run 09). The placement checks passed in both modes with nothing excused, and
in shift mode the check held ``test_mode`` at 1 on ten loads and left the SE
pins of all six gates free:

.. code-block:: text

   NOTE: test_mode held at 1 on 10 loads, free at clock-gate pins g_engine[1].u_entry_gate.u_icg/SE,
     g_engine[1].u_clock_gate.u_icg/SE, g_engine[2].u_entry_gate.u_icg/SE, g_engine[2].u_clock_gate.u_icg/SE,
     g_engine[0].u_entry_gate.u_icg/SE, g_engine[0].u_clock_gate.u_icg/SE
   check_place (shift): PASS
   check_floorplan: PASS

4.1 Tree
--------

The tree session found the six gates by their cell, each on the core_clk
trunk net, moved each to the centre of its sinks and named its subtree:

.. code-block:: text

   Clock tree: g_engine\[0\].u_clock_gate.u_icg at 85.0 118.3 for 1665 sinks
   Clock tree: g_engine\[0\].u_entry_gate.u_icg at 46.4 100.4 for 1664 sinks
   Clock tree: g_engine\[1\].u_clock_gate.u_icg at 122.6 24.1 for 1665 sinks
   Clock tree: g_engine\[1\].u_entry_gate.u_icg at 133.5 43.2 for 1664 sinks
   Clock tree: g_engine\[2\].u_clock_gate.u_icg at 160.1 124.4 for 1665 sinks
   Clock tree: g_engine\[2\].u_entry_gate.u_icg at 151.5 107.7 for 1664 sinks
   Clock tree: core_clk_registers_root at 97.0 66.5 for 3272 sinks

The tree builder gave the ungated subtree four levels and each gated subtree
three (four each in run 09, when an engine subtree held 3,330 sinks). The
balance step then moved the six gated subtrees up by two rounds of buffers in
front of their gates (ten buffers), and left the ungated one, the latest, as
it was:

.. table:: core_clk subtrees at SS on the placement estimate (ps)

   ===================================  =====  ===============  ===============
   Subtree                              Sinks  Before balance   After round 0
   ===================================  =====  ===============  ===============
   core_clk_registers                   3,280  297.1 to 322.5   295.1 to 320.4
   core_clk_g_engine_0_u_clock_gate     1,666  256.2 to 288.9   276.9 to 309.5
   core_clk_g_engine_0_u_entry_gate     1,664  244.2 to 257.9   267.3 to 281.1
   core_clk_g_engine_1_u_clock_gate     1,666  256.5 to 277.3   276.8 to 297.5
   core_clk_g_engine_1_u_entry_gate     1,664  237.2 to 262.5   257.8 to 283.0
   core_clk_g_engine_2_u_clock_gate     1,666  255.2 to 276.3   274.2 to 295.3
   core_clk_g_engine_2_u_entry_gate     1,664  246.9 to 260.9   265.6 to 279.5
   ===================================  =====  ===============  ===============

The ungated subtree starts about 50 ps later than in run 09 (239.6 to 304.4
ps). The trunk buffer now drives six gates spread over the core instead of
three, and its longer net is the likely cause; its delay was not measured
apart. The repair added 3,466 hold
buffers at the tree (3,172 in run 09) and 174 at global route (123). Timing
after the tree's repair was +37.2 ps setup at SS and +14.8 ps hold at FF.
Global route had no overflow, and detailed routing ended with no violation
and 595,228 um of wire (582,899 um in run 09).

4.2 ECO stage
-------------

The first ECO stage stopped on three drivers that stayed over the slew
limit:

.. code-block:: text

   ECO route: place10881 BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL
   ECO route: place13275 BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL
   Error: eco_route.tcl, 73 drivers still over the slew limit after three sizes: place10881 place13275

Each drives the hold multiplexers of one hart-queue entry, a net of 47 to 85
loads. At FF the driver's own output edge was 67 ps while its farthest loads
saw 367 ps, so the wire, not the driver, set the slew, and no size could
mend it. The stage was changed to split such a net: its loads are halved
along the longer side of their box until no group has more than 24, and
each group but the one nearest the driver gets a BUFx12 at its centre. The
first version split only the two nets that three sizes had not mended. Its
sign-off then failed electrical on the third, whose driver had passed at
BUFx16f on the old parasitics but whose rerouted wire gave 405.7 ps at FF
(49 pins). The stage now splits every net whose driver pin is within its
limit and upsizes only a driver whose own pin is over. It split the three
nets into 4, 2 and 4 groups with seven buffers.

The same sign-off showed hold at +4.1 ps at FF, on the configuration's
write data into code-map bank 0. The tree and global route had left it at
the 15 ps repair margin, and routing took the rest. The ECO stage's hold
swaps, which move a cell to a slower flavour where its setup room is at
least 50 ps, now aim at 8 ps instead of 3 ps. They swapped 12 cells and
took the flow's hold at FF to +8.2 ps.

5 Power After the Change
========================

The sign-off's power check ran on run 10's final database with the workload
of the locked testbench (func, typical corner, 100% of 334,438 pins
annotated). Its figures are given below against run 09's.

.. table:: Sign-off power figures (mW)

   ========================================  ======  ======  ======
   Figure                                    Run 09  Run 10  Change
   ========================================  ======  ======  ======
   ``power_mw``                              73.07   67.30   -5.78
   ``macro_power_mw``                        47.61   47.62   +0.01
   Standard cells (the difference)           25.46   19.68   -5.78
   ``clock_power_mw``                        8.45    5.94    -2.50
   ``sequential_power_mw``                   11.65   8.09    -3.55
   ``combinational_power_mw``                5.37    5.64    +0.27
   ========================================  ======  ======  ======

The standard cells take 19.68 mW against the 21.0 mW target. The macro
figure is the kit's Liberty power of the eleven SRAMs (29.12 mW) plus the
specification's estimates (four 256x64 at 2.0 mW, three 128x64 and four
64x64 at 1.5 mW, 18.50 mW). The split below was sorted by
``flow/power_split.tcl`` from the same power check's instance table, as in
section 1.

.. table:: Standard-cell power of run 10 by unit and kind (mW)

   ====================  ==========  =========  =====  ======  ========
   Unit                  Clock tree  Registers  Logic  Total   Run 09
   ====================  ==========  =========  =====  ======  ========
   Clock trunk           2.906       0.000      0.000  2.906   4.208
   Code-map banks        0.192       0.300      0.069  0.562   0.561
   Configuration         0.176       0.537      0.126  0.839   0.826
   Crossbar              0.000       0.029      0.000  0.029   0.029
   Deskew                0.000       0.169      0.206  0.375   0.313
   Formatter             0.292       0.751      0.163  1.205   1.246
   Hart queue control    0.029       0.139      0.001  0.170   0.150
   Hart queue entries    0.147       0.164      0.317  0.627   5.529
   Lanes                 0.601       0.884      0.287  1.772   1.661
   Parser                0.296       1.101      0.602  1.999   2.225
   Output ports          0.000       0.000      0.040  0.040   0.038
   Record queues         0.009       0.715      0.088  0.813   0.800
   Reset synchronizers   0.010       0.007      0.000  0.017   0.007
   Return stacks         0.380       0.877      0.091  1.348   1.291
   Not reached           0.000       0.000      0.084  0.084   0.109
   Walk engines          0.821       2.419      3.652  6.892   6.469
   Total                 5.859       8.093      5.727  19.679  25.463
   ====================  ==========  =========  =====  ======  ========

The entries fell from 5.53 mW to 0.63 mW, and the trunk, which holds the
upper levels of the engine subtrees, from 4.21 mW to 2.91 mW. The walk
engines rose by 0.42 mW: their logic is 0.18 mW higher on a different
synthesis, and their registers now sit on smaller subtrees whose leaves are
counted with them rather than with the trunk. A unit's figure moves by a
few hundredths of a milliwatt between the runs because the gates are
attributed by their first register, which a new synthesis can change.

.. table:: Estimated and measured saving (mW)

   ===============================================  ========  ========
   Stage                                            Estimate  Measured
   ===============================================  ========  ========
   Before the RTL change (section 2)                5.01
   Clock network on the tree database (section 3)   5.86
   Sign-off on the final database                             5.78
   ===============================================  ========  ========

The estimate on the tree database came within 0.1 mW of the sign-off. It
left out the logic, whose power rose by 0.27 mW on the new synthesis, and
the change from placement to routed wires.

6 Margins Against Run 09
========================

The margins of release 1.0 that this job was not to spend are given below,
with the other figures of its limits.

.. table:: Margins of run 10 against run 09

   =======================================  =====================  ===================  =============
   Figure                                   Run 09                 Run 10               Limit
   =======================================  =====================  ===================  =============
   Setup WNS, func, SS                      +8.3 ps                +18.5 ps             0
   Hold WNS, both modes, FF                 +7.0 ps                +8.2 ps              0
   core_clk skew, SS                        72.8 ps                54.9 ps              80 ps
   core_clk skew, FF                        53.1 ps                40.7 ps              80 ps
   core_clk latest sink, SS                 309.8 ps               317.9 ps             350 ps
   core_clk latest sink, FF                 209.7 ps               206.2 ps             350 ps
   Worst slew, SS / FF                      319.2 ps / 311.2 ps    315.7 ps / 295.0 ps  320 ps
   Clock-pin slew, TT                       42.8 ps                31.4 ps              60 ps
   Gray bus delay / spread, SS              206.6 / 124.7 ps       111.0 / 39.7 ps      1000 / 200 ps
   SLVT share of cells                      8.4%                   11.2%                35%
   IR drop, VDD / VSS                       2.17% / 2.11%          2.12% / 2.10%        3%
   Cell area                                12,324 um2             12,388 um2           12,450 um2
   Hold buffers at the tree / global route  3,172 / 123            3,466 / 174          none
   Wire length                              582,899 um             595,280 um           none
   =======================================  =====================  ===================  =============

The lane clocks stayed at most 76.1 ps of insertion and 14.7 ps of skew at
SS, and 48.3 ps and 10.9 ps at FF (doc/reports.rst). Setup, hold and skew
all kept their margins. The 15 ps hold-repair margin of the tree and global
route stayed as it was, the ECO stage's hold swaps aimed at 8 ps instead of
3 ps (section 4.2), and no cell was downsized after routing. Three figures
moved the other way:

* The latest core_clk sink at SS moved 8.1 ps later. The ungated subtree
  starts later than in run 09 (section 4.1), most likely because the trunk
  buffer drives six gates instead of three; the trunk's own delay was not
  measured apart. It has 32 ps to the 350 ps cap.
* The ``rec_tready`` path to the skid register has +33.3 ps at SS against
  +34.6 ps in run 09. Its reference register is now a hart-queue entry of
  engine 2, 288.7 ps late at SS (274.0 ps in run 09), so the port budget
  starts 14.7 ps later, while the ungated subtree that clocks the skid
  register moved later as well (section 4.1). The path was not traced
  further.
* The SLVT share rose from 8.4% to 11.2%. The placed database already held
  8,844 SLVT cells against run 09's 6,319, so the rise comes from the timing
  repair of the placement stage on the new synthesis. The tree added 850 SLVT
  clock cells (823 in run 09), and the ECO stage 13 more.

7 Review Findings and Rules
===========================

The plan review of the power recovery gave five findings and five rules for
the new gates (Tweed-TDEC Trace Decoder: Plan Review, section 1.3). Their
outcome in run 10 is given below.

.. table:: Outcome of the review's tests in run 10

   ===========================================  ===============================================================
   Finding or rule                              Outcome in run 10
   ===========================================  ===============================================================
   Test mode (finding 1, rule 1)                ``+test=reset_all`` passed on RTL and on both netlists (sign-off
                                                bench 19 of 19, gatesim 24 of 24)
   Ports (finding 2, rule 2)                    The entry gates' enables hold no port input, and the formatter's
                                                registers stay on the ungated tree. ``rec_tready`` to the skid
                                                register: +33.3 ps at SS (+34.6 ps in run 09); port skew of
                                                core_clk 22.8 ps at SS against 62.5 ps
   Hold margin and downsizing (finding 3)       Hold +8.2 ps at FF against run 09's +7.0 ps; 15 ps repair margin
                                                kept; no downsizing after routing (section 6)
   Tree (finding 4, rule 3)                     Six gates on the trunk net, found by cell (section 4.1);
                                                core_clk 317.9 / 54.9 ps at SS and 206.2 / 40.7 ps at FF
   Target and area (finding 5)                  Estimate committed at 08129db before the RTL change at ea0b359;
                                                19.68 mW and 12,388 um2 against 21.0 mW and 12,450 um2
   Mutants (rule 4)                             96.7% and 100% against 85% and 70%; the one survivor is mutant
                                                21 of the formatter, as in release 1.0. No mutant of the entry
                                                gates' enables was drawn.
   Shift-mode timing (rule 5)                   ``check_place`` in shift mode passed with no endpoint excused;
                                                the README's item names all six gates
   ===========================================  ===============================================================

8 Worst Paths
=============

The five worst setup paths of core_clk at SS in the sign-off are given below.
``make flow-paths`` now reads the parasitics before the constraints, so its
port budgets count from the sign-off's reference register, and its five
worst paths under the flow's constraints were the same five, with the same
slack to 0.1 ps.

.. table:: Five worst setup paths at SS, sign-off and flow-paths (ps)

   ===============================================  ==================================================  ========  ==========
   Start                                            End                                                 Sign-off  flow-paths
   ===============================================  ==================================================  ========  ==========
   ``g_engine[2].u_engine.u_hart_queue.first[6]``   ``g_engine[2].u_engine.n_target[63]``               +18.5     +18.5
   ``u_parser.g_unit[12].size[1]``                  ``u_parser.unit_select[3]``                         +21.0     +21.0
   ``u_parser.g_unit[12].size[1]``                  ``u_parser.unit_select[2]``                         +21.2     +21.2
   ``u_parser.g_unit[12].size[1]``                  ``u_parser.unit_select[0]``                         +26.4     +26.4
   ``g_engine[0].u_engine.u_hart_queue.first[6]``   ``g_engine[0].u_engine.record[114]``                +28.0     +28.0
   ===============================================  ==================================================  ========  ==========

The engine's next-address path is again the worst, as in run 09, and the
parser's unit select follows. The flow-paths report gives the capture clock
of the worst path 35.3 ps earlier than its launch. The worst hold paths at
FF are the parser's packet registers into hart-queue entries and the
configuration's write data into code-map bank 0, all at +8.2 ps after the
ECO stage's hold swaps:

.. code-block:: text

   u_parser.packet[197]       -> g_engine[1].u_engine.u_hart_queue.entry[785]   +0.0082 ns
   u_parser.packet[94]        -> g_engine[1].u_engine.u_hart_queue.entry[806]   +0.0082 ns
   u_config.write_data[30]    -> g_bank[0].u_bank.u_ram                         +0.0082 ns
   u_config.write_data[28]    -> g_bank[0].u_bank.u_ram                         +0.0083 ns

9 Release
=========

The record and the release ran on the same final database in the clone, at
commit eff2191. ``make signoff SIGNOFF_ARGS=--record`` ended in SIGNOFF PASS
(28 passed, record not compared), wrote runs/signoff.csv, and its reports,
four-state, scan (12 of 12 chains) and formal runs passed. ``make signoff
SIGNOFF_ARGS=--release`` then ended in SIGNOFF PASS with 29 passed, lock
judged against the locked limits and testbench and record against the new
runs/signoff.csv, and its own scripts passed again. The clone's working tree
held the two files that the record run had rewritten, runs/signoff.csv and
doc/reports.rst, so the report names its commit with uncommitted changes.

``make views`` wrote the hand-off views from the same database, and its
read-back passed for both modes at both corners (398 pins, 393 port slacks
equal to the source constraints' within 0.001 ps). ``make pin-order`` wrote
doc/pin_order.rst identical to release 1.0's, and ``make picture`` drew the
layout below.

.. image:: ../doc/images/layout.png
   :alt: Final layout of run 10, cells coloured by unit

10 Not Done
===========

* No mutant of the entry gates' enables was drawn, and a mutant that only
  widens one changes no port. No proof of equivalence was made for it.
* The power estimate of section 3 covers the clock network on the placement's
  wire estimate. The logic and the SRAMs were not estimated before routing.
* The model-against-budget table of the integration notes was not computed
  again on run 10's models.
* Gating the configuration registers, the record queues and the return
  stacks' top entries, and smaller leaf drivers, were not tried.
