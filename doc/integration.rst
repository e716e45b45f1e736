=============================================
Tweed-TDEC Trace Decoder: Integration Notes
=============================================

``tweed_tdec`` is one flat hard block in ASAP7. It is placed in the chip with
its lane pins facing the four lane PHYs on the west, its record and
configuration pins facing the capture buffer and the host link on the east,
and its core clock entering in the middle of the north edge. These notes give
what the chip needs from the block and what the block needs from the chip.

Every figure below comes from run 16 (run record "Run 16: Link Errors in
Stream Order and the Parser Counters"), unless a table says otherwise. Run
16 is release 1.2.1 with its port counters and link error order mended, in
the same outline, pins and bump plan. The current build is run 17 (run
record "Run 17: A Register on a Branch Net"), which keeps run 16's RTL and
placement, rebuilds its clock tree and later stages, and is signed off in
both grades with ``core_clk`` skew of 57.0 ps at SS and 48.2 ps at FF. Its
other figures differ from run 16's by little, but they have not been
carried into these notes. Neither run is a release. It has two grades on one final database,
800 MHz and 1.0 GHz, which differ only in the period of ``core_clk`` in
``func`` mode; where a figure depends on the period, both are given. The insertion and skew figures come
from section 3 of the Tweed-TDEC Trace Decoder: Clock, Gray-Bus and Vt
Report, which ``make reports`` writes from the final database. ``make views``
writes the views, the reference arrivals and the model figures of each grade
from the same database.

1 Outline and Layers
====================

The outline and the use of each layer are given below.

.. table:: Outline and layers

   ==================  ===========================================================
   Item                Value
   ==================  ===========================================================
   Die                 200.448 x 160.380 um, origin at the lower left corner
   Core                197.748 x 158.220 um, offset 1.350 x 1.080 um
   Signal pins         398, on M4 on the west and east edges and on M5 on the north
                       and south edges
   Signal routing      M2 to M7, with M1 for cell pins only
   Supply grid         M1 and M2 rails, M5 and M6 straps at 5.4 um, M8 and M9 straps
                       at 10.8 um
   M9 straps           18 for each rail, 1.6 um wide, running north from y = 1.071 to
                       159.309 um, VSS from x = 5.95 um and VDD from x = 9.15 um, each
                       rail at a pitch of 10.8 um
   Supplies            ``VDD`` and ``VSS``, one domain
   ==================  ===========================================================

The block uses M1 to M8 over its whole outline, so the chip must place no
shape of its own over the block on those layers. On M9 the block has only its
supply straps, which are the pins that the chip's bumps land on. The chip must
place no other M9 shape over the block.

The signal pins are placed by interface in bus-bit order, each on a routing
track, and the pins of a group are spread evenly over its span at a whole
number of tracks. The flow refuses a pitch under two routing tracks (0.096 um
on M4 and M5), because the neighbour's router must reach every pin on its own
track and keep a free track between two pins for its via and line-end
spacing. The groups of run 16 are given below, with their order from south to
north or from west to east. Their pitches are far above that minimum, and the
pin order, positions included, is identical to that of runs 09, 10, 14 and
15 (releases 1.0 to 1.2.1).

.. table:: Pin groups

   ====================  ====================  ==========================================  =============
   Group                 Edge                  Order                                       Pitch (um)
   ====================  ====================  ==========================================  =============
   Lane N                West, over lane N's   ``laneN_header`` bits 0 and 1,              0.672
                         buffer                ``laneN_data`` bits 0 to 15, ``rx_clkN``,
                                               ``laneN_data`` bits 16 to 31,
                                               ``laneN_valid``, ``rx_rst_nN``
   Record stream         East, southern two    ``rec_tdata`` bits 0 to 63,                 0.672
                         thirds                ``rec_tkeep`` bits 0 to 15,
                                               ``rec_tuser`` bits 0 to 7, ``rec_tlast``,
                                               ``rec_tvalid``, ``rec_tready``,
                                               ``rec_tdata`` bits 64 to 127
   Configuration stream  East, northern third  ``cfg_tdata`` bits 0 to 63, ``cfg_tlast``,  0.768
                                               ``cfg_tvalid``, ``cfg_tready``
   Core clock and reset  North, middle         ``core_clk``, ``core_rst_n``                0.960
   Test                  South                 Chains 8 to 11, then chains 0 to 7 in       2.496 or more
                                               eighths of the edge, with ``scan_en`` and
                                               ``test_mode`` before chain 4
   ====================  ====================  ==========================================  =============

``rx_clkN`` stands in the middle of its lane with two free slots on each side
(2.016 um to the nearest data pin), so the clock wire from the PHY has free
tracks beside it. ``core_clk`` has two free slots on its west side and one
between it and ``core_rst_n``. The handshake pins stand in the middle of the
record group because ``rec_tready`` is not registered and enables both output
registers. The core chains shift eight strips of equal flop count, ordered
from west to east, and the ``scan_in`` and ``scan_out`` pins of each chain
stand on the south edge under its own strip. The lane chains lie in the west
strip and share its eighth of the edge. The north and south pins keep clear
of the core grid's M5 straps. The position of every signal pin is listed in
the document Pin Orders, which is generated from the final database
(``make pin-order``).

2 Supply
========

The chip must feed each rail of the block from 20 bumps placed as below, or
from more bumps at the same or a smaller spacing. The columns are about 43 um
apart and the rows about 40 um.

.. table:: Bumps over the block

   ====  =====  ============================================  ===================
   Rail  Count  Columns (x, um)                               Rows (y, um)
   ====  =====  ============================================  ===================
   VDD   20     9.95, 53.15, 96.35, 139.55, 182.75            20, 60, 100, 140
   VSS   20     28.35, 71.55, 114.75, 157.95                  12, 46, 80, 114, 148
   ====  =====  ============================================  ===================

Each bump's pad must be at least 16 um wide and land on one M9 strap of its
rail. With this plan the static analysis of the run 16 sign-off of the 800
MHz grade gave a drop of 2.10% (14.7 mV) on VDD and 2.10% (14.7 mV) on VSS,
and that of the 1.0 GHz grade 2.49% (17.4 mV) on each rail, against
the specification's limit of 3% for each rail. All worst points lie at lane
buffers near the west edge. The figures rest on the following:

* Each pad feeds its strap at three points 6 um apart (at the row and 6 um
  either side), which stand for the bump as an ideal source at the nominal
  supply.
* The power is that of the final netlist on the testbench's sustained
  workload in the ``func`` mode at the typical corner, 67.6 mW at 800 MHz
  and 83.4 mW at 1.0 GHz in run 16, each the sum of the three parts given
  below. It rests on typical-only SRAM views and is an estimate.
* The drop of the bumps, the package and the chip's own grid up to the bumps
  is not included.

.. table:: Power drawn in the IR-drop analysis (run 16)

   =========================================================  ========  ========
   Part                                                       800 MHz   1.0 GHz
   =========================================================  ========  ========
   Standard cells                                             20.0 mW   25.2 mW
   SRAM macros, the kit's Liberty power                       29.1 mW   34.9 mW
   SRAM macros, the specification's estimates (800 MHz: 2.0   18.5 mW   23.3 mW
   mW for each 256x64, 1.5 mW for each 128x64 and 64x64; 1.0
   GHz: 2.5 mW and 1.9 mW)
   Total                                                      67.6 mW   83.4 mW
   =========================================================  ========  ========

The sign-off adds the specification's estimates to the kit's Liberty power of
the SRAMs, so the total holds both. On the specification's estimates alone the
block draws about 38.5 mW at 800 MHz (20.0 + 18.5 mW) and 48.5 mW at 1.0 GHz
(25.2 + 23.3 mW), which are the figures for the chip's power budget. The IR
drops above were computed at the full totals.

The drops of the two levels add, so the chip's IR budget must allow the block
at least 2.1% of each rail at 800 MHz and 2.5% at 1.0 GHz, and the chip's own
drop up to the bumps must fit in what the chip's limit leaves.

The 1.0 GHz grade is a drop-in for the 800 MHz grade in its outline, pins and
bump plan, but not in its power. The chip must plan each grade's power and IR
share as given below, both from run 16's sign-off of the one final database
with each grade's configuration. The 1.0 GHz row replaces the plan's
estimate of 84 mW, 48 mW and 2.7%, which release 1.1's layout run at 1.0 ns
(run 11) had also kept within (83.1 mW, 2.52%).

.. table:: Power and IR drop by grade

   ========  ========  ==================  ================  ==========================
   Grade     Power     Cells and SRAM      IR drop on each   Source
                       estimates           rail
   ========  ========  ==================  ================  ==========================
   800 MHz   67.6 mW   38.5 mW             2.1%              Run 16, 800 MHz sign-off
   1.0 GHz   83.4 mW   48.5 mW             2.5%              Run 16, 1.0 GHz sign-off
   ========  ========  ==================  ================  ==========================

The power is that of the workload, as above. The third column is the
standard cells' power and the specification's SRAM estimates, without the
kit's Liberty power of the SRAMs. Release 1.2 drew 69.9 mW and 40.8 mW at
800 MHz and 86.4 mW and 51.5 mW at 1.0 GHz. The record and slot gates of
release 1.2.1 take 2.3 mW off its standard cells at 800 MHz and 3.0 mW at
1.0 GHz (run 15, section 9.5), so a chip planned around release 1.2 keeps
its budgets with release 1.2.1. Run 16 draws within 0.1 mW of release 1.2.1
in both grades.

3 Clocks
========

The core clock and the four lane clocks are asynchronous to each other. Each
is balanced inside the block. Insertion delay is counted from the clock pin
with the constraints' driving cell (``BUFx4_ASAP7_75t_R``) in front of it and
5% OCV, late for the latest sink and early for the earliest. The sinks are the
clock pins of the registers and the SRAMs. The latest sink of each lane
clock is its SRAM's clock pin, and that of ``core_clk`` is a register of
engine 1's hart queue at both corners. The figures of run 16 are given
below. The tree does not depend on the grade.

.. table:: Clock insertion at the sinks

   ========  ======  ========  ======  =====  ==================
   Clock     Corner  Earliest  Latest  Skew   Reference register
                     (ps)      (ps)    (ps)   late / early (ps)
   ========  ======  ========  ======  =====  ==================
   core_clk  SS      200.2     331.5   101.7  292.3 / 255.5
   rx_clk0   SS      56.5      75.4    9.4    68.8 / 58.5
   rx_clk1   SS      52.4      72.9    11.3   62.6 / 53.3
   rx_clk2   SS      55.7      76.9    11.6   66.8 / 56.9
   rx_clk3   SS      52.5      73.0    11.3   62.8 / 53.4
   core_clk  FF      129.9     233.7   84.9   192.0 / 168.9
   rx_clk0   FF      35.5      45.8    4.8    43.6 / 37.6
   rx_clk1   FF      33.0      45.3    7.2    39.4 / 33.9
   rx_clk2   FF      34.8      47.6    7.4    41.7 / 36.0
   rx_clk3   FF      32.9      45.5    7.4    39.4 / 33.9
   ========  ======  ========  ======  =====  ==================

The specification's limits are 350 ps of insertion and 80 ps of skew for every
clock. Run 16's ``core_clk`` misses the skew limit at both corners, because
engine 0's gated subtree spreads over 85 ps on its own; its earliest sinks
are engine 0's registers. The port budgets below hold nonetheless, since
they count from the reference register. The neighbours balance their port registers to the block's reference
register of each clock, the register whose arrival at that corner lies
nearest the mean arrival of the clock's registers. The port budgets of
section 4 count from its arrival. The reference registers of the ``shift``
mode differ slightly (``core_clk`` 291.3 / 255.0 ps at SS, since the clock
gates are forced on) and are listed in its constraints files. The timing
models of section 7 hold the tree from the clock pin without the driving
cell, so the chip adds its own clock driver there.

4 Port Timing
=============

4.1 Budgets
-----------

The port budgets of the ``func`` mode are given below. Each is the time
outside the block, counted from the clock edge at the clock's reference
register.

.. table:: Port budgets in func mode

   ======================================  ==============  ===================================
   Ports                                   Budget outside  Clock
   ======================================  ==============  ===================================
   ``laneN_data``, ``laneN_header``,       80 to 900 ps    rising ``rx_clkN``
   ``laneN_valid``
   ``cfg_tdata``, ``cfg_tlast``,           0 to 625 ps     rising ``core_clk``
   ``cfg_tvalid``
   ``cfg_tready``                          0 to 625 ps     rising ``core_clk``
   ``rec_*`` outputs                       0 to 550 ps     rising ``core_clk``
   ``rec_tready``                          0 to 550 ps     rising ``core_clk``
   ``scan_in``, ``scan_out``               0 to 625 ps     ``core_clk`` for chains 0 to 7,
                                                           ``rx_clkN`` for chain 8 + N
   ``core_rst_n``, ``rx_rst_nN``           asynchronous    bounded at 1.0 ns inside
   ======================================  ==============  ===================================

``rec_tready`` drives the load enables of the output register and its skid
register through buffers only. ``cfg_tready`` and ``rec_tvalid`` fall as soon
as ``core_rst_n`` is asserted, without a clock edge. In ``shift`` mode every
port has 4.0 ns outside against 10 ns clocks.

The budgets are the same in both grades, so at 1.0 GHz every ``core_clk``
port has 250 ps less inside the block. Run 16 meets every budget at 1.0 ns
in the 1.0 GHz sign-off (its worst output is ``cfg_tready``, +115.8 ps at
SS), ``rec_tready`` reaches its registers through its planned tree
(specification, section 10.4.2), and each grade has its own views (section
7).

4.2 Budgets as numbers
----------------------

The standalone constraints of section 7 give every port delay as a number
from the ideal clock edge at the clock pin. An input delay is the budget plus
the reference register's arrival at that corner, the late arrival for
``-max`` and the early one for ``-min``. An output delay is the budget less
that arrival. The arrivals are those of the table in section 3 and are listed
at the head of each constraints file. The asynchronous bound of
``core_rst_n`` ignores clock latency, so on its paths through the gates to
``cfg_tready`` and ``rec_tvalid`` it becomes 1000 ps less the late arrival.
Read on the final netlist and parasitics, the standalone constraints give
every port the slack that the source constraints give it on the database
(section 7.5).

4.3 Models against budgets
--------------------------

The table below compares each ``func`` model's setup and clock-to-output with
the budgets. "Model" is the largest setup arc over the group's bits and edges,
or the largest clock-to-output at the constraints' load of 10 fF. "Inside" is
the time that the model needs from the clock edge at the reference register:
the setup plus the mean register arrival of the clock in the model, or the
clock-to-output less that arrival. "Room" is the period less the setup
uncertainty and the budget outside.

.. table:: Models against the func budgets (ps)

   ===================================================  ======  =====  =======  ======  =======  =======  =======  =======
   Ports                                                Corner  Model  Arrival  Inside  Room     Margin   Room     Margin
                                                                                        800 MHz  800 MHz  1.0 GHz  1.0 GHz
   ===================================================  ======  =====  =======  ======  =======  =======  =======  =======
   ``laneN_data``, setup (worst lane)                   SS      112.6  54.3     166.9   1040     873.1    1040     873.1
   ``laneN_header``, setup (worst lane)                 SS      103.9  54.3     158.2   1040     881.8    1040     881.8
   ``laneN_valid``, setup (worst lane)                  SS      136.2  53.9     190.1   1040     849.9    1040     849.9
   ``cfg_tdata``, ``cfg_tlast``, ``cfg_tvalid``, setup  SS      -30.3  257.5    227.1   585      357.9    335      107.9
   ``rec_tready``, setup                                SS      25.8   257.5    283.3   660      376.7    410      126.7
   ``cfg_tready``, clock to output                      SS      496.8  257.5    239.3   585      345.7    335      95.7
   ``rec_*`` outputs, clock to output                   SS      499.1  257.5    241.6   660      418.4    410      168.4
   ``laneN_data``, setup (worst lane)                   FF      42.8   34.9     77.6    1040     962.4    1040     962.4
   ``laneN_header``, setup (worst lane)                 FF      38.6   34.9     73.4    1040     966.6    1040     966.6
   ``laneN_valid``, setup (worst lane)                  FF      54.4   34.6     89.0    1040     951.0    1040     951.0
   ``cfg_tdata``, ``cfg_tlast``, ``cfg_tvalid``, setup  FF      -66.7  173.9    107.2   585      477.8    335      227.8
   ``rec_tready``, setup                                FF      -13.9  173.9    159.9   660      500.1    410      250.1
   ``cfg_tready``, clock to output                      FF      294.4  173.9    120.5   585      464.5    335      214.5
   ``rec_*`` outputs, clock to output                   FF      291.5  173.9    117.6   660      542.4    410      292.4
   ===================================================  ======  =====  =======  ======  =======  =======  =======  =======

The table was computed on run 16's models of both grades (``make views``,
printed by flow/views.tcl in each model's log). The ``func`` models of the
two grades have the same arcs, so the model, arrival and inside figures
serve both, and only the room differs: it is 250 ps less for every
``core_clk`` port at 1.0 GHz. Every group has room left at both corners in
both grades. The least is at ``cfg_tready``'s clock to output at 1.0 GHz
and SS, with 95.7 ps to spare in the model; on the final database the same
output keeps +115.8 ps of setup slack at SS and 1.0 ns in the 1.0 GHz
sign-off. ``rec_tready`` needs 283.3 ps inside in the model (release 1.1:
565.1 ps) and keeps 126.7 ps at 1.0 GHz.

The models hold neither the 5% OCV derate nor the constraints' driving cell,
so their times are shorter than those of the sign-off by a few percent. The
chip's own derate applies to them.

5 Resets
========

Each clock domain has its own active-low reset port. Each reset is asserted
asynchronously and released through a two-flop synchronizer inside the block,
so its release needs no timing from the chip. The minimum lengths and the
spacing below follow from the Interface (section 7, Resets) and the
Specification (section 8.2, Resets) of the Tweed-TDEC Trace Decoder.

.. table:: Reset requirements

   ==========  ==============  =========================================================
   Reset       Minimum length  Spacing
   ==========  ==============  =========================================================
   core_rst_n  40 ns           12.5 ns from its release to its next assertion
   rx_rst_nN   40 ns           14 ns from its release to the next assertion of
                               ``rx_rst_nN``
   ==========  ==============  =========================================================

A reset of either side flushes a lane with a request and acknowledge
handshake that ends after the release, and a new reset of the same side must
not start before the acknowledge of the previous round has fallen, because
its request would otherwise meet the old acknowledge. After the release of
``rx_rst_nN`` the round closes 3 ``rx_clkN`` edges, 3 ``core_clk`` edges and
2 ``rx_clkN`` edges later, at most 13.75 ns at the nominal periods. After the
release of ``core_rst_n`` it closes 3 ``core_clk``, 3 ``rx_clkN`` and
2 ``core_clk`` edges later, at most 12.25 ns. The spacings above round these
up. Resets of different domains need no spacing between them. The minimum
lengths count cycles of the clocks named in the Interface, so ``core_clk``
and the lane's ``rx_clkN`` must run while a reset is asserted.

6 Test
======

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock runs at
100 MHz, the clock gates are forced on and the reset synchronizers are
bypassed, so each reset port is an ordinary input of its domain. In
functional use both ports must be held at 0. The chains are restitched by
clock leaf after the clock tree is built, and the flow lists them in
``scan_chains.txt`` beside its final results. The chains of run 16 are given
below.

.. table:: Scan chains

   =========  ========  =============  =====================================
   Chain      Clock     Flops          Ports
   =========  ========  =============  =====================================
   0 to 6     core_clk  1,866 each     ``scan_in[k]``, ``scan_out[k]``
   7          core_clk  1,865          ``scan_in[k]``, ``scan_out[k]``
   8 + N      rx_clkN   71 each        ``scan_in[8+N]``, ``scan_out[8+N]``
   =========  ========  =============  =====================================

Every scan flop has only an inverted output, so a chain of odd length (chains
7 to 11) delivers its bits inverted. The flops of the reset synchronizers have
an asynchronous reset and are on no chain.

7 Hand-off Views
================

``make views`` writes the views below from the final database, after
``make final``, once for each grade: the 800 MHz grade's to ``build/views``
with ``core_clk`` at 1.25 ns in ``func``, and the 1.0 GHz grade's to
``build/views_1g`` with 1.0 ns. None of them is committed. For each grade it
runs one OpenROAD session for the constraints and one for the model of each
mode and corner, one for the abstract, and then the read-back of section
7.5, and it fails when any of them fails. The layout views (GDS, abstract,
netlist, parasitics) are the same in both sets; the constraints and the
models of ``func`` differ in the period. On run 16's database both sets took
about 30 minutes on three CPUs beside the sign-off of both grades.

.. table:: Hand-off views

   ================================  ===================================================
   File                              Content
   ================================  ===================================================
   ``tweed_tdec.gds``                Layout, with the SRAMs as empty cells
   ``tweed_tdec.lef``                Abstract: pins, supply straps and obstructions
   ``tweed_tdec_MODE_CORNER.sdc``    Standalone constraints of ``func`` and ``shift`` at
                                     the ``slow`` (SS) and ``fast`` (FF) corners
   ``tweed_tdec_MODE_CORNER.lib``    Timing model of each mode and corner
   ``tweed_tdec.v``                  Final netlist
   ``tweed_tdec.spef``               Extracted parasitics of the final netlist
   ``check.log``                     What the read-back checked, and its outcome
   ================================  ===================================================

7.1 Constraints
---------------

Each constraints file is written by the timer from the mode's committed
constraints on the final database, with the port budgets turned into numbers
as section 4.2 gives. It sources no file, calls no procedure, and names only
the block's ports, pins and cells and the kit's cells (the driving cell and
the SRAMs, which carry 10% derates as their views are typical only). The
crossings' bounds list their start and end flops by name. A file holds the
reference arrivals of one corner, so it is read with that corner's Liberty.

7.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session with one mode
and one corner loaded, because a session with several corners gives the fast
model the slow clock-to-output. Its arcs hold the following:

.. table:: Arcs of the timing models

   ==========================  ====================================================================
   Arc                         Content
   ==========================  ====================================================================
   Setup, hold                 For each input bit and edge, the worst over its paths of the data
                               arrival at the register less the clock arrival there, plus the
                               register's setup (for hold, the clock arrival less the earliest data
                               arrival, plus hold), both counted from the pins, as one number
   Clock to output             The latest arrival at each output from the clock pin's edge,
                               through the tree, as a table over the output load
   Combinational               ``core_rst_n`` to ``cfg_tready`` and ``rec_tvalid`` through their
                               gates, as a table over the output load
   Clock tree path             Earliest and latest insertion from each clock pin
   ==========================  ====================================================================

Each input is given the transition that the constraints' driving cell gives
it at the pin, and the driving cell is left out, so no arc holds a driver's
delay and the chip counts its own driver once. Input capacitances are those
of the extracted netlist, and ``VDD`` and ``VSS`` are supply pins. The tool
sets the derates aside while it writes a model, so no arc holds the 5% OCV or
the SRAMs' 10%, and no arc holds clock uncertainty. The arcs rest on the
typical-only SRAM views and are estimates where a path passes an SRAM.

The ``shift`` models are written with ``test_mode`` free rather than held at
1, because the timer passes no clock edge through a clock gate whose test
enable is held at 1. The engines' registers, where chains 1 to 7 begin and
end, would otherwise have no arcs. The ``shift`` arcs therefore also take in
the paths that ``test_mode`` selects in functional use, and can only be the
larger for it.

7.3 Abstract
------------

The abstract is written from the final database. Every signal port has one
pin with the database's direction, layer and box, ``VDD`` and ``VSS`` are
inout supply pins made of their M9 straps, and M1 to M8 are obstructed over
the whole outline. M9 carries no obstruction, since it holds nothing but the
straps.

7.4 GDS
-------

The GDS is the final stage's stream of the database. The kit's SRAM views
have no layout, so ``fakeram_256x64`` (4 instances), ``fakeram7_128x64`` (3)
and ``fakeregfile_64x64`` (4) are empty cells in it. Chip assembly must
replace them with the SRAMs' layouts before the chip's DRC and LVS. The view
is a copy of the final GDS that the sign-off checked. In run 16 that check
found no cell, wire, via or pin of the database missing from the GDS and took
the three SRAM cells as black boxes without layout. There is no separate
KLayout read of the view.

7.5 Read-back
-------------

The read-back (flow/check_views.tcl) reads every view except the GDS in
sessions of its own and writes ``check.log``:

* The abstract is read into OpenROAD beside the final database, and every
  signal pin is compared with its port in direction, layer and box, the
  supply pins with the M9 straps, and the obstructions with the outline.
* For each mode and corner, the netlist, the constraints file and the
  parasitics are read into OpenSTA, and any warning or error fails. The worst
  setup and hold slack through every data port must equal, within 0.05 ps,
  what the source constraints give on the database.
* Each model is read, its ports are compared with the netlist's, its arcs
  are counted by kind, and every port with a budget, other than those held by
  case analysis, must have its setup or clock-to-output arc.

On the run 16 database every part passed for both modes at both corners,
in both grades' sets. The 800 MHz grade's log reads, in part::

   Abstract      398 signal pins checked against the database (direction, layer, box)
                 supply pins VDD 18 and VSS 18 M9 straps, obstructions on M1 M2 M3 M4 M5 M6 M7 M8
   Timing views of mode func at the slow corner
   Netlist       95404 instances, 398 ports
   Constraints   tweed_tdec_func_slow.sdc read without a warning, 5 clocks
   Parasitics    tweed_tdec.spef read without a warning
   Port slacks   393 ports, setup and hold as with the source constraints (largest difference 0.000 ps)
   Model         tweed_tdec_func_slow.lib, 398 ports, 622 arc sets: hold 219, setup 224,
                 combinational 2, Reg Clk to Q 167, min clock tree path 5, max clock tree path 5

The ``shift`` models of run 16 have 637 arc sets, and the 1.0 GHz grade's
log gives the same counts. Both logs are committed in runs/16/. The same
read-back was tried on a faulty view only with the views of run 07. With the pin of
``rec_tdata[5]`` taken out of that abstract, it reported ``FAIL: port
rec_tdata[5] has no pin in the abstract`` and ended with a non-zero exit
code. That test was not repeated on the views of runs 09, 10, 14, 15 and 16.
