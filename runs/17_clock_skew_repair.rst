=====================================
Run 17: A Register on a Branch Net
=====================================

Run 16 reached SIGNOFF PASS in both grades but missed the specification's
``core_clk`` skew of 80 ps in the project's clock report (101.7 ps at SS,
84.9 ps at FF). Run 17 keeps run 16's RTL (commit ``65e981e``), netlist and
placed database, and rebuilds the clock tree and every stage after it with
flow commit ``20e14c5``, at ``TDEC_CORE_PERIOD_PS`` = 1000 on eight threads.

1 Cause and Fix
===============

A dump of every ``core_clk`` sink of run 16's final database at SS, with
its driver, showed one register outside the leaf level. The tree builder
had hung engine 0's ``r_lost`` on a third-level branch net of the engine's
gated subtree, beside the branch buffer. It was the earliest sink at both
corners, 229.7 ps at SS against 260.7 ps for the next one, and without it
the final skew at SS reads 70.8 ps. Run 16's tree step already showed the
miss in its placement estimate (85.2 ps at SS, 69.9 ps at FF).

.. code-block:: text

   4_1_tree.odb  clknet_3_5_0_core_clk_g_engine_0_u_clock_gate  loads 8:
     clkload47, clkbuf_leaf_76/78/79/80/46_core_clk_g_engine_0_u_clock_gate,
     g_engine\[0\].u_engine.r_lost$_SDFF_PP0_

The tree step (flow/cts.tcl) now moves every register on a net that also
drives tree buffers to the nearest leaf net of its subtree, before the SRAM
clock pins are hung. In run 17 it moved ``r_lost`` alone:

.. code-block:: text

   Clock tree: g_engine\[0\].u_engine.r_lost$_SDFF_PP0_ moved from a branch net
     of core_clk_g_engine_0_u_clock_gate to clknet_leaf_46_core_clk_g_engine_0_u_clock_gate

A second trial in its own folder also delayed every leaf net whose latest
register lay more than 50 ps before the clock's latest. It trimmed one
leaf net and gave the same slack within 0.3 ps, so it was left out.
runs/17/tree_balance.txt holds the tree step's lines.

2 Results
=========

The table below compares the two runs. The tree figures are the tree
step's placement estimates at SS, and the others come from the sign-offs
of the final database and from ``make reports``.

.. table:: Run 16 against run 17

   ================================  ====================  ====================
   Figure                            Run 16                Run 17
   ================================  ====================  ====================
   core_clk skew, tree estimate SS   85.2 ps               52.4 ps
   core_clk skew, tree estimate FF   69.9 ps               43.4 ps
   core_clk insertion, skew at SS    331.5 ps, 101.7 ps    321.6 ps, 57.0 ps
   core_clk insertion, skew at FF    233.7 ps, 84.9 ps     216.3 ps, 48.2 ps
   Sign-off ``clock_skew_ns``        94.4 ps               54.3 ps
   Setup at SS, 800 MHz / 1.0 GHz    +176.4 / +23.5 ps     +177.7 / +17.9 ps
   Hold at FF                        +8.2 ps               +9.4 ps
   Total power, 800 MHz / 1.0 GHz    67.58 / 83.38 mW      67.58 / 83.38 mW
   IR drop, 800 MHz / 1.0 GHz        2.10% / 2.49%         2.10% / 2.49%
   Cell area                         13,522 um2            13,520 um2
   Mutants, all / control            93.3% / 100%          93.3% / 100%
   Line / branch coverage            99.2% / 98.6%         99.2% / 98.6%
   ================================  ====================  ====================

``make signoff SIGNOFF_ARGS="--record -j 6" TDEC_RUN=17`` and ``make
signoff-1g SIGNOFF_ARGS="--record -j 6"`` ran side by side while
signoff/pending still held run 16's ``core_clk_skew`` row, and both ended in
SIGNOFF PASS with 28 checks passed. The row was removed once the clock
report had passed. The same ``make signoff`` passed the clock, Gray-bus and Vt
reports, the four-state run, the scan shift through the twelve chains and
the formal proofs. The mutant survivors are 8 and 16, as in run 16.
Global route had no overflow, and the detailed route took 66.8 minutes.
The ECO route's first attempt stopped with DRT-1231 on
``g_engine[1].u_engine.u_return_stack.top[65]``'s SE pin, which the ECO had
not touched, and the Makefile's retry (commit ``087d3bb``) routed the second
attempt with 0 violations, its first run end to end. ``make views`` wrote
and read back both grades' views, and all passed.

The testbench's ``link_order`` case gained two floods in commit
``b5c66fc`` (tb/README.rst). It ran in this sign-off's bench, and RTL and
layout are unchanged by it.

3 Not Run or Not Checked
========================

* The release sequence (``--release`` in a clean clone) was not run.
* ``make grade-timing`` was not run on the final database.
* The integration notes still give run 16's figures, apart from their
  status, and were not updated to run 17.
* CI was not run on a clean clone of this commit before the stop.
