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
