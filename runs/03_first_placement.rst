======================================
Run 03: First Placement, Three Engines
======================================

The flow was run from a clean build to detailed placement with ``make place``
on the content of commit 4948ba4 (RTL of commit d20bf17). It took 30 minutes
on eight threads: synthesis 5, floorplan 3, placement 20 and the checks 5.

.. table:: Placed design

   ============================  =========================================
   Figure                        Value
   ============================  =========================================
   Cells after synthesis         86,025 (13,541 flip-flops, 3 clock gates)
   Die                           200.448 x 160.380 um (1.2498:1)
   Core                          197.748 x 158.220 um
   Utilization at the floorplan  53.85%
   Utilization after placement   53% (16,711 um2 with macros)
   Vt mix                        18,830 LVT, 56,486 RVT, 6,318 SLVT (7.7%)
   ============================  =========================================

Timing was read at the slow corner for setup and at the fast corner for hold,
in ``func`` mode with ideal clocks, placement parasitics, scan flops, the 5%
and 10% derates and the uncertainties::

   Timing slow core_clk   setup WNS    43.27 ps  TNS   0.0 ps  worst at g_engine[1].u_engine.record[148]
   Timing slow rx_clk1    setup WNS   962.47 ps  TNS   0.0 ps
   Timing slow path delay setup WNS   127.40 ps  TNS   0.0 ps  worst at cfg_tready
   Timing fast core_clk   hold  WNS   -12.91 ps  TNS -1965.8 ps  216 failing
   Timing fast rx_clk0    hold  WNS   -13.17 ps  TNS  -238.8 ps   37 failing

The worst core_clk path runs from a hart queue's head pointer through the
engine's record-group assembly into its record queue, 1,138 ps of logic in 15
stages with fanouts of 26 to 44. It is not the code-map loop, which the plan
expected to be critical. Hold is open only before the clock tree, and its worst
endpoints are SRAM data inputs.

The global placer's routability mode reported that it could not reach its
target (least congestion 1.08), so global routing must be judged before any
detailed routing. ``signoff run --early`` on the placed database gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.
