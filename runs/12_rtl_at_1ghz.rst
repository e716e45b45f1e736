=======================================
Run 12: The RTL at 1.0 ns and Placement
=======================================

Release 1.2's second part brings every ``core_clk`` path of the block within
1.0 ns by changes to the RTL inside the same cycle counts, and builds the
layout at 1.0 ns. This run covers the RTL changes and the placement trials
that judged them against the rule of the specification, section 10.4.4: the
clock tree is built only when the placed WNS at SS is at least +40 ps with
ideal clocks, or at least 0 with release 1.1's subtree latencies. The
function, the three engines, the four-cycle loop with four harts an engine,
the eleven macros, the entry clock gates and the twelve scan chains are
unchanged. The testbench and the cases are the locked ones of run 11.

1 Changes by Endpoint
=====================

Each change below answers an endpoint of run 11 (release 1.1's routed layout
timed at 1.0 ns) or of a placement trial of this run. The table gives the
endpoint, the change and its commit.

.. table:: RTL changes for 1.0 ns

   ==============  ===============================================  =============================================================  =========
   Unit            Endpoint that called for it                      Change                                                         Commit
   ==============  ===============================================  =============================================================  =========
   Walk engine     ``first`` to ``n_target``, -231.5 ps (run 11,    Address, head entry and walk state selected in stage R into    6eb591e
                   stage T); ``first`` to ``record``, -222.0 ps     registers; stage T adds from registers and makes the entry
                   (stage N); ``n_start`` to ``blocks`` and the     checks and low adds; the block count a cycle later; the hart
                   return stack, -212.7 and -171.5 ps               queue's next head given kept and popped
   Hart queue      ``first`` to ``entry``, -156.3 ps (run 11)       Write enables from a registered one-hot tail and space flags   6eb591e
   Lanes, deskew   lane 2 ``head_valid`` -80.0 ps, deskew           Head word register per lane; data columns taken without the    6137169
                   ``expected`` -47.7 ps (run 11)                   sequence compare; one difference a lane pair
   Configuration   ``req_index`` to ``entry_data`` through the      Two-entry code-map write queue; the grant loads 12 flops       cf37f12
                   grant, -221.9 ps (run 11); -44.0 ps (trial A)
   Parser          ``unit_select`` -229.0 ps (run 11);              Headers decoded as a column is written; one-hot position       e860667
                   ``slot_valid`` -87.2 ps (trial B)
   Walk engine     ``record`` from the formatter's pop +8.6 ps,     Record queue as a ring written whenever stage N holds a        5fb5628
                   ``req_valid`` through the level add -4.8 ps      lookup; kept and popped head from flags
                   (trials A and B)
   Synthesis       ``n_taken_low`` -4.4 ps, 22 carry stages         abc's target at 800 ps                                         8ce00a9
                   (trial B)
   Walk engine     ``n_remaining`` -14.9 ps, ``n_taken_low``        Count left subtracted in stage N again; the taken target's     7e208e7
                   +25.5 ps, ``record_level`` +22.9 ps (trial D)    low add in two halves; the pop as a last select
   Parser, queues  ``entry_data`` +8.7 ps, hart-queue entries       One-hot hart of each packet; read data into every free         d410532
   and config      +19.7 ps, ``columns_count`` +39.1 ps (trial C)   record entry; column events registered
   ==============  ===============================================  =============================================================  =========

The specification, section 10.4.1, describes the new structure of the loop.
The plan formed the address plus differential address in stage R, behind
head registers loaded in stage I. That needs the head and the address
registered twice, at the end of stages I and R, about 460 flops an engine.
Here they are registered once, at the end of stage R (about 200 flops an
engine), and stage T adds from those registers. The placed trials show the
add with room: ``n_target`` kept +21.7 ps in trial B and had no endpoint
under +40 ps from trial C on.

2 Placement Trials
==================

Each trial ran synthesis, floorplan and placement at ``TDEC_CORE_PERIOD_PS``
= 1000 on eight threads. Trials A to D ran in a scratch clone on an earlier
machine, trial G in the project's build with the RTL and flow of commit
``d410532``. Their placed databases were timed at SS with ideal clocks and
the placement estimate, under the flow's constraints. The table below gives
the placed WNS, the number of failing ``core_clk`` endpoints and the worst
endpoint. The cells are those after synthesis.

.. table:: Placed trials at 1.0 ns, SS, ideal clocks

   =====  ====================================  ======  =======  ==========  =========  ===========================================
   Trial  RTL and flow                          abc     Cells    WNS         Failing    Worst endpoint
   =====  ====================================  ======  =======  ==========  =========  ===========================================
   R1.1   release 1.1's own placement           1250    86,774   -162.9 ps   n/a        stage T of the engines
   Base   release 1.1's RTL placed at 1.0 ns    1000    n/a      -44.3 ps    148        stage N of the engines
   A      engine (6eb591e)                      1000    91,470   -44.0 ps    80         ``u_config.entry_data``
   B      A, ring and flags, lanes              1000    n/a      -87.2 ps    18         ``u_parser.slot_valid``
   C      B, configuration, parser, stage T     800     94,662   +8.7 ps     0          ``u_config.entry_data``
   D      C, one-hot hart, free record entries  800     94,806   -14.9 ps    1          ``n_remaining`` (stage T)
   G      D, stage T and ring fixes, ready      800     95,033   +22.5 ps    0          engine 0 ``record_level`` (stage N)
          tree (d410532)
   =====  ====================================  ======  =======  ==========  =========  ===========================================

The per-unit reports of trials A to D stayed in the scratch build, which was
lost with that machine before they were committed, so only the figures above
remain of them. Trial G's reports from ``make grade-placed`` are committed in
runs/12/: ``grade_placed_slow_ideal.rpt`` and
``grade_placed_slow_latencies.rpt`` at SS, and ``grade_placed_fast_ideal.rpt``
at FF. Each holds the failing endpoints by unit, the engine endpoints by
loop stage and the worst path of each unit and stage.

Every trial's floorplan sized the die for 54% of the core from its own
netlist, so the dies grew with the RTL: trial G's was 207.252 x 165.780 um
against release 1.1's outline of 200.448 x 160.380 um. Run 13 found this,
and run 14 places the design in the outline. The trials judged the RTL
changes against each other on dies of nearly one size, but their slacks are
those of a less dense placement than the outline gives.

Trial G's placed design has 89,795 instances after the ``rec_tready`` tree,
17,805 um2 of cells and macros at 53% utilization, and 3.9% SLVT cells. The
worst paths of trial G under +60 ps at SS with ideal clocks are given below.

.. table:: Trial G, worst paths under +60 ps at SS, ideal clocks

   ==========================  ========  ======  =====================================  ===================================
   Unit                        Slack     Stages  Startpoint                             Endpoint
   ==========================  ========  ======  =====================================  ===================================
   Engine 0 (stage N)          +22.5 ps  17      engine 1 ``record_read[1]``            ``record_level[2]``
   Lane 3                      +32.1 ps  18      deskew ``column_valid``                ``head_word[7]``
   Lane 0                      +40.0 ps  17      deskew ``column_valid``                ``head_word[32]``
   Configuration               +50.7 ps  14      ``held_valid``                         ``entry_data[216]``
   Return stack of engine 1    +59.6 ps  12      ``entry_end[0]``                       ``ring[10]``
   ==========================  ========  ======  =====================================  ===================================

3 Placement Gate
================

The specification's rule (section 10.4.4) lets the clock tree start at a
placed WNS at SS of at least +40 ps with ideal clocks, or of at least 0 with
release 1.1's subtree latencies on the register clock pins. Trial G gives
+22.5 ps with ideal clocks, which misses the first bound, and +32.1 ps with
the latencies, which meets the second. The latencies move the worst path to
lane 3's ``head_word`` (+32.1 ps), and engine 0's ``record_level`` keeps
+35.6 ps. No ``core_clk`` endpoint fails at SS in either timing, and none of
the engines' stage T endpoints is under +100 ps. The clock tree was
therefore built on trial G's placement (run 13), on its grown die.

The worst path with ideal clocks is the formatter's pop of another engine's
record queue reaching this engine's level. It crosses the block between two
engines and is the one path of the loop's stage N that the ring of commit
``5fb5628`` left under +40 ps. Release 1.1's latencies put engine 0's sinks at
283.7 ps and engine 1's at 270.6 ps, which gives the path the 13.1 ps
between +22.5 and +35.6 ps.

4 Function Checks
=================

The function checks of both configurations ran on the RTL of commit
``d410532`` with ``signoff run --only lock,design,bench,coverage,mutants``
on seven threads. Both passed every check that they ran. The figures are
given below.

.. table:: Function checks of the final RTL (commit d410532)

   ===========================  =====================  =====================
   Figure                       800 MHz                1.0 GHz
   ===========================  =====================  =====================
   Bench runs                   19 of 19 items         19 of 19 items
   Walk cycles per block        1.0000                 1.0000
   Parser cycles per word       1.0000                 1.0000
   Line / branch coverage       98.9% / 98.2%          98.9% / 98.2%
   Mutants caught, all          93.3% (28 of 30)       90.0% (27 of 30)
   Control mutants caught       100% (20 of 20)        100% (20 of 20)
   ===========================  =====================  =====================

The mutants are drawn again on the changed RTL, so their numbers differ from
run 11's. Three survive, and none of them can be caught by a better bench
run here, because the testbench and the cases are locked.

* Mutant 16 (both grades) holds bit 2 of a formatter slot at 0 in
  ``placed_slot``. It is the formatter mutant that ``make formal`` proves
  equivalent to the design, under its new number.
* Mutant 8 (both grades) holds engine 1's clock-gate enable at 1. The gate
  then never closes, which changes no port and costs only power. ``make
  activity`` now compares each engine gate's enable with the specification's
  conditions in every cycle of the workload. The released RTL passes, and a
  copy with the enable held at 1 failed in 5,806 cycles (commit
  ``d2532f2``). The sign-off's mutant check still counts the mutant as a
  survivor.
* Mutant 26 (1.0 GHz only) holds ``u_parser.slot_header[76]`` at 1, a bit
  of the header decoded at column write (commit ``e860667``). The 800 MHz
  runs catch it and the 1.0 GHz runs do not. Why the 1.0 GHz cases leave
  that bit without effect was not traced, and it stays a listed survivor.

5 Against Release 1.1
=====================

Run 12 placed the design and built no tree, so its after-figures are trial
G's placed ones at 1.0 ns with ideal clocks, on its grown die; release
1.1's are its final database timed at 1.0 ns (run 11). Items that a
placement cannot give are marked as not measured; run 14 gives them for
the layout in the outline.

.. table:: Worst setup slack at SS and 1.0 ns (ps)

   ==========================  ====================  ====================
   Unit                        Release 1.1, final    Trial G, placed,
                               (run 11)              ideal clocks
   ==========================  ====================  ====================
   Walk engines, worst         -231.5 (engine 2, T)  +22.5 (engine 0, N)
   Hart queues, worst          -156.3                +146.0
   Return stacks, worst        -171.5                +59.6
   Configuration               -221.9                +50.7
   Formatter                   -216.7                +82.1
   Parser                      -229.0                +115.5
   Lanes, worst                -80.0                 +32.1
   Deskew                      -47.7                 +212.9
   Code-map banks, worst       -39.5                 +141.1
   Clock-gate enables, worst   +117.6                +319.9
   ==========================  ====================  ====================

.. table:: Other figures against release 1.1

   ==============================  ========================  ===========================
   Figure                          Release 1.1               Trial G
   ==============================  ========================  ===========================
   ``rec_tready`` to skid, SS/FF   -216.7 / +60.7 ps         +89.6 / +244.2 ps (placed)
   ``cfg_tready``, SS/FF           +78.9 / +187.3 ps         +110.3 / +218.0 ps (placed)
   ``cfg_*`` inputs, SS/FF         +81.3 / +211.9 ps         +196.1 / +265.9 ps (placed)
   Record outputs, SS/FF           +209.9 / +309.0 ps        +218.1 / +317.5 ps (placed)
   Insertion and skew per domain   317.9 / 54.9 ps (SS)      not measured (no tree)
   Hold buffers                    3,466 tree, 174 route     not measured (no tree)
   Power split                     19.68 mW (800 MHz)        not measured
   IR drop                         2.12% / 2.10%             not measured
   Cells after synthesis           86,763                    95,033
   Cells and macros, area          17,217 um2 (final)        17,805 um2 (placed)
   ==============================  ========================  ===========================

Placed slack with ideal clocks is not final slack: release 1.1's own
placement read -162.9 ps at 1.0 ns (section 2), and its final database
-231.5 ps.
