===========================================================
Run 16: Link Errors in Stream Order and the Parser Counters
===========================================================

Release 1.2.1 (run 15) had three faults at its ports, all in the deskew,
parser and configuration units. COLUMNS missed a column that the parser took
while its window filled, link error records left in the order of their codes
instead of the stream's, and OFFERED counted only the columns that the
parser took, so OFFERED divided by COLUMNS read 1.000 for any parser and the
sign-off's ``bench_parser_cycles_per_word`` could not fail. Run 16 mends the
RTL (commit ``65e981e``), adds a testbench phase for each fault (commit
``e773a2e``) and builds the layout again in release 1.2.1's outline, pin
order, bump plan and power grid, at ``TDEC_CORE_PERIOD_PS`` = 1000 on eight
threads.

1 Causes and Fix
================

The table below gives each fault with its cause and its fix.

.. table:: Faults of release 1.2.1 mended in run 16

   ===========================  ==========================================  ==========================================
   Fault                        Cause                                       Fix
   ===========================  ==========================================  ==========================================
   COLUMNS one or two short     Counted on ``column_valid`` and             Counts ``column_valid``, since the parser
   after a realignment          ``column_ready``, but the parser writes     writes every column passed to it
                                every valid column and its ready speaks
                                for the next one
   Framing record ahead of the  The configuration pushed a cycle's link     Pushes bad hart, bad hart, framing,
   bad-hart record of the       errors in code order (alignment lost,       alignment lost. The parser reports both
   packet before it             framing, bad hart), and the parser          rejected packets of a cycle at once
                                reported a second bad hart a cycle late     (``bad_hart`` is two bits)
   OFFERED equal to COLUMNS     ``column_valid`` rises only for a column    The deskew gives ``column_offered`` for
   for any parser               the parser can take                         every cycle in which a whole data column
                                                                            waits (aligned, a data word at every
                                                                            head, no flush)
   ===========================  ==========================================  ==========================================

Within one cycle that order is the stream's. A framing error lies behind
the packets taken in its cycle, and the parser's errors of a cycle come
from columns ahead of the marker column whose loss the deskew finds in the
same cycle. The errors still in the parser's pipeline at a loss are cleared
with it (Specification, section 7.3). The record queue takes up to four
link errors a cycle. The lane's comment on the flush request no longer
claims that a short reset completes its round.

2 Tests
=======

Three phases were added after the existing checks of three runs, so the
twelve runs and their cases and checks stay as they were (tb/README.rst,
section 5.2). Each fails on the RTL of commit ``b20af55`` at both grades
and passes on ``65e981e``.

.. table:: New phases on the RTL before and after the fix

   =====================  ======================================================  ============
   Run and phase          Failure on b20af55 (1.25 ns)                            On 65e981e
   =====================  ======================================================  ============
   ``faults``,            link record e022, expected e023, in the first column    pass
   ``link_order``
   ``deskew``, window     OFFERED 267 is not above the 267 data columns passed    pass
   ``reset_core``,        COLUMNS reads 111, the deskew passed 133 data columns   pass
   COLUMNS after reset    after marker column M1
   =====================  ======================================================  ============

The twelve runs took 8.5 s at 800 MHz (6.4 s before). Link errors that the
specification allows to be lost (those of the last four data columns before
a failing marker column, and those that find the record queue full) are
marked in the case and may be missing, so the bad-hart floods of
``link_order`` check only the order of the records that arrive. That part
was not seen to fail on ``b20af55``, because the run stops at its first
wrong record.

3 Parser Rate Figure
====================

``bench_parser_cycles_per_word`` is OFFERED divided by COLUMNS over the
workload's measurement window. On run 16's RTL it reads 1.000 in both grades
(800 MHz: OFFERED 4,248 and COLUMNS 4,248). A copy of that RTL whose parser
takes a column only in every other cycle (``column_ready`` ANDed with a flop
that toggles every cycle), outside the repository, read 2.000 at 1.0 GHz
(OFFERED 8,448, COLUMNS 4,224), which the limit of 1.6 fails, while every
bench run passed. At 800 MHz the same copy let the lanes overflow, and 8 of
the 19 bench items failed before the figure was printed.

4 Layout
========

Synthesis gave 95,272 cells and 16,723 um2 (run 15: 95,550 and 16,745).
``make grade-placed`` gives +44.6 ps at SS and 1.0 ns with ideal clocks and
+31.5 ps with release 1.1's latencies (run 15: +9.7 and +9.7 ps), so the
tree was built. The tree step's repair ended at +21.9 ps at SS and +15.0 ps
of hold at FF, with 3,775 hold buffers (3,349 on scan inputs). Global
routing had no overflow, and its repair ended at +10.7 ps after inserting 3
buffers and 124 hold buffers. Detailed routing took 73.6 minutes, while a
CI run shared the machine.

The ECO stage's timing on the routed database was +23.5 ps of setup at SS
and +7.1 ps of hold at FF, and its swaps (1 for slew, 4 for hold) took hold
to +8.2 ps. Its routing step gives ``rec_tready`` its port buffer, as in
runs 14 and 15, but the detailed route stopped about a fifth into its
first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.slot_second\[135\]$_DFFE_PP_/SE does not have access point
   Error: eco_route.tcl, 273 DRT-1231

The pin's net (``net16394``, the scan enable of 48 parser flops) was not
touched by the ECO. A second detailed route in the same session, with that
net's wire destroyed, went on with 13,762 violations at 60% and was
stopped. The stage now keeps the pins of such a stop and starts again from
the swapped database, with those pins' nets routed again from global route
on (commit ``087d3bb``, at most three attempts). The second attempt was
run by hand with the same script, settings and thread count, in a folder of
its own, and its result was put in place of the stage's output.
It finished with no violation after three iterations and placed 117,164
fillers, and the final stage then wrote the GDS. The stage's own figures on
the routed database are +23.5 ps of setup at SS and +8.2 ps of hold at FF
(run 15: +8.5 and +8.3 ps).

5 Sign-off of Both Configurations
=================================

Both configurations were signed off on the same final database with
``--record``, the 800 MHz one by ``make signoff SIGNOFF_ARGS="--record -j 6"
TDEC_RUN=16`` on CPUs 0 to 5 and the 1.0 GHz one by ``make signoff-1g
SIGNOFF_ARGS="--record -j 6"`` on CPUs 6 to 11, with signoff/pending empty
and ``make views`` on CPUs 12 to 14. Both ended in **SIGNOFF PASS** with 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record wrote the 15 figures of each configuration to
runs/signoff.csv). Each took about 40 minutes.

.. table:: Sign-off figures of run 16 against run 15

   ===========================  ====================  ===================  ===================
   Figure                       Run 15, 800 MHz /     Run 16, 800 MHz      Run 16, 1.0 GHz
                                1.0 GHz
   ===========================  ====================  ===================  ===================
   Verdict                      PASS / PASS           SIGNOFF PASS         SIGNOFF PASS
   Setup, func, SS              +84.8 / +8.5 ps       +176.4 ps            +23.5 ps
   Worst setup path, SS         reset bound / engine  ``core_rst_n`` to    bank 3's ``rdata``
                                0's stage N           ``rec_tvalid``       to engine 2's
                                                      (1.0 ns bound)       ``n_taken_low`` (T)
   Setup, shift, SS             +814.6 ps             +817.3 ps            +817.3 ps
   Hold, both modes, FF         +8.3 ps               +8.2 ps              +8.2 ps
   Worst slew / limit           301.5 / 320 ps        304.7 / 320 ps       304.7 / 320 ps
   Clock-pin slew, TT / limit   56.1 / 60 ps          33.1 / 60 ps         33.1 / 60 ps
   ``clock_skew_ns`` (not       n/a                   94.4 ps              94.4 ps
   bounded by the limits)
   ``power_mw`` (workload, TT)  67.59 / 83.40 mW      67.58 mW             83.38 mW
   Standard cells               19.98 / 25.18 mW      19.97 mW             25.16 mW
   IR drop VDD / VSS            2.10/2.09, 2.49/2.48  2.10% / 2.10%        2.49% / 2.49%
   Cell area                    13,537 um2            13,522 um2           13,522 um2
   Synthesized / placed cells   95,539 / 95,543       95,261 / 95,393      95,261 / 95,393
   Bench, walk, parser          19 of 19, 1.0, 1.0    19 of 19, 1.0, 1.0   19 of 19, 1.0, 1.0
   Gate-level runs              24 of 24              24 of 24             24 of 24
   Mutants (all / control)      93.3% / 100%          93.3% / 100%         93.3% / 100%
   Line / branch coverage       98.9% / 98.2%         99.2% / 98.6%        99.2% / 98.6%
   ===========================  ====================  ===================  ===================

The walk and parser figures are 1.000 in both grades (800 MHz: OFFERED
4,248 and COLUMNS 4,248 over the measurement window). The mutant survivors
are 8 and 16 in both configurations, as in run 15.

6 Clock Skew Missed
===================

``make signoff`` then ran the project's reports, and the clock report
failed on ``core_clk``:

.. code-block:: text

   core_clk  slow    14940     11   331.5 ps   200.2 ps   292.5 ps 101.7 ps 122.9 ps 350/80
             latest   g_engine[1].u_engine.u_hart_queue.entry[787]$_DFFE_PP_/CLK (register)
             earliest g_engine[0].u_engine.r_lost$_SDFF_PP0_/CLK (register)
   FAIL: core_clk skew 101.7 ps at slow is over 80 ps
   FAIL: core_clk skew 84.9 ps at fast is over 80 ps

The specification's limit is 80 ps at both corners (run 15: 61.0 and 51.5
ps). The sign-off's own
``clock_skew_ns`` reads 94.4 ps, and its limits bound only the port skew
(58.9 ps against 62.5 ps), so it passed. The tree step's balance log shows
the cause: engine 0's gated subtree spans 227.9 to 313.1 ps at SS on its
own (engine 1's 274.8 to 287.5 ps), and the balance step delays a subtree
only as a whole, so it can raise the subtree's earliest sinks only by also
raising its latest. Why engine 0's subtree spread so widely in this
placement was not traced; the layout picture shows a patch of engine 0's
cells beside the formatter, as in run 15. The miss stands in
signoff/pending as ``core_clk_skew``, and run 16 is therefore not signed
off. No repair was tried in this run. The Gray-bus and Vt reports, the
four-state run, the scan shift through the twelve chains of the final
netlist (1,866 flops in chains 0 to 6, 1,865 in chain 7, 71 in each lane
chain) and the formal proofs passed in the same ``make signoff``, which
therefore exited with a failure for the clock report alone.

``make views`` wrote both grades' views beside the sign-offs in about 30
minutes and read every one back, and all passed. runs/16 holds the two
read-back logs (without the Liberty reader's ``Warning 1212`` lines), the
placed timing of ``make grade-placed`` and the tree step's balance lines.
The least model margin is ``cfg_tready``'s clock to output at 1.0 GHz and
SS, 95.7 ps (run 15: 81.1 ps).

7 Not Run or Not Checked
========================

* The release sequence (``--release`` in a clean clone) was not run.
* ``make grade-timing`` was not run on the final database.
* The slow-parser copy of section 3 ran only the bench, not a layout.
* The ECO stage's retry was run by hand once (section 4). The Makefile's
  loop of commit ``087d3bb`` has not yet run end to end.
* CI ran on a clean clone of ``e773a2e`` with an empty HOME on 7 CPUs while
  the detailed route used the other 8: 15 passed, 0 failed in 49.5 minutes,
  the flow through placement 45.3 minutes of it. It says nothing about the
  20-minute aim on an idle machine.
