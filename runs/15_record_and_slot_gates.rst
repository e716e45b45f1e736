===========================================================
Run 15: Clock Gates over the Record Queues and Parser Slots
===========================================================

Run 14 signed off release 1.2 in both grades, but its standard cells took
22.28 mW on the workload at 800 MHz and 28.16 mW at 1.0 GHz, against the
release's targets of 21.0 and 26.0 mW. Run 15 is the first attempt at those
targets. It adds a clock gate to each parser slot, to each slot's second
headers and to each record-queue entry (commit ``e9d4717``), and builds the
layout again in the same outline, with the same pin order, bump plan and
power grid, at ``TDEC_CORE_PERIOD_PS`` = 1000 on eight threads.

1 Cause and Estimate
====================

Run 14's sign-off power table puts 1.96 mW of register power at 800 MHz in
two groups of holding registers, which the table below lists. The parser's
slot registers were clocked in every cycle and the record rings whenever
their engine gate was open, although a slot is written only when a column
arrives for it and a record entry only when stage N loads it.

.. table:: Holding registers of run 14 on the workload, 800 MHz

   ===========================  =====  ==========  ==================  ======================
   Group                        Flops  Power (mW)  Clocked             Written (run 15 count)
   ===========================  =====  ==========  ==================  ======================
   Parser slots                 748    0.753       every cycle         12.1% of cycles a slot
   Parser second headers        256    0.261       every cycle         24.2% a slot
   Record rings (3 x 4 x 100)   1,200  0.950       78% (engine gates)  18.7 to 19.5% an entry
   ===========================  =====  ==========  ==================  ======================

The counts come from ``make activity`` on the workload (8,777 cycles after
the core reset at 1.25 ns, 10,431 at 1.0 ns), which also checks in every
cycle that each gate's enable equals its specified condition. A copy with
the second-header enable held at 1 failed that check in 26,780 cycles.
At 1.0 ns a slot gate is open in 10.1% of cycles, a second-header gate in
20.2% and a record gate in about 20.0%.

``make power-estimate`` charges the clock network of a tree database with
these shares (tree cells, gates and the registers' clock pins, typical
corner, placement wire estimate, 800 MHz). Run 14's tree database gives
15.444 mW and run 15's 13.349 mW, a saving of 2.10 mW: 0.69 mW in the tree
and 1.41 mW at the registers' clock pins. runs/15/power_estimate_tree.txt
holds run 15's lines. The estimate leaves out the data side and the hold
buffers, so it was taken as the expected saving before routing, not as the
result.

2 Plan Review
=============

The plan was reviewed before the layout by reading and arithmetic (design
review, section 1.5). The serious finding was the trunk: twenty more gates
on the trunk net would take about 11 fF of delay-buffer input and their
wire, against about 20 fF of room under the 350 ps insertion cap in run 14.
The tree step (commit ``93bd739``) therefore hangs each unit's small gates
on one group buffer at their centre and balances the group as one subtree,
so the trunk takes four loads for the twenty gates. The two minor findings
gave the estimate above and the activity check.

3 Placement
===========

Synthesis gave 95,550 cells and 16,745 um2 (run 14: 95,022 and 16,717),
under the locked 100,000. Utilization at the floorplan is 57.5%.

The first placement failed the floorplan check: bank 1 faced its pins west,
away from its logic. The placer had pulled a quarter of bank 1's output
registers 20 um past the east side of the bank cluster, where the response
crossbar reads them for engine 2 (loads from x = 86 to 123 um, against the
pins at 83.5 um; run 14: 81 to 91 um). Its timing was +14.8 ps at SS with
ideal clocks. Moving the registers back after global placement (commit
``d9f25ed``) passed the check but left the crossbar's logic where the
placer had put it, and stage T fell to -49.3 ps with release 1.1's
latencies (bank 1's ``rdata`` to engine 1's ``n_taken_low``). The registers
and their hold multiplexers are now held beside their pins during global
placement and released for legalization (commit ``a156c87``), so the
crossbar is placed around them. That placement passes the floorplan and
placement checks, and ``make grade-placed`` gives the figures below
(runs/15/grade_placed_*.rpt).

.. table:: Placed timing at 1.0 ns, SS

   ====================================  ==========================  ==========================
   Figure                                Run 14                      Run 15
   ====================================  ==========================  ==========================
   WNS, ideal clocks                     +17.0 ps                    +9.7 ps
   WNS, release 1.1's latencies          +30.1 ps                    +9.7 ps
   Failing ``core_clk`` endpoints        0                           0
   Worst path                            engine 0 ``record_level``   lane 0 ``head_word[12]``
   Engines' worst, latencies             +17.0 ps (N)                +10.6 ps (N)
   ``rec_tready`` to skid registers      +111.3 ps                   +146.5 ps
   ``cfg_tready``                        +100.9 ps                   +108.8 ps
   Record gate enables                   n/a                         +388.9 ps or more
   Setup WNS at FF, ideal clocks         +213.3 ps                   +211.0 ps
   ====================================  ==========================  ==========================

The worst path runs from the parser's ``slot_valid[3]`` through the
lanes' lock-step pop to lane 0's ``head_word``, a path between two ungated
units, so release 1.1's latencies do not move it. It meets the placement
rule of the specification (section 10.4.4) by its second bound, at least 0
with the latencies, as run 14 did, and the tree was started on it.

4 Clock Tree
============

The tree step upsized 14 leaf buffers for slew, and the balance step put 19
delay buffers in front of early subtrees and groups in four rounds. No SRAM
clock tap moved. The project's clock report on the tree database
(placement estimate, functional constraints at 1.0 ns) gives the figures
below.

.. table:: core_clk on the tree database (ps)

   ===================  =========  =========
   Figure               Run 14     Run 15
   ===================  =========  =========
   Latest, SS           336.4      331.0
   Skew, SS             62.1       64.5
   Latest, FF           231.8      220.6
   Skew, FF             57.1       48.1
   Trunk buffer, SS     40.6       44.6
   ===================  =========  =========

The latest sink at SS is now a core-side lane synchronizer, and the
earliest a parser second header. The parser's group holds 1,004 sinks under
eight gates and spreads from 266.5 to 313.0 ps at SS, because its
second-header gates stand 30 um west of its slot gates and drive 64 sinks
each. Each engine's record group spreads over less than 4 ps. Before repair the tree left -29.0 ps of setup at SS and -56.1
ps of hold at FF, and after repair +22.7 and +15.0 ps, with 3,684 hold
buffers.

.. table:: Hold buffers of the tree step by endpoint class

   =============================  ======  ======  ==================================
   Endpoint class                 Run 14  Run 15  Run 15 on paths under 100 ps of SS
                                                  setup
   =============================  ======  ======  ==================================
   Scan input (``SI``)            3,028   3,274   0
   Register data (``D``)          4       2       0
   SRAM input                     36      13      8
   Ahead of a logic gate          402     395     19
   Total                          3,470   3,684   27
   =============================  ======  ======  ==================================

The scan inputs take 246 more, because the restitched chains now hop
between subtrees whose latencies differ, and the SRAM inputs 23 fewer.

5 Global Route
==============

Global routing had no overflow on any layer (800,685 um of wire, 25.2% of
the routing resource used; run 14: 789,217 um). It found 93 setup endpoints
under the 10 ps margin at SS, the worst -20.1 ps at engine 1's
``n_taken_low[20]``. Its repair resized 34 cells (32 by Vt) and inserted 11
buffers, which left +10.5 ps of setup at SS, and it added 119
hold buffers (run 14: 157). With no overflow and setup met, detailed
routing was started.

6 Detailed Route
================

Detailed routing ran from 14:55 to 15:50 on eight threads and ended with no
violation after six passes (36,434 markers after the first, then 5,612,
4,209, 171, 21 and 0), with 620,999 um of wire against run 14's 610,806 um.

7 ECO and Final Stage
=====================

The ECO stage's extraction and swap session read the routed database with
its extracted parasitics and the flow's constraints at 1.0 ns: +8.5 ps of
setup at SS and +8.3 ps of hold at FF (run 14: +41.5 and +5.3 ps). With no
endpoint failing and no driver over its slew limit, it swapped no cell. Its
routing step gave ``rec_tready`` its buffer at the pin for the ready's three
decode gates, as in run 14, moved it 2.5 um to legalize, and routed it with
no violation. The final stage then wrote the GDS. These are the flow's own
figures, not sign-off's.

8 Sign-off of Both Configurations
=================================

Both configurations were signed off on the same final database with
``--record``, the 800 MHz one by ``make signoff SIGNOFF_ARGS="--record -j 6"
TDEC_RUN=15`` on CPUs 0 to 5 and the 1.0 GHz one by ``make signoff-1g
SIGNOFF_ARGS="--record -j 6"`` on CPUs 6 to 11, side by side, with
signoff/pending empty and ``make views`` on CPUs 12 to 14. Both ended in
**SIGNOFF PASS** with 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record wrote the 15 figures
of each configuration to runs/signoff.csv). A first start of the pair
stopped at once, because three ``make`` runs started in the same second
rewrote build/flow/synth.inputs side by side, and the pair was started
again 25 s apart.

.. table:: Sign-off figures of run 15 against run 14

   ===========================  ===================  ===================  ===================
   Figure                       Run 14, 800 MHz /    Run 15, 800 MHz      Run 15, 1.0 GHz
                                1.0 GHz
   ===========================  ===================  ===================  ===================
   Verdict                      PASS / PASS          SIGNOFF PASS         SIGNOFF PASS
   Setup, func, SS              +94.2 / +41.5 ps     +84.8 ps             +8.5 ps
   Setup, func, TT / FF         n/a / +162.2,        +183.5 / +234.4 ps   n/a
                                +207.3 ps
   Setup, shift, SS             +795.9 ps            +814.6 ps            +814.6 ps
   Hold, both modes, FF         +8.0 ps              +8.3 ps              +8.3 ps
   Worst setup path, SS         see run 14           ``core_rst_n`` to    engine 0's
                                                     ``rec_tvalid``       ``entry_end[1]`` to
                                                     (1.0 ns bound)       ``record[258]``
   Worst slew / limit           314.7 / 320 ps       301.5 / 320 ps       301.5 / 320 ps
   Clock-pin slew, TT / limit   32.2 / 60 ps         56.1 / 60 ps         56.1 / 60 ps
   ``power_mw`` (workload, TT)  69.89 / 86.39 mW     67.59 mW             83.40 mW
   ``macro_power_mw``           47.62 / 58.23 mW     47.61 mW             58.22 mW
   Standard cells               22.28 / 28.16 mW     19.98 mW             25.18 mW
   IR drop VDD / VSS            section 9.6          2.10% / 2.09%        2.49% / 2.48%
   Cell area                    13,442 um2           13,537 um2           13,537 um2
   Bench, walk, parser          19 of 19, 1.0, 1.0   19 of 19, 1.0, 1.0   19 of 19, 1.0, 1.0
   Gate-level runs              24 of 24             24 of 24             24 of 24
   Mutants (all / control)      93.3/100, 90.0/100%  93.3% / 100%         93.3% / 100%
   Line / branch coverage       98.9% / 98.2%        98.9% / 98.2%        98.9% / 98.2%
   ===========================  ===================  ===================  ===================

The mutant draw changed with the RTL: the survivors are 8 and 16 in both
configurations, and run 14's survivor 26 of the 1.0 GHz configuration is
gone from the draw. ``make signoff`` then ran the project's clock, Gray-bus
and Vt reports (doc/reports.rst), the four-state run, the scan shift through
the twelve chains of the final netlist (1,866 flops in chains 0 to 5, 1,865
in 6 and 7, 71 in each lane chain) and the formal proofs, and all passed.

The clock-pin slew at the typical corner, 56.1 ps at a parser slot header
against the sign-off's 60 ps, is now the figure nearest its limit. The tree
step upsizes leaf buffers whose slowest sink edge exceeds 50 ps at SS, and
this figure was read only after sign-off, so the slot subtrees' leaves were
not traced.

9 Against Run 14 and Release 1.1
================================

9.1 Worst path per unit at SS and 1.0 ns
----------------------------------------

``make grade-timing`` on the final database (runs/15/grade_final_*.rpt)
gives no failing ``core_clk`` endpoint at SS and 1.0 ns. Its first run on
this database stopped on 81 endpoints that belonged to no unit, the tree
builder's dummy loads (``clkload*/Y``), which end no data path and are now
skipped by name.

.. table:: Worst setup slack of each unit at SS and 1.0 ns (ps)

   =================  ===========  ========  ========  ====================================================
   Unit               Release 1.1  Run 14    Run 15    Run 15's worst path
                      (run 11)
   =================  ===========  ========  ========  ====================================================
   Walk engine 0      -222.0       +48.1     +8.5      ``entry_end[1]`` to record entry ``record[258]`` (N)
   Walk engine 1      -185.2       +46.3     +35.0     ``t_start[22]`` to ``n_fall_high_up[52]`` (T)
   Walk engine 2      -231.5       +81.9     +14.9     crossbar ``granted_transfer`` to ``n_taken_low`` (T)
   Hart queues        -156.3       +77.1     +40.3     parser ``packet_hart`` to ``loss_pending``
   Return stacks      -171.5       +42.2     +55.2     ``entry_end[1]`` to ``top[216]`` (N)
   Configuration      -221.9       +41.5     +52.3     ``cfg_tvalid`` to ``port_valid``
   Formatter          -216.7       +76.3     +95.4     engine 2's ``record_read`` to ``stage_place``
   Parser             -229.0       +109.6    +24.1     deskew ``column_data`` to ``slot_second``
   Lanes (worst)      -80.0        +52.7     +31.8     parser ``slot_valid`` to lane 3's ``head_word``
   Deskew             -47.7        +200.3    +130.4    parser ``slot_valid`` to ``expected[7]``
   Code-map banks     -39.5        +93.9     +14.0     engine 0's ``req_index`` to bank 2's pins (I)
   =================  ===========  ========  ========  ====================================================

Every unit still meets 1.0 ns, but the margins shrank. The record entries
were placed beside the formatter that reads them, east of the banks, so
engine 0's stage N reaches them across the die, and the parser's second
headers stand 30 um west of its slot registers. The 1.0 GHz grade's +8.5 ps
is therefore thinner than run 14's +41.5 ps.

9.2 Port paths and clock-gate enables
-------------------------------------

.. table:: Port paths at 1.0 ns (ps)

   ======================================  ==================  ==================
   Path                                    Run 14, SS / FF     Run 15, SS / FF
   ======================================  ==================  ==================
   ``rec_tready`` to skid registers        +76.3 / +228.9      +107.7 / +230.2
   ``rec_tready`` to output registers      n/a                 +105.6 / +232.2
   ``cfg_tready``                          +104.4 / +214.8     +101.1 / +204.5
   ``cfg_*`` inputs                        n/a                 +52.3 / +196.1
   ======================================  ==================  ==================

The twenty new enables keep +270.1 ps or more at SS (record gates +333.5 ps
or more, slot and second-header gates +270.1 ps or more), with their gates
79 to 114 ps ahead of their registers. Of the six older gates, engine 1's
entry gate is now the nearest, +32.4 ps from the parser's
``packet_hart[6]`` through 10 stages, with its gate 157.1 ps ahead of its
registers (run 14: engine 2's entry gate nearest, +53.9 ps).

9.3 Clocks
----------

.. table:: core_clk on the final database, project's clock report (ps)

   =========  ===========  ========  ========
   Figure     Release 1.1  Run 14    Run 15
   =========  ===========  ========  ========
   SS latest  317.9        345.4     324.8
   SS skew    54.9         72.8      61.0
   FF latest  206.2        237.9     220.8
   FF skew    40.7         62.7      51.5
   =========  ===========  ========  ========

The latest sink at SS fell by 20.6 ps. Run 14's latest sink was a bank
output register in the ungated registers' subtree, and the parser's 1,004
slot registers have left that subtree for their own group, which cut it from
4,118 sinks to 3,114. That is the likely cause, but the tree was not rebuilt
without the groups to show it. The lane
clocks stay under 78.1 ps with at most 13.0 ps of skew, and every Gray bus
under 131.4 ps and 59.3 ps of spread at SS (doc/reports.rst).

9.4 Hold buffers
----------------

The tree step added 3,684 hold buffers (run 14: 3,470; release 1.1: 3,466),
of which 3,274 are on scan inputs and 27 on paths under 100 ps of SS setup
(section 4), and global route added 119 (run 14: 157).

9.5 Power
---------

The split below comes from flow/power_split.tcl on each configuration's
sign-off instance table (``TDEC_POWER_TABLE`` pointed at each in turn).

.. table:: Standard-cell power by unit on the workload, TT (mW)

   ====================  ===========  ===========  ===========  ==========  ==========
   Unit                  Release 1.1  Run 14,      Run 15,      Run 14,     Run 15,
                         (800 MHz)    800 MHz      800 MHz      1.0 GHz     1.0 GHz
   ====================  ===========  ===========  ===========  ==========  ==========
   Clock trunk           2.906        2.440        2.132        3.080       2.684
   Code-map banks        0.562        0.580        0.518        0.730       0.652
   Configuration         0.839        0.937        0.984        1.180       1.240
   Crossbar              0.029        0.029        0.029        0.036       0.036
   Deskew                0.375        0.244        0.255        0.328       0.346
   Formatter             1.205        1.505        1.523        1.902       1.925
   Hart queue control    0.170        0.216        0.234        0.280       0.302
   Hart queue entries    0.627        0.629        0.609        0.759       0.736
   Lanes                 1.772        1.969        1.976        2.382       2.389
   Parser                1.999        3.211        1.992        3.923       2.331
   Output ports          0.040        0.037        0.038        0.046       0.049
   Record queues         0.813        1.980        0.976        2.560       1.255
   Reset synchronizers   0.017        0.007        0.007        0.008       0.008
   Return stacks         1.348        1.445        1.462        1.865       1.887
   Not reached           0.084        0.076        0.084        0.094       0.103
   Walk engines          6.892        6.974        7.162        8.988       9.237
   Clock tree (all)      5.859        6.923        6.246        8.723       7.819
   Registers (all)       8.093        9.921        8.372        12.553      10.556
   Logic (all)           5.727        5.434        5.364        6.884       6.804
   Total                 19.679       22.278       19.981       28.160      25.180
   ====================  ===========  ===========  ===========  ==========  ==========

At 800 MHz the standard cells take 2.30 mW less than in run 14: the parser
1.22 mW and the record queues 1.00 mW less, the registers 1.55 mW and the
clock tree 0.68 mW. The estimate on the tree database had given 2.10 mW for
the clock network alone (section 1). At 1.0 GHz the saving is 2.98 mW. The
walk engines take 0.19 mW more, in the wider stage N paths to the record
entries and their hold buffers.

9.6 IR drop
-----------

.. table:: Static IR drop on the workload

   =========  ===============  ===============  ===============  ===============
   Rail       Run 14,          Run 15,          Run 14,          Run 15,
              800 MHz          800 MHz          1.0 GHz          1.0 GHz
   =========  ===============  ===============  ===============  ===============
   VDD        2.12% (14.8 mV)  2.10% (14.7 mV)  2.51% (17.6 mV)  2.49% (17.4 mV)
   VSS        2.10% (14.7 mV)  2.09% (14.6 mV)  2.49% (17.4 mV)  2.48% (17.4 mV)
   Power      69.89 mW         67.59 mW         86.39 mW         83.40 mW
   =========  ===============  ===============  ===============  ===============

9.7 Cells and area
------------------

Synthesis gave 95,550 cells (sign-off count 95,539), 528 more than run 14,
for the twenty gates and the per-entry enables. The sign-off's cell area is
13,537 um2 against run 14's 13,442 um2 and the target of 13,600 um2. SLVT
takes 4.4% of the cells (4,226 of 95,543) and the cells 59.1% of the core.

10 Release 1.2's Own Targets
============================

.. table:: Release 1.2's targets against runs 14 and 15

   =================================  ==========  ============  ============  ======
   Target                             Bound       Run 14        Run 15        Result
   =================================  ==========  ============  ============  ======
   Standard-cell power, 800 MHz       21.0 mW     22.28 mW      19.98 mW      met
   Standard-cell power, 1.0 GHz       26.0 mW     28.16 mW      25.18 mW      met
   Cell area                          13,600 um2  13,442 um2    13,537 um2    met
   SLVT share                         stated      4.8%          4.4%          stated
   =================================  ==========  ============  ============  ======

The first attempt met both power targets, so no second or third attempt was
made. The cell area has 63 um2 left under its target.

11 Views and the Release Sequence
=================================

``make views`` wrote and read back both grades' views from the final
database beside the sign-off pair, in about 26 minutes, and every part
passed (runs/15/views_check.log and views_1g_check.log). The pin order
regenerated from the final database (``make pin-order``) is identical to
run 14's, positions included. The func models' least margin against the
port budgets is ``cfg_tready``'s clock to output at 1.0 GHz and SS, 81.1 ps
(run 14: 85.0 ps).

The release sequence of release 1.2.1 is:

1. Flow commit ``a156c87`` (``42ed0fa`` after it changes only the
   elaboration check): ``make final`` and the sign-off pair with
   ``--record`` (section 8).
2. The release commit: runs/signoff.csv of both configurations,
   signoff/pending empty, doc/reports.rst, the pin order, the layout picture
   and the excerpts in runs/15/, with this record and the documents.
3. A clean clone of the release commit at the working checkout's path, with
   its build folder linked to the same cache, and ``--release`` for both
   configurations there.

The clean clone of ``96bbd4e`` was made at the working checkout's path,
with the checkout moved aside meanwhile, because the stage hashes hold the
scripts' absolute paths. Every stage's input hash matched, and nothing was
rebuilt. ``make signoff SIGNOFF_ARGS="--release -j 8" TDEC_RUN=15`` on CPUs
0 to 7 and ``make signoff-1g SIGNOFF_ARGS="--release -j 7"`` on CPUs 8 to 14
ran side by side and ended in **SIGNOFF PASS** for both, 29 checks passed
each, with lock judged against the locked files and record against
runs/signoff.csv (17 items each), and frozen, antenna, rebuilt, levels and
faults with nothing to judge. Each took about 35 minutes. The clone's
``make signoff`` also ran the reports, the four-state run, the scan shift
and the formal proofs again, and all passed. Its doc/reports.rst differs
from the release commit's only in its source section, which names
``96bbd4e`` without uncommitted changes, and it is the one committed after
the release commit.

12 What Was Not Done
====================

* No second or third power attempt was needed, so none was made or
  estimated.
* The record entries' place beside the formatter, which leaves the 1.0 GHz
  grade +8.5 ps, and the slot subtrees' clock-pin slew of 56.1 ps at the
  typical corner were read only after sign-off and were not traced.
* The tree was not rebuilt without the gate groups, so the share of the
  20.6 ps insertion gain that the smaller ungated subtree gives was not
  measured.
* CI was not run on a clean clone of this release's commits; its steps ran
  one by one on the working checkout (bench, coverage and mutants of both
  grades, activity, elaboration, four-state, formal, model and cases,
  placement with its checks, and the early sign-off of both grades on the
  placed database), and all passed.
* A rebuild of release 1.2.1 from an empty build folder was not run.
