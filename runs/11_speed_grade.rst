==========================================
Run 11: The 1.0 GHz Grade, Bench and Paths
==========================================

Release 1.2 adds a grade of the block with ``core_clk`` at 1.0 ns in the
``func`` mode, in the same outline, pins and bumps, with one layout signed
off for both grades. This run prepares it without any RTL change for timing.
It brings the testbench to both periods, adds the 1.0 GHz sign-off
configuration, times release 1.1's final layout at 1.0 ns, and writes the
grade into the specification. The RTL is release 1.1's (``eff2191``), and no
fault of the RTL was found.

1 The Testbench at 1.0 ns
=========================

The testbench as it stood at release 1.1 was run on release 1.1's RTL at both
periods, built as the sign-off builds it (Verilator 5.046, ``+verilator+seed+1``).
At 1.25 ns all twelve runs passed. At 1.0 ns nine passed and three did not.

.. code-block:: text

   +test=workload    FIGURE parser_cycles_per_word 1.0000
                     FIGURE walk_cycles_per_block 1.2414          (BENCH PASS)
   +test=reset_core  9157.500 ns: core reset after a transfer's first beat: read accepted 3 core cycles after release
                     144000.000 ns: watchdog: run still going at 144000.000 ns
   +test=reset_lane  9304.500 ns: lane 2 reset at phase 1 of 16: read accepted 1 core cycles after release
                     9636.500 ns: lane 2 reset 2: hart 3 has not resumed since the previous reset
                     (next expected [5] c60c 0187 0000 0103 a502)

Each failure was traced in a VCD of the ports, the lane 2 flush handshake,
the deskew and hart 3's queue. The table below gives the cause and the
evidence. None is a fault of the RTL.

.. table:: Failures at 1.0 ns

   ================  ============  ===================================================================
   Run               At fault      Cause and evidence
   ================  ============  ===================================================================
   ``workload``      Case          The case keeps each hart's queue two to three packets deep at
                                   exactly four cycles a slot, with lane lines converted to core
                                   cycles at 1.6. At 2.0 the packets arrive 1.25 times further apart
                                   and the queues run dry: the engines walked 5,760 to 5,899 blocks
                                   in the 7,200 cycles of the window. Decoded again at 2.0, the case
                                   gives the same records, but the generator's own window check names
                                   all twelve harts as waiting inside the window.
   ``reset_core``    Testbench     The phase resets waited for an ``rx_clk0`` edge in a given quarter
                                   of the ``core_clk`` period. ``rx_clk0`` (2.000 ns) is exactly two
                                   1.0 ns cycles, so every edge fell 0.800 ns after a core edge, in
                                   the last quarter. A copy of the bench that printed the phase of
                                   each edge showed 0.8000 on all 65,000 edges up to the watchdog.
                                   The short resets waited the same way on ``rx_clk1`` (1.996 ns),
                                   which at 1.0 ns passes a quarter only every 376 ns.
   ``reset_lane``    Testbench     Each ``rx_rst_n2`` reset waits for an ``rx_clk2`` edge in one of
                                   16 phase bins. At 1.0 ns ``rx_clk2`` moves 10 ps a cycle against
                                   ``core_clk``, so a bin recurs every 94 to 95 cycles instead of 22
                                   to 27. Reset 1 started at lane line 4080 instead of 4005, and
                                   lane 2's copy of marker 0x2c was driven at 9295.8 ns, inside the
                                   reset (9257.7 to 9297.7 ns), so the lane dropped it. Lanes 0 to 3
                                   released their holds on 0x2c at 40 entries (9477.5 ns) and aligned
                                   on 0x2d at 9617.5 ns, as the specification (section 7.1) and the
                                   interface (section 7, a reset of one lane alone) require. The
                                   bench's resume check at a fixed line came at 9636.5 ns, before
                                   hart 3's first sync packet after 0x2d.
   ================  ============  ===================================================================

2 Changes to the Testbench and Cases
====================================

The testbench chooses each case for its run's ratio of lane line to core
cycle (2.0 ns over ``+period_ns``). At 1.6 it reads ``tests/cases/NAME``, and
at 2.0 it reads ``NAME_1g`` where that folder exists. A case whose flags tie
it to the other ratio, or a period that gives neither ratio, ends the run with
``BENCH FAIL``. Both were seen to fail (``+period_ns=1.1``, and a copy of the
cases without ``workload_1g``).

The generator writes ``workload`` for each grade. Every other case is written
once at 1.6, and the generator decodes it again at 2.0 and stops unless each
stream's records are the same, no queue drop is uncertain and no hart waits
in a measurement window. That check stopped the generator when ``workload``
was treated as shared. The eleven shared folders are unchanged byte for byte,
and ``workload/sizes.hex`` changes only in its flags line.

The testbench changes are listed below. The tests at 1.25 ns keep every check,
and the testbench's README gives the reason for each change.

.. table:: Testbench changes

   ================  ====================================================================
   Run               Change
   ================  ====================================================================
   ``reset_core``    The phase resets and the short resets fall in the middle of each
                     quarter of the ``core_clk`` period. At 1.25 ns the old placement
                     (0.2 ns after an ``rx_clk0`` edge) fell at 0.125, 0.375, 0.625 and
                     0.875 ns and left the last quarter out.
   ``reset_lane``    Each ``rx_rst_n2`` reset goes to the edge of its phase bin nearest
                     to its epoch's line, predicted in whole picoseconds, and the run fails
                     when the edge lies outside the bin. The resume check comes 60 lines
                     earlier, which is stricter at both periods.
   ``reset_all``     The sweep steps an eighth of the ``rx_clk0`` period (0.25 ns at both
                     periods). A fifth of a core cycle covered only 1.4 ns of the 2.0 ns
                     period at 1.0 ns.
   ================  ====================================================================

At 1.0 ns lanes 0 and 3 keep one phase against ``core_clk`` (0.80 and 0.07 ns),
because their 2.000 ns clocks are exact multiples of it. Lanes 1 and 2 drift
through every phase at both periods. This is listed as not checked in the
testbench's README.

3 Function Checks of Both Grades
================================

The sign-off's function checks were run for both configurations on the RTL of
release 1.1, first at commit ``2244406``:

.. code-block:: text

   signoff run signoff/tweed_tdec.toml    --only lock,design,bench,coverage,mutants -j 7
   signoff run signoff/tweed_tdec_1g.toml --only lock,design,bench,coverage,mutants -j 7

Both ended in SIGNOFF PARTIAL with all five checks passed, but at 1.0 ns two
parser mutants survived that 1.25 ns catches: 23 (``slot_start[tail] <=
column_start`` stuck at 1) and 28 (``first_cross[25]`` stuck at 1). At 800
MHz both are caught by ``+test=faults`` in the ``parser`` case. A mutant of
either kind shows only when the parser runs behind the lanes: 28 needs a
packet at ring unit 25 followed by one crossing into ring slot 0 while slot 0
is already loaded, and 23 needs a column written one cycle after a ring-slot-3
start column. At 1.6 core cycles a lane line the columns often arrive one
cycle apart, and a probe on the RTL found each condition once. At 2.0 they
arrive two cycles apart, the parser keeps up, and the probe found neither.

``parser_1g`` is the parser case written for 2.0. Lane 3 locks just after the
first marker, so the deskew aligns on the second marker with about ten columns
waiting, and the next segment places a packet at ring unit 25 ahead of one
that crosses into slot 0. Lane 2 runs one line behind the others, so its
1.990 ns clock decides when each column arrives, and 199 segments cut at ring
slot 3 fall on every line of lane 2's 199-line cycle against ``core_clk``.
The generator checks that sweep. Started at each of the 398 core cycles of
that cycle in a scratch testbench, the case passed on the RTL every time and
met each mutant's condition two or three times. With it, at commit
``7981bd0``, both configurations pass the five checks with the figures below.

.. table:: Function checks at 7981bd0

   =============================  ====================  ====================
   Figure                         800 MHz (1.25 ns)     1.0 GHz (1.0 ns)
   =============================  ====================  ====================
   Bench runs                     12 of 12, 19 items    12 of 12, 19 items
   ``walk_cycles_per_block``      1.0000                1.0000
   ``parser_cycles_per_word``     1.0000                1.0000
   Blocks in the window           7,200 each engine     5,760 each engine
   RTL simulation time            4.1 s                 5.3 s
   Lines / branches covered       99.1% / 98.3%         99.1% / 98.3%
   Mutants caught                 29 of 30              29 of 30
   Control mutants caught         20 of 20              20 of 20
   =============================  ====================  ====================

At 1.0 ns mutant 23 fails the run at 14,858.5 ns ("hart 8: record f006,
expected f008") and mutant 28 at 6,267.5 ns ("hart 9: record f207, expected
f206"). Mutant 21 in the formatter survives at both grades, as in release 1.1,
and formal/ proves it equivalent.

4 Release 1.1 at 1.0 ns
=======================

Release 1.1's final database (run 10: routed, after the ECO, with its
extracted SPEF) was timed again with ``core_clk`` at 1.0 ns by
``flow/report_grade.tcl``, one session for each corner, on copies of
``6_final.odb`` and ``6_final.spef``. Each session reads the corner's Liberty,
the SPEF and then the flow's constraints (``constraints/tweed_tdec_flow.sdc``
with ``TDEC_CORE_PERIOD_PS=1000``), with 5% OCV, 10% on the SRAM macros and
the constraints' driving cells. The three sessions of ``make grade-timing``,
SS and FF at 1.0 ns and SS at 1.25 ns as a control, were run by hand with
the same settings. The control's worst setup path is release
1.1's sign-off path (``first[6]`` to ``n_target[63]`` in engine 2, +18.5 ps at
both), its ``rec_tready`` path has the sign-off's +33.3 ps, and FF hold is
the sign-off's +8.2 ps. The SRAM views are typical only, so these figures
are estimates.

.. code-block:: text

   Session      6_final.odb, corner slow
   Constraints  tweed_tdec_flow.sdc, core_clk 1000.0 ps
   All path groups: worst -231.5 ps, TNS -421665.4 ps, 4829 endpoints with negative slack
   report_grade (slow, 1000 ps): PASS

At FF and 1.0 ns no setup endpoint fails (worst +60.7 ps), and hold passes at
both corners (worst +8.2 ps at FF). At SS 4,829 ``core_clk`` endpoints fail.
They are counted below by unit and slack band in ps. The synchronizers, the
six clock gates, the crossbar, banks 0, 1 and 3 and the port registers have
none.

.. table:: Failing setup endpoints at SS and 1.0 ns

   ===============  =======  ====  ======  ======  =======  =======  =======  ======  ======
   Unit             Failing  0 to  -25 to  -50 to  -100 to  -150 to  -200 to  Worst   TNS
                             -25   -50     -100    -150     -200     -250     (ps)    (ns)
   ===============  =======  ====  ======  ======  =======  =======  =======  ======  ======
   Walk engine 0    719      40    114     130     101      223      111      -222.0  -90.5
   Walk engine 1    694      32    38      266     239      119      0        -185.2  -72.5
   Walk engine 2    671      68    116     162     251      71       3        -231.5  -60.0
   Hart queues 0    142      69    22      51      0        0        0        -84.9   -4.5
   Hart queues 1    425      233   100     67      25       0        0        -134.6  -13.6
   Hart queues 2    708      220   179     232     68       9        0        -156.3  -35.4
   Return stack 0   361      3     10      151     180      17       0        -171.5  -36.7
   Return stack 1   65       59    6       0       0        0        0        -48.0   -0.9
   Return stack 2   322      42    90      189     1        0        0        -100.2  -16.7
   Configuration    390      12    76      112     106      47       37       -221.9  -41.0
   Formatter        290      0     1       13      113      139      24       -216.7  -45.5
   Parser           17       0     0       0       2        3        12       -229.0  -3.4
   Lanes 0 to 3     15       6     3       6       0        0        0        -80.0   -0.5
   Deskew           4        2     2       0       0        0        0        -47.7   -0.1
   Code-map bank 2  6        0     6       0       0        0        0        -39.5   -0.2
   Total            4,829    786   763     1,379   1,086    628      187      -231.5  -421.7
   ===============  =======  ====  ======  ======  =======  =======  =======  ======  ======

The engines hold 4,107 of the 4,829. The formatter's 290 are its 145 output
and 145 skid flops, which ``rec_tready`` loads. No endpoint is below -250 ps.
The worst path of each unit, with its stage of the code-map loop, and the
port and clock-gate figures are given in the specification, section 10.4.
The table below adds each worst path's registers and its largest cells.

.. table:: Worst path of each failing unit at SS and 1.0 ns

   =================  =========  ======  =====  ========================================================
   Unit               Slack      Stages  Stage  Registers and largest cell delays (ps)
   =================  =========  ======  =====  ========================================================
   Walk engine 2      -231.5 ps  25      T      ``u_hart_queue.first[6]`` to ``n_target[63]``: BUFx5
                                                174.2, BUFx2 113.5, the head pointer's flop 85.5
   Parser             -229.0 ps  21             ``g_unit[12].size[1]`` to ``unit_select[3]``: the size
                                                flop 180.5, INVx1 160.1, NOR3x1 114.5
   Walk engine 0      -222.0 ps  16      N      ``u_hart_queue.first[6]`` to ``record[114]``: the head
                                                pointer's flop 144.7, BUFx3 134.8, OA211x2 123.6
   Configuration      -221.9 ps  19      I      Engine 1's ``req_index[0]`` to ``entry_data[221]``:
                                                AND5x1 139.9, OR3x1 112.9, OA21x2 100.8
   Formatter          -216.7 ps  6              ``rec_tready`` to ``skid_beat[150]``: 550 ps outside,
                                                570.2 ps inside
   Return stack 0     -171.5 ps  15      N      ``n_start[27]`` to ``ring[13]``: AO21x1 138.2, the
                                                flop 123.6, NAND2x1 102.1
   Hart queues 2      -156.3 ps  13             ``first[3]`` to ``entry[695]``: BUFx2 130.0, the flop
                                                111.6, AO21x2 105.6
   Lane 2             -80.0 ps   17             Lane 0's ``head_read[0]`` to lane 2's ``head_valid``:
                                                the flop 119.9, INVx2 109.7
   Deskew             -47.7 ps   18             Lane 0's ``head_read[0]`` to ``expected[6]``
   Code-map bank 2    -39.5 ps   13      I      Engine 0's ``req_index[0]`` to the macro's pins: hold
                                                buffers HB4xp67 149.1, 115.8 and 112.3
   =================  =========  ======  =====  ========================================================

Many of the largest delays are single buffers and flops driving long or wide
nets (a head pointer fans out to every entry multiplexer of its hart), which
the registered head of finding 16 removes from stages T and N. A listing of
the same SS session's failing endpoints by register, made in a session of its
own and not by the script, adds the following:

* Stage T fails beyond ``n_target``: ``n_map_bit`` (-183.2 ps),
  ``n_map_empty`` (-179.6 ps), ``n_fall_high_up`` (-169.1 ps),
  ``n_taken_high_down`` (-163.9 ps) and ``n_taken_high_up`` (-158.0 ps). The
  increments come from the hart's address, not from the head entry, so the
  head register alone does not cover them. The specification now forms every
  term of stage T that depends on the hart alone in stage R.
* Stage N fails beyond the record: ``blocks`` (-212.7 ps), ``req_valid``
  (-202.2 ps), ``i_kind`` (-184.7 ps) and ``address`` (-127.2 ps), through the
  hit check and the fault decision, and the return stack's ``ring``,
  ``depth`` and ``top`` (-171.5, -154.3 and -150.8 ps) from ``n_start``.
* The parser's worst registers after ``unit_select`` are ``slot_valid``
  (-215.4 ps), ``field_second`` (-202.9 ps) and ``head`` (-189.4 ps).
* 1,252 of the hart queues' 1,275 failing endpoints are entries, written from
  the parser's ``packet`` registers and, in engine 2, from the head pointer
  through the write slot.
* The configuration's worst path starts at an engine's ``req_index`` and
  reaches ``u_config`` only through the crossbar's ``write_grant``, so the
  grant of stage I reaches the command accept and the record queue's load
  enables in the same cycle.

Bank 2's path is the one failure that is not in the logic: three hold buffers
(377 ps) sit on engine 0's request to the bank. ``cfg_tready`` passes with
+78.9 ps at SS, so the plan's estimate of 350 to 370 ps inside is not borne
out by this layout (254.8 ps), and its flop and gate need no move for timing.

5 Sign-off of the 1.0 GHz Configuration
=======================================

The whole sign-off of the 1.0 GHz configuration was run on release 1.1's
final database from a clone at ``2244406`` (``signoff run
signoff/tweed_tdec_1g.toml -j 7``, 32 minutes). The clone had no locked
folder beside it, so lock had nothing to judge. It ended in SIGNOFF FAIL with
26 checks passed and two failed:

.. code-block:: text

   FAIL  slack        43 of 45 items passed, 536 s
         fail setup/func/SS: -0.23155 ns (at least 0), g_engine[2].u_engine.u_hart_queue.first[6]$_SDFF_PP0_/QN
              to g_engine[2].u_engine.n_target[63]$_DFF_P_/D; 4829 of 27799 endpoints miss, by 421.7 ns in all
         fail setup/func/TT: -0.033443 ns (at least 0), rec_tready to u_formatter.skid_beat[150]$_DFFE_PP_/D;
              49 of 27799 endpoints miss, by 0.8632 ns in all
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tweed_tdec_1g: run once with --record, and commit it

The sign-off's own SS figures equal ``flow/report_grade.tcl``'s (-231.5 ps,
4,829 endpoints, -421.7 ns). Hold is +8.2 ps, and the gate-level runs of the
testbench at 1.0 ns (24 of 24, on the synthesized and the final netlist), the
clock, port-skew, electrical, power and IR checks pass. The three misses now
stand in signoff/pending, and a run of slack and record with them
(``--only slack,record``) ended with both open. No 1.0 GHz figures were
recorded, because the layout that they would describe is release 1.1's.

6 Power and IR Drop at 1.0 GHz
==============================

The sign-off's power and IR checks of the 1.0 GHz configuration were run on
release 1.1's final database with the workload at 1.0 ns (``signoff run
signoff/tweed_tdec_1g.toml --only power,ir``, commit ``2244406``). Both passed.
The table below sets them beside run 10's sign-off at 800 MHz.

.. table:: Power and IR drop of release 1.1's layout at both periods

   ==============================  ===============  ===============
   Figure                          800 MHz, run 10  1.0 GHz, run 11
   ==============================  ===============  ===============
   ``power_mw``                    67.30 mW         83.07 mW
   SRAM macros                     47.62 mW         58.24 mW
   Of which specification          18.50 mW         23.30 mW
   estimates
   Standard cells                  19.68 mW         24.83 mW
   Clock network                   5.94 mW          7.48 mW
   IR drop, VDD                    2.12%            2.52% (17.6 mV)
   IR drop, VSS                    2.10%            2.50% (17.5 mV)
   ==============================  ===============  ===============

The power scales with the clock (83.07 / 67.30 = 1.23), and the drop stays
under the plan's 2.7% estimate for the grade. Both worst points lie at lane
buffers near the west edge, as at 800 MHz. Release 1.2's layout will add
cells, so the integration notes keep the plan's 84 mW and 2.7% as the
grade's requirement on the chip until that layout is measured.

7 Entry Gate Enables
====================

A wider enable of an entry gate changes no port, so no bench run can see it.
``tests/activity`` (``make activity``) now checks in every cycle of the
workload that each entry gate's enable equals the OR of its engine's entry
write enables, and fails on any difference. On the RTL it passes with no
difference. On a copy whose hart queue ORs its ``pop`` into the enable, the
workload still ended in ``BENCH PASS`` and the check failed:

.. code-block:: text

   ACTIVITY MISMATCH 1402000 engine 0 entry gate enable 1, entry writes 0
   ACTIVITY FAIL: entry gate enable differs from the entry writes in 916 cycles

8 CI Time
=========

CI took 26.9 minutes on its last clean-clone run (``9961ce9``), against an
aim of 20, and 18.7 minutes on release 1.0 (``c3e4fc9``) on an earlier day.
Release 1.0 and the new head (``334c74d``, with its added checks) were timed
on this machine, each from a clean clone with an empty home folder (``bash
.ci/run`` under ``/usr/bin/time``). The first run of ``c3e4fc9`` shared the
machine with other simulation and timing work, so it was run again with the
machine otherwise idle, right after the head's run.

.. table:: CI on one machine, wall time

   ==========================  ==================  ==================  ==================
   Step                        c3e4fc9, loaded     c3e4fc9, idle       334c74d, idle
   ==========================  ==================  ==================  ==================
   Checks                      12 passed           12 passed           15 passed
   Synthesis (Yosys)           3:37                3:32                3:05
   Floorplan                   2:37                1:54                1:53
   Global placement            10:29               7:55                9:21
   Resizing                    3:31                2:50                3:14
   Detailed placement          3:50                3:08                3:32
   Flow lane (``flow_place``)  26:54               22:07               23:57
   Function lane (sum)         7:10                6:36                12:04
   Early sign-off, 800 MHz     2:12                1:52                1:59
   Whole run                   29:22               24:15               26:20
   ==========================  ==================  ==================  ==================

On the idle machine release 1.0 takes 24.3 minutes against its earlier 18.7,
so 5.6 minutes of the 7.6 come from the machine. The head takes 2.1 minutes
longer than release 1.0 on the same machine, all of it in the flow lane,
which is the critical path. The function lane grew from 6.6 to 12.1 minutes
with the 1.0 GHz checks and the activity check, and it still ends well
before the placement. Of the flow lane's 110 s, global placement takes 86 s:
on release 1.1's netlist its routability loop ran 12 rounds with 1,449
Nesterov iterations (417 s), against 4 rounds and 797 iterations (322 s) on
release 1.0's, because the congestion kept improving. Resizing and detailed
placement spend 33 and 26 s more CPU time on the larger netlist.

The change is therefore not the main cause, and CI was not cut. On this
machine even release 1.0 does not come near 20 minutes. Stopping CI's flow at
global placement, which is all that the requirements ask of it, would save
about 6.8 minutes, but the placement checks and the early sign-off then read
an unlegalized database without the supply connections of the detailed
placement stage, and that change was not made or tried here.

9 Not Run or Open
=================

* ``make grade-timing`` was not run as a target. Its three sessions were run
  by hand on copies of release 1.1's database, as section 4 gives them. The
  sessions use the flow's constraints, so scan paths are timed too, and they
  read release 1.1's SPEF where sign-off extracts afresh. The control at 1.25
  ns matches sign-off's worst path to 0.1 ps.
* The whole 1.0 GHz sign-off (section 5) and its power and IR checks ran at
  ``2244406``, before ``parser_1g``, so its gate-level runs did not include
  that case. The gate-level runs were therefore repeated at ``334c74d`` for
  both configurations on release 1.1's synthesized and final netlists
  (``signoff run ... --only gatesim``): 24 of 24 passed at each grade. The
  800 MHz grade's whole sign-off was not run again with the changed
  testbench, since its RTL and layout are release 1.1's.
* At 1.0 GHz the testbench's lanes 0 and 3 keep one phase against
  ``core_clk``. ``parser_1g`` reaches mutant 23's condition only through the
  phase sweep of lane 2's 1.990 ns clock.
* The generator sets the model's clock ratio by assigning its module constant
  ``CORE_CYCLES_PER_LINE``. A ratio passed to the model would be cleaner.
* After its window, ``workload_1g``'s one-block loops offer exactly the
  engines' 3.0 blocks a cycle, not more, so that part does not saturate the
  engines at 1.0 ns. The window itself does.
* The testbench allows a resumed hart's sync packet 10 ns after a lane
  reset's release, while the interface lets the flush drop words up to 12 ns
  after it. No run has failed on the difference.
* ``make -n grade-timing`` wrote the ``.settings`` files of the tree, global
  route, ECO and final stages into the build folder, because the stage hashes
  use ``$(file ...)``, which GNU Make expands even in a dry run. A dry run of
  a backend target is therefore not free of writes. This was left as it is.
* No RTL was changed. The stage budgets of the specification, section 10.4,
  are derived from release 1.1's layout and have not yet been met by any
  placement.
