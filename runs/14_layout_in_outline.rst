=======================================
Run 14: Layout in the Outline at 1.0 ns
=======================================

Run 14 builds release 1.2's layout in release 1.1's outline, 200.448 x
160.380 um, with the RTL of commit ``d410532`` and the floorplan of commit
``1f65964``, at ``TDEC_CORE_PERIOD_PS`` = 1000 on eight threads. The macros
stand where release 1.1 placed them, and the pin order regenerated from the
placed and from the final database is identical to release 1.1's, positions
included. Both configurations, 800 MHz and 1.0 GHz, reached SIGNOFF PASS on
its final database (section 7), and it is the build of release 1.2.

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

6 ECO and Final Stage
=====================

The ECO stage's extraction and swap session read the routed database with
its extracted parasitics and the flow's constraints at 1.0 ns: +41.5 ps of
setup at SS and +5.3 ps of hold at FF (run 13 on the grown die: +14.5 and
+8.0 ps). It swapped four cells for slew and one for hold, left no driver
over its slew limit, and gave +41.5 ps and +9.2 ps. The routing step had
nothing to route, and the final stage wrote the GDS. These are the flow's
own figures, not sign-off's.

The first sign-off of both configurations on that database (section 7)
failed one item, the same in both: the electrical check's ``port_buffers``,
``rec_tready`` meets logic with no buffer between. The placement stage's
tree (flow/ready_tree.tcl) drives the output and skid registers' sinks
through a root buffer at the pin, but it leaves the three decode gates of
the ready (a NAND2, an OR2 and a NOR2, each the head of a planned net of
145 or 290 sinks) on the port itself, because it removes every repair
buffer of the cone, the port's input buffer included. The ECO stage's
routing step (commit ``6c8a4df``) now gives each input port whose net
reaches a cell other than a buffer a buffer of its own at the pin,
``BUFx4f_ASAP7_75t_SL``, which takes the port's logic loads and leaves the
tree's root and its paths as they were. Only ``rec_tready`` had such loads.
The stage ran again from extraction (same swaps, same slacks), placed
``rec_tready_eco_input`` 2.6 um from the pin, and routed its two nets
incrementally with no violation (610,805 um of wire). The final stage then
wrote the GDS again. The tree builder itself was not changed, so a new
placement gets the same port net and the same ECO buffer; moving the
decode gates behind a buffer in the tree builder was left for a later
release, since it would change the placement that this release is built
on.

7 Sign-off of Both Configurations
=================================

Both configurations were signed off on the same final database with
``--record``, the 800 MHz one by ``make signoff SIGNOFF_ARGS="--record -j 8"
TDEC_RUN=14`` on CPUs 0 to 7, and the 1.0 GHz one by ``make signoff-1g
SIGNOFF_ARGS="--record -j 7"`` on CPUs 8 to 14, side by side, with
signoff/pending empty. The first pair (flow of commit ``412df39``) ended in
SIGNOFF FAIL with 27 checks passed and electrical failed in both, as
section 6 gives. The second pair (flow of commit ``6c8a4df``) ended in
**SIGNOFF PASS** for both: 28 checks passed each, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (record wrote the
15 figures of each configuration to runs/signoff.csv). They took 31 and 34
minutes.

.. table:: Sign-off figures of run 14 (second pair)

   ===========================  ===================  ===================
   Figure                       800 MHz              1.0 GHz
   ===========================  ===================  ===================
   Verdict                      SIGNOFF PASS         SIGNOFF PASS
   Setup, func, SS              +94.2 ps             +41.5 ps
   Setup, func, TT / FF         +178.5 / +226.1 ps   +162.2 / +207.3 ps
   Setup, shift, SS             +795.9 ps            +795.9 ps
   Hold, both modes, FF         +8.0 ps              +8.0 ps
   Worst setup path, SS         ``core_rst_n`` to    ``u_config.held_valid``
                                ``rec_tvalid``       to ``entry_data[151]``
                                (1.0 ns bound)
   Register paths, func, SS     +291.5 ps            +41.5 ps
   Worst slew / limit           314.7 / 320 ps (SS)  314.7 / 320 ps (SS)
   ``power_mw`` (workload, TT)  69.89 mW             86.39 mW
   ``macro_power_mw``           47.62 mW             58.23 mW
   Standard cells               22.28 mW             28.16 mW
   IR drop VDD / VSS            2.12% / 2.10%        2.51% / 2.49%
   Bench, walk, parser          19 of 19, 1.0, 1.0   19 of 19, 1.0, 1.0
   Gate-level runs              24 of 24             24 of 24
   Mutants (all / control)      93.3% / 100%         90.0% / 100%
   Line / branch coverage       98.9% / 98.2%        98.9% / 98.2%
   ===========================  ===================  ===================

The mutant survivors are those of run 12: 8 and 16 in both, and 26 in the
1.0 GHz configuration only. ``make signoff`` then ran the project's clock,
Gray-bus and Vt reports (doc/reports.rst), the four-state run, the scan
shift through the twelve chains of the final netlist and the formal proofs,
and all passed.

8 Against Release 1.1
=====================

The tables below set run 14's final database beside release 1.1's (run 10,
and run 11 for release 1.1's layout timed at 1.0 ns). Unit paths and port
paths come from ``make grade-timing`` on the final database (flow/
report_grade.tcl, extracted parasitics, the flow's constraints, one corner a
session); sign-off figures from the second pair of section 7; clock figures
from ``make reports`` at both corners; the power split from
flow/power_split.tcl on each configuration's sign-off instance table.

8.1 Worst path per unit at SS and 1.0 ns
----------------------------------------

.. table:: Worst setup slack of each unit at SS and 1.0 ns (ps)

   =================  ===========  ==========  =====  =================================================
   Unit               Release 1.1  Run 14      Loop   Run 14's worst path
                      (run 11)                 stage
   =================  ===========  ==========  =====  =================================================
   Walk engine 0      -222.0 (N)   +48.1       N      engine 1's ``record_read`` to ``record_level``
   Walk engine 1      -185.2       +46.3       T      bank 0's ``rdata[32]`` to ``n_taken_low[21]``
   Walk engine 2      -231.5 (T)   +81.9       T      crossbar ``granted_transfer`` to ``n_taken_low``
   Hart queues 0      -84.9        +92.0              parser ``packet_hart`` to ``overflow_pending``
   Hart queues 1      -134.6       +110.2             ``scan_in[4]`` to an entry (hold buffer 103.3)
   Hart queues 2      -156.3       +77.1              parser ``packet_hart`` to ``overflow_pending``
   Return stack 0     -171.5       +42.2       N      ``entry_end[2]`` to ``ring[9]``
   Return stack 1     -48.0        +45.9       N      ``entry_end[1]`` to ``top[143]``
   Return stack 2     -100.2       +60.0       N      ``last`` to ``access_data[10]``
   Configuration      -221.9       +41.5              ``held_valid`` to ``entry_data[151]``
   Formatter          -216.7       +76.3              ``rec_tready`` to ``skid_beat[23]``
   Parser             -229.0       +109.6             deskew ``column_data`` to ``slot_second``
   Lanes (worst)      -80.0        +52.7              lane 0's ``head_valid`` to lane 3's ``head_word``
   Deskew             -47.7        +200.3             parser ``slot_valid`` to ``expected[7]``
   Code-map banks     -39.5        +93.9       I      engine 1's ``req_valid`` to bank 0's pins
   Crossbar           passes       +232.8      I      engine 1's ``req_valid`` to ``granted_read``
   =================  ===========  ==========  =====  =================================================

No ``core_clk`` endpoint fails at SS and 1.0 ns (release 1.1: 4,829, TNS
-421.7 ns), and the worst is +41.5 ps, equal to the sign-off's. By the stage
whose registers capture them, the engines' worst paths are +59.3 ps in
stage I, +179.1 ps in stage R, +77.4 ps into the stage T registers and
+46.3 ps into stage N. Bank 2, whose three hold buffers cost release 1.1
39.5 ps at 1.0 ns, has +123.9 ps; its tap sits one level up (section 3).

The six clock-gate enables pass at SS and 1.0 ns with +53.9 to +183.8 ps.
The entry gate of engine 2 is the nearest: its path from the parser's
``packet_hart[11]`` takes 726 ps from the launching clock pin, and the gate's
clock is 145.8 ps earlier than its registers', so the path is 22 ps over the
specification's budget of 850 ps less that difference (section 10.4.3),
while the check itself, with the gate's own setup time of 36.5 ps, keeps
+53.9 ps. Release 1.1's enables took 540 to 646 ps. The enable's largest
delays are the parser flop driving its fan-out (142.0 ps), a repair buffer
(117.0 ps) and an OR3x4 (110.9 ps); whether the RTL added a term to it was
not traced in this run.

8.2 Port paths
--------------

.. table:: Port paths at 1.0 ns, slack at SS and FF (ps)

   ==================================  ===========  ===========  ==========  ==========
   Path                                Release 1.1  Release 1.1  Run 14, SS  Run 14, FF
                                       SS (run 11)  FF (run 11)
   ==================================  ===========  ===========  ==========  ==========
   ``rec_tready`` to skid registers    -216.7       +60.7        +76.3       +228.9
   ``rec_tready`` to output registers  -177.3       +100.9       +105.7      +233.1
   ``cfg_tready`` output               +78.9        +187.3       +104.4      +214.8
   ``cfg_tdata``, ``cfg_tlast``,       +81.3        +211.9       +74.4       +207.3
   ``cfg_tvalid`` inputs
   Record outputs                      +209.9       +309.0       +214.4      +317.8
   ==================================  ===========  ===========  ==========  ==========

At 1.25 ns and SS the same paths keep +326.3, +355.7, +354.4, +324.4 and
+464.4 ps. ``rec_tready`` takes 273.5 ps inside the block to the skid
registers (release 1.1: 570.2 ps), through the ECO's port buffer, a decode
gate and the planned tree.

8.3 Clocks
----------

.. table:: Latest sink and skew per domain, latest / skew (ps)

   ========  ==============  ============  ==============  ============
   Clock     Release 1.1 SS  Run 14 SS     Release 1.1 FF  Run 14 FF
   ========  ==============  ============  ==============  ============
   core_clk  317.9 / 54.9    345.4 / 72.8  206.2 / 40.7    237.9 / 62.7
   rx_clk0   76.1 / 11.9     73.3 / 10.1   47.2 / 7.7      45.6 / 6.6
   rx_clk1   75.9 / 14.7     77.0 / 12.9   48.3 / 10.9     48.4 / 8.8
   rx_clk2   75.1 / 13.7     76.9 / 13.4   47.7 / 9.9      48.3 / 9.2
   rx_clk3   73.8 / 11.4     72.6 / 11.9   45.8 / 7.2      45.2 / 7.6
   ========  ==============  ============  ==============  ============

``core_clk`` has 14,939 sinks (release 1.1: 13,270). Its latest sink at SS
is 345.4 ps, 9.0 ps later than the placement estimate of the tree step
(336.4 ps) and 4.6 ps under the limit of 350 ps, the figure of this layout
nearest its limit. The trunk buffer takes 40.8 ps of wire at its input and
41.4 ps in the cell at SS (25.1 and 24.3 ps at FF), and the subtree heads
start between 114.6 ps (the register root) and 194.1 ps (engine 0's entry
gate). The sign-off's port skew of ``core_clk`` is 17.1 ps at SS against
62.5 ps.
8.4 Hold buffers
----------------

.. table:: Hold buffers (count)

   ===================================  ===========  ======
   Step                                 Release 1.1  Run 14
   ===================================  ===========  ======
   Tree step                            3,466        3,470
   Of these on scan inputs              not counted  3,028
   Of these on SRAM inputs              not counted  36
   Of these under 100 ps of SS setup    not counted  61
   Global route                         174          157
   ECO stage, hold swaps (no buffers)   not counted  1
   ===================================  ===========  ======

Hold at FF is +8.0 ps in both configurations (release 1.1: +8.2 ps), on a
scan hop into lane 0's ``core_acknowledge``. The tree step repaired to the
15 ps margin, and routing took the rest, as in release 1.1.

8.5 Power
---------

.. table:: Standard-cell power by unit on the workload, TT (mW)

   ====================  ===========  ===========  ==========
   Unit                  Release 1.1  Run 14,      Run 14,
                         (800 MHz)    800 MHz      1.0 GHz
   ====================  ===========  ===========  ==========
   Clock trunk           2.906        2.440        3.080
   Code-map banks        0.562        0.580        0.730
   Configuration         0.839        0.937        1.180
   Crossbar              0.029        0.029        0.036
   Deskew                0.375        0.244        0.328
   Formatter             1.205        1.505        1.902
   Hart queue control    0.170        0.216        0.280
   Hart queue entries    0.627        0.629        0.759
   Lanes                 1.772        1.969        2.382
   Parser                1.999        3.211        3.923
   Output ports          0.040        0.037        0.046
   Record queues         0.813        1.980        2.560
   Reset synchronizers   0.017        0.007        0.008
   Return stacks         1.348        1.445        1.865
   Not reached           0.084        0.076        0.094
   Walk engines          6.892        6.974        8.988
   Clock tree (all)      5.859        6.923        8.723
   Registers (all)       8.093        9.921        12.553
   Logic (all)           5.727        5.434        6.884
   Total                 19.679       22.278       28.160
   ====================  ===========  ===========  ==========

At 800 MHz the standard cells take 2.60 mW more than in release 1.1. The
registers take 1.83 mW of it and the clock tree 1.06 mW, while the logic
takes 0.29 mW less. The parser (+1.21 mW) and the record queues (+1.17
mW) hold nearly all of the increase. The parser's registers rose from
1.10 to 1.74 mW and its leaves from 0.30 to 0.88 mW, and the record
queues' leaves from 0.01 to 0.53 mW and their logic from 0.09 to 0.47 mW.
Both units were changed in run 12 (the parser's per-column header decode
and one-hot parse position, the record queue's ring with two pointers), and
the split does not tell which of their registers are new. ``core_clk`` has
14,939 sinks against 13,270. The walk engines, which gained the stage R
registers (about 200 an engine, on the engine gates), rose by 0.08 mW in
all. The split counts a gate with the first register, SRAM or port that it
feeds, as in run 10.

8.6 IR drop
-----------

.. table:: Static IR drop on the workload

   =========  ===============  ===============  ===============  ===============
   Rail       Release 1.1,     Run 14,          Release 1.1 at   Run 14,
              800 MHz          800 MHz          1.0 ns (run 11)  1.0 GHz
   =========  ===============  ===============  ===============  ===============
   VDD        2.12%            2.12% (14.8 mV)  2.52%            2.51% (17.6 mV)
   VSS        2.10%            2.10% (14.7 mV)  2.50%            2.49% (17.4 mV)
   Power      67.30 mW         69.89 mW         83.07 mW         86.39 mW
   =========  ===============  ===============  ===============  ===============

The worst points are at lane buffers 2 (VDD) and 3 (VSS) near the west
edge, as in release 1.1. The drop follows the SRAMs' power, which did not
change, more than the standard cells'.

8.7 Cells and area
------------------

.. table:: Cells and area

   ====================================  ===========  ==============
   Figure                                Release 1.1  Run 14
   ====================================  ===========  ==============
   Synthesized cells (sign-off)          86,763       95,022
   Placed cells (sign-off)               86,988       94,483
   Cell area                             12,388 um2   13,442 um2
   Utilization (report, with macros)     55.5%        58.8%
   ``core_clk`` sinks                    13,270       14,939
   SLVT share of cells                   11.2%        4.8% (4,501)
   Wire length                           595,280 um   610,806 um
   Die                                   200.448 x    200.448 x
                                         160.380 um   160.380 um
   ====================================  ===========  ==============

9 Release 1.2's Own Targets
===========================

The release plan adds targets that the limits do not carry, so the sign-off
does not judge them. Two are missed.

.. table:: Targets of release 1.2

   ============================  ==================  ==========  =================
   Target                        Bound               Run 14      Result
   ============================  ==================  ==========  =================
   Standard-cell power, 800 MHz  at most 21.0 mW     22.28 mW    missed by 1.28 mW
   Standard-cell power, 1.0 GHz  at most 26.0 mW     28.16 mW    missed by 2.16 mW
   Cell area                     at most 13,600 um2  13,442 um2  met
   SLVT share                    stated              4.8%        stated
   ============================  ==================  ==========  =================

No attempt to lower the power was made in this run: the layout was built
and signed off as it was placed, and the release went out with both power
targets open. What limits the figure is section 8.5's increase over release
1.1, in the parser's and the record queues' registers and leaves. Their
registers are clocked every cycle that their clock is not gated, and
neither unit has a gate of its own. Attempts that could answer it, none of
them tried or estimated here: a clock gate over the parser's column
registers and over the record queues' ring, as release 1.1 did for the hart
queues' entries; fewer parser registers where the 1.0 ns paths leave room
(+109.6 ps at SS in section 8.1); and power recovery on the cells with
setup room.

10 Views, Reports and the Release Sequence
==========================================

From the final database the following were made and committed in the
release commit:

* ``make reports`` (in ``make signoff``): doc/reports.rst, PASS. Its worst
  figures are given in section 8.3; the Gray buses keep at most 105.9 ps of
  delay and 33.7 ps of spread at SS.
* ``make pin-order``: doc/pin_order.rst, unchanged from release 1.1.
* ``make picture``: doc/images/layout.png.
* ``make grade-timing`` at 1.0 ns at SS and FF and at 1.25 ns at SS:
  runs/14/grade_final_slow_1000.rpt, grade_final_fast_1000.rpt and
  grade_final_slow_1250.rpt.
* ``make views`` for both grades, about 40 minutes: every view read back
  and passed, in build/views (800 MHz) and build/views_1g (1.0 GHz). Their
  read-back logs are runs/14/views_check.log and runs/14/views_1g_check.log,
  and the models against the budgets are in the integration notes (section
  4.3). The two grades' ``func`` models have the same arcs.
* The power split of both configurations (section 8.5), by
  flow/power_split.tcl on each sign-off's instance table. ``make
  power-split`` reads the 800 MHz one; the 1.0 GHz table was sorted by the
  same script with ``TDEC_POWER_TABLE`` pointed at the 1.0 GHz sign-off's.

The release sequence then ran as follows:

1. Flow commit ``6c8a4df``: ``make final`` (ECO from extraction and the
   final stage) and the second sign-off pair with ``--record`` (section 7).
2. Release commit ``282a13b``: runs/signoff.csv of both configurations,
   signoff/pending empty, the reports, pin order, picture and the excerpts
   above, with this record and the documents.
3. A clean clone of ``282a13b`` with its build folder linked to the same
   cache. The flow's stage hashes hold the scripts' absolute paths, and a
   first clone at another path found every stage but the floorplan changed,
   so the working checkout was moved aside and the clone made at its path;
   there every stage's hash matched and nothing was rebuilt.
4. ``make signoff SIGNOFF_ARGS="--release -j 8" TDEC_RUN=14`` on CPUs 0 to
   7 and ``make signoff-1g SIGNOFF_ARGS="--release -j 7"`` on CPUs 8 to 14,
   side by side: **SIGNOFF PASS** for both, 29 checks passed each, with lock
   judged against the locked files and record against runs/signoff.csv
   (every recorded figure within its 2%), and frozen, antenna, rebuilt,
   levels and faults with nothing to judge. Each took about 34 minutes.

The ``make signoff`` of the clean clone ran the reports, the four-state
run, the scan shift and the formal proofs again, and all passed. Its
doc/reports.rst differs from the release commit's only in its source
section, which names ``282a13b`` without uncommitted changes, and it is the
one committed after the release commit.
