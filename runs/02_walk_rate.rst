=====================================
Run 02: Walk Rate on the Workload
=====================================

The first bench run of the workload (``+test=workload`` on the walk engine of
commit a756ad5, three engines, with the record-queue rule of two free entries)
printed a walk rate just over the goal::

   FIGURE parser_cycles_per_word 1.0000
   FIGURE walk_cycles_per_block 1.0007

Over 5,760 cycles engines 0, 1 and 2 walked 5,760, 5,758 and 5,756 blocks. A
monitor outside the repository counted, inside the window, no lost arbitration
and no idle slot with a waiting packet, but five stage-T replays of engine 2
and one of engine 1 for want of record-queue room. Each replay costs the hart
one slot.

The rule asked for two free entries in a queue of four, counting the group in
stage N as taken. One entry is enough: the lookup in stage N writes its group
at the end of the cycle and the lookup in stage T one cycle later, and pops
only add room. The rule was changed to one free entry, which leaves three
entries usable instead of two for bursts of long groups from several engines.

.. table:: Workload run before and after

   ============================  ========  ========
   Figure                        Before    After
   ============================  ========  ========
   walk_cycles_per_block         1.0007    1.0000
   parser_cycles_per_word        1.0000    1.0000
   Replays in the window         6         0
   ============================  ========  ========

All twelve bench runs pass after the change (commit c74a2c3). The figure has no margin left in
this window, and a workload with more or longer address records would need a
deeper record queue or a formatter that fills a beat past a group that does
not fit.
