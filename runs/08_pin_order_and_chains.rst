===========================================================
Run 08: Pin Order, Leaf-Ordered Chains and the Reset Budget
===========================================================

Run 08 was the first build of the new pin order, the scan chains restitched
by clock leaf after the tree, and the flow constraints that time the reset
ports as func does. It ran ``make final`` in a clean clone with the locked
limits beside it, at commit 6946ea8 and then 9bdcfa0, and was stopped during
global route because its placement failed the floorplan check. Its clock tree
figures stand, because the tree and the restitching came from the same
scripts as the release build.

1 Stops
=======

The first attempt stopped at pin placement after 9 minutes, because
flow/pin_place.tcl read a variable of the file's top level inside a
procedure, and the flow sources the file inside a procedure of its own:

.. code-block:: text

   Error: io_placement.tcl, 21 can't read "::microns": no such variable

The procedures now find the block and the units themselves, and the script
was tried as the flow calls it before the build went on (9bdcfa0).

The floorplan check, run on the placed database beside the flow, then failed:

.. code-block:: text

   FINDING: g_engine\[1\].u_engine.u_return_stack.u_ram faces its pins west, away from its logic in the east
   FINDING: g_lane\[0\].u_lane.u_buffer.u_macro faces its pins west, away from its logic in the east
   FINDING: g_lane\[1\].u_lane.u_buffer.u_macro faces its pins west, away from its logic in the east
   check_floorplan: FAIL, 3 findings

CI runs the same check after placement, so the run was stopped. Engine 1 had
spread into the quarter that a fourth engine would hold, and 172 of the 256
loads of its return stack lay east of the macro, which faces west. The lane
buffers' read data went 45 loads west and 54 east for lanes 0 and 1, where
run 07 had 46 and 53, so that finding turned on a few loads. The counts below
are the loads of each macro's outputs and the drivers of its inputs, on each
side of its centre.

.. table:: Logic on each side of the macros of run 08 that failed

   ==========================  =====  ============  ===========
   Macro                       Pins   Outputs W/E   Inputs W/E
   ==========================  =====  ============  ===========
   Engine 1 return stack       west   84 / 172      76 / 64
   Lane 0 buffer               west   45 / 54       171 / 0
   Lane 1 buffer               west   45 / 54       171 / 0
   ==========================  =====  ============  ===========

The fix (8b2edf8) turns a return stack after global placement to face the
loads of its outputs, in its own box, and holds each lane buffer to the plan's
orientation, pins west towards the PHY and its write side, which drives every
input. On run 08's placed database the check then reports the return stack
alone.

2 Clock tree
============

The tree step ran the three sessions of the new stage: the tree, the scan
restitching and the repair. The restitching removed 2 buffers of the old
chains and gave 755 hops between two leaves among 13,541 flops, 94 of them to
a later clock. The table compares the tree step with run 07, whose chains
were stitched by location before the tree.

.. table:: Tree step of runs 07 and 08

   ======================================  ===========  ===========
   Figure                                  Run 07       Run 08
   ======================================  ===========  ===========
   Hold WNS at FF before repair            -39.9 ps     -55.4 ps
   Hold TNS at FF before repair            -9,491.3 ps  -7,884.8 ps
   Hold buffers added                      5,721        3,169
   Hold WNS at FF after repair             +14.8 ps     +14.9 ps
   ======================================  ===========  ===========

A trial of the restitching on run 07's placed database with the same scripts
counted the scan inputs' slack at FF before repair: 14 of them negative, and
2,407 between 0 and 15 ps, 2,137 of those on hops inside one leaf. The hold
margin of 15 ps therefore still asks for most of the remaining buffers. The
scan shift simulation passed on that trial's netlist after the tree, through
all twelve chains.

3 Reset ports in the flow
=========================

On run 07's final database the flow's constraints gave -52.4 ps on
core_rst_n to cfg_tready at SS where sign-off gave +237.3 ps. The flow's
second, minimum input delay on the reset counted from the registers' clock
arrival, and the timer keeps one reference for each clock edge, so the
maximum took it too and the 289.7 ps of clock latency joined the reset's
1.0 ns bound. With the reset ports timed as in func, the flow's five worst
setup paths at SS on the same database are sign-off's five, at +17.5, +25.3,
+31.9, +32.8 and +35.8 ps (``make flow-paths``). The shift mode's hold on the
reset release now stands in the flow as a 50 ps minimum delay from the port.
