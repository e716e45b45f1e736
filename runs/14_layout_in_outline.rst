=======================================
Run 14: Layout in the Outline at 1.0 ns
=======================================

Run 14 builds release 1.2's layout in release 1.1's outline, 200.448 x
160.380 um, with the RTL of commit ``d410532`` and the floorplan of commit
``1f65964``, at ``TDEC_CORE_PERIOD_PS`` = 1000 on eight threads. The macros
stand where release 1.1 placed them, and the pin order regenerated from the
placed database is identical to release 1.1's, positions included.

1 Placement
===========

Synthesis gave 95,033 cells and 16,717 um2. The floorplan put them and the
eleven macros in 57.4% of the core (release 1.1: 54%), and the placement
with the ``rec_tready`` tree has 89,834 instances before the clock tree, 3.9%
of them SLVT. ``make grade-placed`` timed the placed database at SS and FF
with ideal clocks and with release 1.1's subtree latencies. Its reports are
committed in runs/14/. The figures beside trial G's on the grown die (run
12) are given below.

.. table:: Placed timing at 1.0 ns, SS, against trial G

   ====================================  ==========================  ==========================
   Figure                                Trial G, grown die          Run 14, outline
   ====================================  ==========================  ==========================
   Die                                   207.252 x 165.780 um        200.448 x 160.380 um
   Utilization at the floorplan          54.6%                       57.4%
   WNS, ideal clocks                     +22.5 ps                    +17.0 ps
   WNS, release 1.1's latencies          +32.1 ps                    +30.1 ps
   Failing ``core_clk`` endpoints        0                           0
   Worst path                            engine 0 ``record_level``   engine 0 ``record_level``
   Stage T, worst of three engines       +169.2 ps                   +172.3 ps
   ``rec_tready`` to skid registers      +89.6 ps                    +111.3 ps
   ``rec_tready`` to output registers    +131.7 ps                   +146.7 ps
   ``cfg_tready``                        +110.3 ps                   +100.9 ps
   Setup WNS at FF, ideal clocks         +206.9 ps                   +213.3 ps
   ====================================  ==========================  ==========================

The worst paths under +70 ps at SS with ideal clocks are engine 0's and
engine 2's ``record_level`` from engine 1's ``record_read`` (+17.0 and
+55.8 ps, 18 stages), engine 1's return stack ``ring[0]`` from
``entry_end[1]`` (+48.4 ps) and the configuration's ``entry_data[151]`` from
``held_valid`` (+63.4 ps). The lanes' ``head_word`` paths, +32.1 and +40.0 ps
on trial G's die, are above +70 ps in the outline.

2 Placement Gate
================

The rule of the specification (section 10.4.4) starts the tree at a placed
WNS at SS of at least +40 ps with ideal clocks, or at least 0 with release
1.1's subtree latencies. The placement gives +17.0 ps with ideal clocks and
+30.1 ps with the latencies, so it meets the second bound, and the tree was
started on it.

The worst path crosses from one engine's record queue to another's level
through the formatter's pop, as in trial G. Release 1.1's latencies put
engine 0's sinks 13.1 ps after engine 1's, which is the difference between
the two figures. Whether the tree gives that difference again is read after
the tree step (section 3).

3 Clock Tree
============

The tree step of commit ``edf321b`` ran on the placement in 16 minutes. It
upsized 19 leaf buffers for slew, and the balance step put 14 delay buffers
in front of early subtrees in three rounds. Two SRAM clock taps moved up one
level, as given below with the placement estimate.

.. table:: SRAM clock pins against their launching registers, early arrival (ps)

   ==============================  ==========  ======  =====  ===========
   SRAM                            Launchers   Before  After  Levels up
   ==============================  ==========  ======  =====  ===========
   Code-map bank 0                 180         +14.5   -12.9  1
   Code-map bank 1                 180         +6.8    +6.8   0
   Code-map bank 2                 180         +19.3   -1.6   1
   Code-map bank 3                 180         +2.7    +2.7   0
   Return stack 0                  73          +4.9    +4.9   0
   Return stack 1                  73          +3.9    +3.9   0
   Return stack 2                  73          +5.9    +5.9   0
   Lane buffers 0 to 3 (read)      116 each    +0.0    +0.0   0
   ==============================  ==========  ======  =====  ===========

Bank 2, whose clock came 30 ps after its launching registers in release
1.1, came +19.3 ps after them before the move and -1.6 ps after it. Before
repair the tree left -48.6 ps of setup at SS and -55.7 ps of hold at FF (on
the grown die of run 13: -34.0 and -55.6 ps). After repair it left +22.3 ps
and +15.0 ps, and 3,470 hold buffers (release 1.1: 3,466), counted by
endpoint class below.

.. table:: Hold buffers of the tree step by endpoint class

   =============================  ======  ==================================
   Endpoint class                 Count   On paths under 100 ps of SS setup
   =============================  ======  ==================================
   Scan input (``SI``)            3,028   0
   Register data (``D``)          4       0
   SRAM input                     36      0
   Ahead of a logic gate          402     61
   Total                          3,470   61
   =============================  ======  ==================================

No SRAM input and no register's data pin takes a hold buffer on a path
under 100 ps of setup. The 36 on SRAM inputs all have room.

The project's clock report on the tree database, with the placement
estimate and the functional constraints at 1.0 ns, gives the figures below.
The insertion delay of 336.4 ps at SS is 18.5 ps over release 1.1's
sign-off figure and 13.6 ps under the limit.

.. table:: Clocks on the tree database (ps)

   ==========  ======  =========  ====  =========  ====
   Clock       Sinks   SS latest  SS    FF latest  FF
                                  skew             skew
   ==========  ======  =========  ====  =========  ====
   core_clk    14,939  336.4      62.1  231.8      57.1
   rx_clk0     74      75.2       10.2  46.4       6.7
   rx_clk1     74      80.7       13.0  49.9       8.7
   rx_clk2     74      79.3       12.8  48.9       8.7
   rx_clk3     74      77.4       12.0  47.8       7.8
   ==========  ======  =========  ====  =========  ====

.. table:: Trunk and subtree heads of core_clk on the tree database (ps)

   ========================================  ======  ======  ======  ======
   Cell                                      SS in   SS out  FF in   FF out
   ========================================  ======  ======  ======  ======
   ``core_clk_trunk`` (BUFx24)               41.0    81.5    23.5    46.7
   Engine 0 gate                             127.9   148.3   80.0    92.6
   Engine 0 entry gate                       178.4   198.0   114.2   126.3
   Engine 1 gate                             173.2   192.6   109.2   121.3
   Engine 1 entry gate                       151.0   170.4   94.9    107.0
   Engine 2 gate                             155.2   174.3   98.9    110.9
   Engine 2 entry gate                       176.4   195.9   112.2   124.3
   Register root                             85.4    113.3   50.7    67.8
   ========================================  ======  ======  ======  ======

The trunk takes 81.5 ps at SS, 41.0 ps of it on the wire from the pin and
40.6 ps in the buffer. The heads then start between 113.3 ps (the register
root) and 198.0 ps (engine 0's entry gate), and the sinks end between 319
and 336 ps. The balance step delayed the early heads with 14 buffers of
about 23 ps each, and after it the latest sinks of the seven subtrees lie
within 17.2 ps of each other. The trunk itself is a fixed 81.5 ps. The plan drawn
from these figures is to build the early subtrees to a target latency
instead of padding their heads with whole buffers, and to keep the trunk as
it is; it was not carried out in this run, and whether it lowers the
insertion delay was not measured.

4 Global Route
==============

Global routing had no overflow on any layer (789,217 um of wire, 24.7% of
the routing resource used) and found 13 setup endpoints under the 10 ps
margin at SS. Its repair resized 4 cells and inserted 7 buffers, which left
+11.5 ps of setup at SS at 1.0 ns, and it added 157 hold buffers (run 13:
142, release 1.1: 174). With no overflow and setup met, detailed routing
was started.

5 Detailed Route
================

Detailed routing ran from 06:10 to 07:07 on eight threads and ended with no
violation after six passes (36,367 markers after the first, then 5,734,
4,136, 160, 4 and 0), with 610,806 um of wire against run 13's 605,706
um on the grown die.

The ECO stage's extraction and swap session then ran on the routed
database. With the extracted parasitics and the flow's constraints at 1.0
ns it read +41.5 ps of setup at SS and +5.3 ps of hold at FF (run 13 on the
grown die: +14.5 and +8.0 ps). It swapped four cells for slew and one for
hold, left no driver over its slew limit, and gave +41.5 ps and +9.2 ps.
These are the flow's own figures, not sign-off's. The ECO's routing step
and the final stage were still running when this record was written.

6 Not Done in This Run
======================

The ECO's routing step, the final stage, both configurations' sign-off, the release
sequence, the hand-off views of both grades, ``make grade-timing`` on the
final database, the power split, the picture and the regenerated pin order
from the final database were not run on this layout. The insertion delay
of ``core_clk`` on the tree database (336.4 ps at SS against 350 ps) is the
figure nearest its limit, and it has not been measured on the extracted
layout yet.
