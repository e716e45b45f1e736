=============================
Run 13: Layout on a Grown Die
=============================

Run 13 built a layout from trial G's placement (run 12) to GDS at
``TDEC_CORE_PERIOD_PS`` = 1000 on eight threads, with the flow of commit
``edf321b``. Its die was 207.252 x 165.780 um (34,358 um2), not the outline
of 200.448 x 160.380 um (32,148 um2) that every release must keep. The
floorplan had sized the die for 54% of the core from the synthesized
netlist, as at RTL freeze, and release 1.2's larger netlist (95,033 cells
against 86,763) grew it. The placement trials of run 12 were on dies grown
in the same way. The sign-off runs of both configurations were stopped once
this was seen, and no figure of this run is a sign-off figure.

The tree, routing and ECO figures below were measured on that larger die,
at 54.6% utilization instead of the outline's 57.4%, so they are better than
the outline will give. They are kept for the changes to the tree step that
they judged.

1 Clock Tree
============

The tree step is release 1.1's with two changes of commit ``edf321b``. The
SRAM clock taps are levelled with their launching registers after the
subtrees are balanced, and the hold buffers of the repair are counted by
endpoint class.

1.1 SRAM clock taps
-------------------

Each SRAM clock pin hangs on a buffer of its own beside the nearest leaf of
its subtree. In release 1.1 bank 2's pin came 30 ps after the registers that
drive its address at FF (190.6 against 160.6 ps), and the hold repair put
three hold buffers of about 377 ps together on its address pins. The tree
step now compares each ``core_clk`` SRAM pin's early arrival with the median
early arrival of the registers that launch into the SRAM, and moves its
buffer up one level of the tree while the pin is more than 8 ps later and
the move brings the two nearer, or leaves the pin at most 25 ps earlier. An
early SRAM clock costs setup only on the SRAM's inputs, which keep more than
140 ps placed, and gives it to the read data. The figures on the placement
estimate after the balance step are given below.

.. table:: SRAM clock pins against their launching registers, early arrival (ps)

   ==============================  ==========  ======  =====  ===========
   SRAM                            Launchers   Before  After  Levels up
   ==============================  ==========  ======  =====  ===========
   Code-map bank 0                 180         +10.5   -6.5   1
   Code-map bank 1                 180         +15.6   -15.5  1
   Code-map bank 2                 180         -1.1    -1.1   0
   Code-map bank 3                 180         -0.6    -0.6   0
   Return stack 0                  73          +3.3    +3.3   0
   Return stack 1                  73          +4.4    +4.4   0
   Return stack 2                  73          +4.7    +4.7   0
   Lane buffers 0 to 3 (read)      116 each    +0.0    +0.0   0
   ==============================  ==========  ======  =====  ===========

The hold repair of the tree step then put 14 buffers on SRAM inputs, none
of them on a path with less than 100 ps of setup slack at SS.

1.2 Hold buffers by endpoint class
----------------------------------

The tree step added 3,558 hold buffers at the 15 ps margin (release 1.1:
3,466). Each is followed through the other hold buffers to the pins that end
its chain, and counted with the class of that pin. The count of buffers on
an endpoint with less than 100 ps of setup slack at SS is given beside.

.. table:: Hold buffers of the tree step by endpoint class

   =============================  ======  ==================================
   Endpoint class                 Count   On paths under 100 ps of SS setup
   =============================  ======  ==================================
   Scan input (``SI``)            3,075   1
   Register data (``D``)          51      37
   SRAM input                     14      0
   Ahead of a logic gate          418     61
   Total                          3,558   99
   =============================  ======  ==================================

"Ahead of a logic gate" counts buffers whose chain ends at a combinational
cell's input, where the repair delayed a net that fans out to more than one
endpoint; the script does not follow the logic further. The scan hops under
one leaf buffer keep 0 to 15 ps of hold before repair, as in run 08, so most
buffers serve the 15 ps margin on ``SI`` pins, where setup has room. Global
routing added 142 more (release 1.1: 174).

1.3 Trunk and subtree starts
----------------------------

``core_clk`` enters at the middle of the north edge and runs on one wire to
the trunk buffer (BUFx24, SLVT) at the die centre, which drives the six clock
gates and the root buffer of the ungated registers. The project's clock
report measures the trunk buffer and the head of each subtree at both
corners. On the tree database with the placement estimate the figures are
given below.

.. table:: Trunk and subtree heads on the tree database (ps)

   ========================================  ======  ======  ======  ======
   Cell                                      SS in   SS out  FF in   FF out
   ========================================  ======  ======  ======  ======
   ``core_clk_trunk`` (BUFx24)               42.2    83.3    24.3    47.8
   Engine 0 gate                             98.7    125.0   62.6    79.2
   Engine 0 entry gate                       158.3   177.7   100.9   113.0
   Engine 1 gate                             134.2   154.7   85.3    98.0
   Engine 1 entry gate                       132.4   152.4   83.6    96.1
   Engine 2 gate                             138.3   158.5   89.3    101.9
   Engine 2 entry gate                       159.8   179.4   102.6   114.8
   Register root                             87.4    115.5   52.0    69.3
   ========================================  ======  ======  ======  ======

The wire from the pin to the trunk buffer takes 42 ps at SS and the buffer
41 ps, so the trunk is 83 ps of the 323 ps insertion that the report gives
on this database. A head's input beyond 83 ps is the wire from the trunk
and the balance step's delay buffers in front of it (five in round 0, two
in round 1). The engine 0 gate starts earliest and engine 0's entry gate
and engine 2's latest, 54 ps apart at SS, which the balance buffers set so
that the latest sinks of all subtrees meet.

The figures give the plan for the trunk. The pin wire and the trunk buffer's
own load are a fixed 83 ps, against about 200 ps below the heads. A repeater
halfway along the pin wire would shorten the wire's delay but add a
buffer's own, so little is to be gained there; this was reasoned from the
figures above and not tried. What can be gained
lies below the heads: the balance step delays the early subtrees by whole
buffers (23 ps steps), and a subtree built to a target latency would need
fewer of them. That change was not made, because on this database the insertion delay
(322.9 ps at SS) and skew (71.4 ps) keep room against their limits.

2 Routing and ECO
=================

Global routing had no overflow (780,750 um of wire) and left +10.3 ps of
setup at SS at 1.0 ns after its repair, with 142 hold buffers added.
Detailed routing ended with no violation after four optimization passes
(605,706 um). On the extracted database the ECO stage read +14.5 ps of setup
at SS and +8.0 ps of hold at FF. It swapped one cell for hold and three for
slew, split one net of 124 loads into 8 groups, and left +14.5 ps and +9.8 ps.
The final report gave +14.4 ps of setup at SS at 1.0 ns.

3 The Outline
=============

``flow/floorplan.tcl`` computed the die from the netlist's cell and macro
area at ``TDEC_UTILIZATION`` = 54% and an aspect of 1.25. That held the
outline while the netlist stayed release 1.1's. The floorplan check tested
the utilization against 54% and the aspect, both of which a grown die
meets, so CI passed. The sign-off's ``die_area_um2`` goal (at most 32,148
um2) would have failed, and the layout was no drop-in for release 1.1.

From commit ``1f65964`` the die is the outline itself
(``TDEC_DIE_WIDTH`` = 200.448 and ``TDEC_DIE_HEIGHT`` = 160.380 um, with the
core margins of release 1.1), and the utilization follows from the netlist:
57.4% of the core at the floorplan for this netlist. The floorplan check now
fails a die that differs from the outline and a utilization over 60%, which
the placer's density target of 0.62 needs. Run on this run's final database
it failed with two findings (die 207.252 um, not 200.448 um; die 165.780 um,
not 160.380 um). The placement gate is judged again at the outline in run
14.

4 Against Release 1.1
=====================

Run 13's figures are the flow's own on a die larger than the outline, and
its sign-off runs were stopped, so none of them compares with release 1.1's
sign-off figures one for one. What it measured is given below beside
release 1.1's; the rest was not measured.

.. table:: Run 13 against release 1.1

   ==============================  ============================  ==============================
   Figure                          Release 1.1 (runs 10, 11)     Run 13 (flow, grown die)
   ==============================  ============================  ==============================
   Setup at SS, 1.0 ns             -231.5 ps (sign-off)          +14.4 ps (final report)
   Hold at FF                      +8.2 ps (sign-off)            +9.8 ps (ECO stage)
   Worst path per unit and stage   run 11, section 4             not measured per unit
   Port slacks at SS and FF        -216.7 ps ``rec_tready``      not measured
                                   (SS, 1.0 ns)
   ``core_clk`` insertion / skew   317.9 / 54.9 ps (SS, final)   322.9 / 71.4 ps (SS, tree
                                                                 database, placement estimate)
   Hold buffers, tree / route      3,466 / 174                   3,558 / 142
   Power split                     19.68 mW (800 MHz)            not measured
   IR drop                         2.12% / 2.10%                 not measured
   Cells after synthesis           86,763                        95,033
   Die                             200.448 x 160.380 um          207.252 x 165.780 um
   ==============================  ============================  ==============================
