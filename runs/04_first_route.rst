====================================
Run 04: First Clock Tree and Routing
====================================

The placed database of run 03 (commit 4948ba4) was taken through the clock
tree, global and detailed routing, fill and the final stage to a GDS, with the
backend scripts committed in cd2ad98. Those scripts were tidied after the run
(the placement padding moved to the top of the tree script, comments, an unused
procedure removed), so the next ``make cts`` builds the tree again. Each stage
ran on eight threads and was judged before the next was started.

The first tree, with the stock cluster settings, reached 471 ps of insertion on
core_clk at SS with 65 ps of skew, and setup was -206 ps after it. The SRAM
clock pins were then set aside before the tree and hung on the register tree
afterwards, the engines' clock gates were moved to the centre of their
registers and made stronger, and the tree was estimated on M5. That brought
the insertion to 370 ps and setup to -79 ps, and routing was started from
there.

.. table:: After the tree, global route and detailed route

   =============================  =========  =========  ==============
   Figure                         After CTS  After GRT  Final (routed)
   =============================  =========  =========  ==============
   Setup WNS at SS (ps)           -79        -114       -77
   Setup TNS at SS (ps)           n/a        -220       -177
   Hold WNS at FF (ps)            +32        n/a        -2.5
   Global-route overflow          n/a        0          n/a
   Router markers                 n/a        n/a        1
   core_clk insertion at SS (ps)  370        n/a        378
   core_clk skew at SS (ps)       71         n/a        86
   core_clk insertion at FF (ps)  n/a        n/a        239
   =============================  =========  =========  ==============

The final clock report (flow/report_clocks.tcl, with the routed SPEF)::

   core_clk  slow    13270     11   378.2 ps   252.9 ps  86.2 ps 350/80
   FAIL: core_clk insertion delay 378.2 ps at slow is over 350 ps
   FAIL: core_clk skew 86.2 ps at slow is over 80 ps
   rx_clk1   slow       74      1   118.2 ps    72.7 ps  33.5 ps 350/80
   core_clk  fast    13270     11   239.2 ps   145.5 ps  74.1 ps 350/80

The lane clocks are well inside their limits (at most 118 ps and 34 ps). Every
Gray bus is inside its bounds at SS, the worst at 109.4 ps of delay and
29.9 ps of spread against 1.0 ns and 200 ps (flow/report_gray.tcl). Detailed
routing took 35 minutes and converged from 37,402 markers to one. Global
routing used at most 43.6% of any layer.

Of the setup miss, only four core_clk register endpoints fail, by 0.9 to
16.7 ps (engine 0's next-address register and the parser's unit select). The
rest is on ``core_rst_n`` to ``cfg_tready`` (-71.5 ps) and to ``rec_tvalid``
(-60.0 ps): the reset port's budget counts from the mean clock arrival, so
about 320 ps of clock latency lands inside the 1.0 ns bound, and repair cannot
mend it. The constraint on that path needs another look. Hold fails at FF by
2.5 ps on engine 0's response register. The flow's own IR-drop analysis,
with its default feed points, read 32.6 mV on VDD and 34.2 mV on VSS (about
5% of 0.63 V against the 3% limit); sign-off's analysis with the real feed
points was not run. The ``scan_en`` net left placement unbuffered with 13,542
loads, because case analysis hides it from repair; the tree script buffers it
now (688 buffers), and this belongs in the placement stage.

The core_clk tree is 28 ps over its insertion cap and 6 ps over its skew
limit. The die is 200 x 160 um for 86,000 cells against the plan's 178 x 143
um for 50,000, so the farthest sinks are farther from the mid-north pin than
the plan assumed. Engine 0's subtree is the widest (129 um of average sink
wire against 65 um for engine 2). The one router marker (an end-of-line
keep-out on M4 at lane 0's buffer pins), the setup and hold misses and
the tree are the next work, with the ECO stage for the last violations. The
full signoff run was not made on this layout, so DRC, LVS, IR drop, power
and the sign-off timing are not known yet.
