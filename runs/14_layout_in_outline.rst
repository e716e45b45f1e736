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
