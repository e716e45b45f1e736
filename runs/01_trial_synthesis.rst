=====================================
Run 01: Trial Synthesis, Four Engines
=====================================

The first synthesis of the full RTL (commit a756ad5, ``ENGINES`` = 4) was run
with ``make synth`` on the flow's own settings (CORNER = WC, the speed script of
ABC at a 1,250 ps target, LVT first with RVT and SLVT allowed). It was run to
count the cells and choose the number of walk engines, as the plan asks.

.. table:: Synthesized netlist, four engines

   ==========================  ============
   Figure                      Value
   ==========================  ============
   Cells (all)                 108,926
   Flip-flops                  17,270
   Buffers and inverters       19,530
   SLVT cells                  15,639
   Macros                      12
   Area with macros            18,985 um2
   ==========================  ============

The walk engines dominate. One engine with its hart queues and return stack
mapped to about 20,500 cells in a synthesis of that unit alone, so four came to
about 82,000. The hart queues hold 1,724 flip-flops in each engine (four harts,
four packets of about 104 bits, two write ports).

The plan allows three or four engines after trial synthesis and asks for the
count nearer 50,000 placed cells. Three engines come to about 88,000 cells by
subtracting one engine's share, which is nearer than 108,926, so ``ENGINES`` is
set to 3. The block then serves 12 harts and walks three blocks a cycle, and
the place of the fourth engine and its return stack is left empty (11 macros).

Nothing was placed in this run. The cell count is over the plan's estimate in
either case, and the size of the hart queues is the first place to look for
area.
