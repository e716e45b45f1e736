=====================================
Tweed-TDEC Trace Decoder: Plan Review
=====================================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, and
each finding below was fixed in the plan or in the specification. A finding
counts as covered only when its test or run passes. The testbench runs named
here are listed in the testbench's own README, and their status is in the
README's results table.

1.1 First review
----------------

The first review worked concrete cases through the plan by reading and
arithmetic. Its ten findings are given below.

.. table:: First review

   ==  ==========================================  ========  ===============================================  ================================================
   \#  Failing case                                Severity  Fix                                              Test or run
   ==  ==========================================  ========  ===============================================  ================================================
   1   Four 32-bit run records a beat and a whole  serious   16-bit run records without address, eight slots  ``+test=workload``:
       beat per address record: 0.27 blocks a                a beat, address records only for targets taken   walk_cycles_per_block 1.00 or
       cycle on a three-block loop with calls                from a packet                                    less
   2   An engine cannot freeze its pipeline when   serious   A full record queue turns the lookup into a      ``+test=backpressure``
       its record queue fills, because the bank              lost arbitration in stage T, and it repeats in
       output registers are shared                           the hart's next slot
   3   A registered ``rec_tready`` repeats, loses  serious   ``rec_tready`` drives the load enables of the    ``+test=backpressure``, and
       or halves the output beats                            output and skid registers through buffers        port timing of ``rec_tready``
                                                             only, within 0.66 ns                             at SS and FF
   4   An idle, clock-gated engine never sees the  serious   The core reset is a term of every engine's gate  ``+test=reset_core``, and the
       synchronous reset and keeps stale hart                enable, and the minimum reset length covers the  four-state reset simulation (``make fourstate``)
       state                                                 synchronizer, the latch and the pipeline
   5   Deskew holds a lane at a marker without     serious   Bounded hold, sequence numbers in markers, and   ``+test=deskew``
       limit, overflows it, and then pairs                   a check of every later marker column
       different columns
   6   A one-lane reset can pass a stale word      serious   Request and acknowledge flush handshake, no      ``+test=reset_lane``
       because the Gray pointer jumps while it is            Gray bus changes while sampled for use
       sampled
   7   A fifth engine cannot add a block a cycle   serious   ``ENGINES`` of 3 or 4, elaboration fails above   Elaboration with
       on four single-port banks                             the number of banks                              ``ENGINES`` = 5 fails (``make elaboration``)
   8   An error record for a dropped packet        serious   The drop is marked on the last packet in the     ``+test=overflow``
       overtakes the hart's earlier records                  hart's queue, and the error record follows it
   9   ``cfg_tready`` and ``rec_tvalid`` can       less      Both are gated by the asynchronously asserted    ``+test=reset_core``
       transfer a beat at the first edge of a                core reset
       reset
   10  A code-map load can starve one hart for     less      A write loses to a hart that lost its previous   ``+test=load``
       all 256 of its slots                                  slot
   ==  ==========================================  ========  ===============================================  ================================================

1.2 Second review
-----------------

The second review read the plan and the requirements for cases that the first
had missed. Each case below held for the plan and was settled in the
specification.

.. table:: Second review

   ==  ==========================================  ========  ===============================================  ====================
   \#  Failing case                                Severity  Fix                                              Test or run
   ==  ==========================================  ========  ===============================================  ====================
   1   Five-slot address records at 1.25 packets   serious   An address record carries the packet's own       ``+test=workload``,
       a cycle need ten slots a beat                         differential address, one to three slots, so a   ``+test=random``
                                                             96-bit packet sends at most four
   2   With light traffic a held lane stays under  serious   Markers carry a sequence number, and lanes       ``+test=deskew``
       the release level, and the deskew aligns              align only on equal numbers
       different marker columns
   3   After alignment loss, harts walk later      serious   Every alignment loss or framing error puts a     ``+test=deskew``,
       packets from stale addresses                          loss mark on every hart, which then waits for a  ``+test=reset_lane``
                                                             sync packet
   4   Two engines spinning in one bank starve a   serious   A write that has waited 16 cycles wins its       ``+test=load``
       waiting code-map write for ever                       bank
   5   The parser has no packet boundary after a   serious   Packets never span a marker column, and the      ``+test=deskew``,
       marker                                                first packet after one starts at bit 0           ``+test=faults``
   6   The last blocks before a hart stops are     serious   Every packet end closes the run, with end type   ``+test=random``
       never reported                                        0 when no transfer is taken
   ==  ==========================================  ========  ===============================================  ====================

1.3 Review of the power recovery
--------------------------------

The plan for release 1.1, which gates the clock of the hart queues' entries,
was reviewed by reading against the requirements, the specification, the
released RTL and flow, and the sign-off figures of release 1.0. Its five
findings are given below. Section 7 of run 10's record gives the outcome of
each test in the 1.1 build.

.. table:: Review of the power recovery

   ==  ==========================================  ========  ===============================================  ================================================
   \#  Failing case                                Severity  Fix                                              Test or run
   ==  ==========================================  ========  ===============================================  ================================================
   1   ``+test=reset_all`` runs lane traffic with  serious   Each entry keeps its write enable in its data    ``+test=reset_all`` on RTL and on both
       ``test_mode`` at 1 and ``scan_en`` at 0; a            logic, so a gate forced open by ``test_mode``    netlists (sign-off bench and gatesim)
       gate forced open over an entry without its            changes nothing (specification, sections 5.7
       hold multiplexer loads every cycle                    and 8.3)
   2   A gate whose enable holds ``rec_tready``    serious   No gate enable contains a port input, and no     Sign-off port timing and port skew on
       moves that port path's endpoint one                   gate sits over a port register; the formatter's  ``rec_tready`` at SS and FF
       subtree earlier                                       output and skid registers stay ungated
   3   A smaller hold margin or post-route         serious   The 15 ps hold-repair margin and the ECO stage   Margin table against run 09 (hold at FF, slew at
       downsizing spends run 09's margins for                stay as they are                                 SS and FF)
       about 0.07 mW
   4   Entry gates behind the engine gates add a   serious   The entry gates are siblings of the engine       Clock report at SS and FF: insertion within
       tree level to 5,000 sinks, and the tree               gates on the core_clk trunk; the tree scripts    350 ps and skew within 80 ps; tree levels
       scripts expect three gates                            find the gates by query; the tree plan is in     in the run record
                                                             the specification, section 9.1
   5   The first target and area cap were not      serious   21.0 mW target (70% of the entries' share),      Estimate committed before the RTL change
       derived from the figures and left no room             cell area at most 12,450 um2, estimate before    (run 10, section 2); sign-off power and size
       for the gates                                         the RTL change                                   of the 1.1 build
   ==  ==========================================  ========  ===============================================  ================================================

The review also set five rules for the new gates. The table below gives each
with the test or run that shows it holds.

.. table:: Rules for the entry gates

   ==  ==================================================  ==================================================================
   \#  Rule                                                Test or run
   ==  ==================================================  ==================================================================
   1   No register's function depends on a new gate while  ``+test=reset_all`` on RTL and both netlists; the entries keep
       ``test_mode`` is 1 and ``scan_en`` is 0             their write enables in the data logic
   2   No gate enable contains a port input, and no gate   Entry gate enable is the OR of the entries' write enables; sign-off
       sits over a port register                           port timing and port skew on ``rec_tready``
   3   The entry gates are siblings of the engine gates    Tree log of the 1.1 build (each gate's CLK pin on the trunk net);
       on the core_clk trunk, found by query               clock report at SS and FF
   4   The new enables come from the existing write-       Sign-off mutant check on the gated RTL; survivors listed in run 10
       enable nets, and the mutant bars still pass
   5   Shift-mode timing of the new gates is covered as    ``check_place`` in shift mode with no endpoint excused; the
       the engine gates' is                                README's open item on the conditional clock-gate arc
   ==  ==================================================  ==================================================================

1.4 Review of the speed grade
-----------------------------

The plan for release 1.2, a grade with ``core_clk`` at 1.0 ns in the same
layout, was reviewed by reading against the requirements, the specification,
the released RTL, constraints and flow, the run records and the limits of the
1.0 GHz grade. Finding 3 was confirmed by running the testbench of release 1.1
at 1.0 ns. Its five findings are given below. Run 11's record gives the
outcome of the tests that release 1.2's first part runs.

.. table:: Review of the speed grade

   ==  ==========================================  ========  ===============================================  ================================================
   \#  Failing case                                Severity  Fix                                              Test or run
   ==  ==========================================  ========  ===============================================  ================================================
   1   The loop's worst path (+18.5 ps at 1.25     serious   Each hart's head entry is registered in stage R  Endpoint list of release 1.1 at 1.0 ns (run 11);
       ns, about -230 ps at 1.0 ns) lies in stage            on the engine gate's clock, with the address     placed timing at 1.0 ns by stage; ``random``,
       T, which the first plan was to load with              plus differential address formed there, and T    ``load``, ``backpressure`` and ``overflow`` at
       stage N's adds                                        only selects (specification, section 10.4)       both periods
   2   The port figures had no OCV or driving      serious   Port figures from release 1.1's layout at 1.0    Sign-off port slack and port skew at SS and FF
       cell, and ``cfg_tready`` had no fix                   ns, the ``cfg_tready`` flop and gate at its      at 1.0 ns
                                                             pin, a planned buffer tree for ``rec_tready``
   3   The testbench of release 1.1 fails at 1.0   serious   Each failure traced to the bench or the RTL;     Every bench run passes at both periods, walk
       ns: walk figure 1.2414, ``reset_core`` at             cases that depend on the clock ratio generated   figure at most 1.0 at each (run 11)
       the watchdog, ``reset_lane`` without a                for each grade
       resumed hart
   4   A layout started near -50 ps with ideal     serious   The tree is built only at a placed WNS of about  Placed WNS at 1.0 ns, then WNS after the tree
       clocks signs off near -85 to -100 ps                  +40 ps with ideal clocks, or 0 with release      (release 1.2's layout)
                                                             1.1's subtree latencies (specification, section
                                                             10.4)
   5   The faster grade is not a drop-in for the   serious   The grade is a drop-in for outline, pins and     ``power_mw`` and ``ir_drop_pct`` of both
       chip's power and IR budgets                           bumps only; the integration notes give each      configurations, in the integration notes
                                                             grade's power and IR drop as requirements
   ==  ==========================================  ========  ===============================================  ================================================

The results of release 1.2's second part against these findings are given
below. Runs 12 and 13 placed the design on dies that had grown with the
netlist; run 14 is the layout in the outline that both configurations
signed off as release 1.2.

.. table:: Results of the speed grade's second part

   ==  ===============================================================================  ==========
   \#  Result                                                                           Run
   ==  ===============================================================================  ==========
   1   Stage R registers the hart's address, head entry and walk state, and stage T     12, 14
       adds from them. Trial G: stage T's worst endpoint +169.2 ps at SS with ideal
       clocks, the engines' worst +22.5 ps in stage N. On the final database at 1.0 ns
       and SS: the engines' worst +46.3 ps (stage N), +77.4 ps into the stage T
       registers, and no failing endpoint in the block (release 1.1: -231.5 ps, 4,829
       endpoints). Every bench run passes at both periods
   2   ``rec_tready`` drives the output and skid registers through a planned tree of 5  12, 14
       roots and 48 leaves, and the ``cfg_tready`` flop and gate stay at the pin. On
       the final database at 1.0 ns: ``rec_tready`` to the skid registers +76.3 ps at
       SS and +228.9 ps at FF (release 1.1: -216.7 and +60.7 ps), ``cfg_tready``
       +104.4 and +214.8 ps; sign-off port skew of ``core_clk`` 17.1 ps at SS against
       62.5 ps, and both configurations' slack checks pass. The tree left the decode
       gates on the port, which the ECO stage put behind a buffer at the pin
   3   Every bench run passes at both periods with walk 1.0000 and parser 1.0000 on     12, 14
       the RTL of commit d410532, and on the final netlist in both sign-offs (19 of 19
       items, 24 of 24 gate-level)
   4   Trial G met the rule with release 1.1's latencies (+32.1 ps), not with ideal     12, 13, 14
       clocks (+22.5 ps). In the outline the placement met it the same way (+17.0 ps
       ideal, +30.1 ps with the latencies); the tree gave +22.3 ps, global route +11.5
       ps, and the sign-off of the final database +41.5 ps at SS at 1.0 ns: the
       finding's -85 to -100 ps did not occur
   5   Run 14's sign-off of both configurations: 69.89 mW and 2.12% / 2.10% at 800      14
       MHz, 86.39 mW and 2.51% / 2.49% at 1.0 GHz (VDD / VSS), given as each grade's
       requirement in the integration notes (section 2)
   ==  ===============================================================================  ==========

1.5 Review of the record and slot gates
---------------------------------------

Release 1.2's first build missed its standard-cell power targets, and the plan
added a clock gate to each parser slot, to each slot's second headers and to
each record-queue entry, beside the engine gates on the trunk. The plan was
reviewed by reading and arithmetic against the requirements, the
specification, the RTL change and the tree scripts, with run 14's figures.
Its three findings are given below. The review also corrected the
specification's text on when a record entry is loaded, on how often the
record rings were clocked, on the gates' names and on the new subtrees' depth.

.. table:: Review of the record and slot gates

   ==  ==========================================  ========  ===============================================  ================================================
   \#  Failing case                                Severity  Fix                                              Test or run
   ==  ==========================================  ========  ===============================================  ================================================
   1   Twenty more gates on the trunk net add      serious   Each unit's small gates hang on one group        Clock report on the tree database at most 341 ps
       about 11 fF of delay-buffer input and                 buffer at their centre, balanced as one subtree  at SS; the final clock report at SS and FF
       their wire to the trunk buffer, whose 4.6             (specification, section 9.1), so the trunk       within 350 ps and 80 ps
       ps of room under the 350 ps cap in run 14             takes four loads instead of twenty
       is about 20 fF
   2   No estimate before the change, and the      minor     Gate activity counted for every gate, and the    ``make power-estimate`` on the gated tree;
       small subtrees' delay buffers take part of            estimate taken on the tree database before       ``power_mw`` of both configurations
       the saving (1.9 to 2.3 mW expected at 800             routing
       MHz, 1.28 mW needed)
   3   A gate enable widened to 1 changes no       minor     ``make activity`` compares every gate's enable   ``make activity``, and a copy with a
       output, so no bench run and perhaps no                with its specified condition in every cycle      second-header enable held at 1, which must fail
       mutant would see it                                                                                    it
   ==  ==========================================  ========  ===============================================  ================================================

The results of run 15 against these findings are given below.

.. table:: Results of the review of the record and slot gates

   ==  ===============================================================================  ==========
   \#  Result                                                                           Run
   ==  ===============================================================================  ==========
   1   The trunk takes four group buffers for the twenty gates. On the tree database    15
       core_clk's latest sink is 331.0 ps at SS with 64.5 ps of skew, and on the final
       database 324.8 ps and 61.0 ps at SS, 220.8 ps and 51.5 ps at FF (run 14: 345.4,
       72.8, 237.9 and 62.7 ps)
   2   make power-estimate on the tree database: 13.349 mW for the clock network        15
       against run 14's 15.444 mW, a saving of 2.10 mW. The sign-off of both
       configurations then gave 19.98 mW of standard-cell power at 800 MHz and 25.18
       mW at 1.0 GHz (run 14: 22.28 and 28.16 mW)
   3   make activity checks every gate's enable in every cycle of the workload at both  15
       periods with no mismatch, and failed in 26,780 cycles on a copy with the
       second-header enable held at 1
   ==  ===============================================================================  ==========
