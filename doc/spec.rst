==========================================
Tweed-TDEC Trace Decoder: Specification
==========================================

1 Design
========

Tweed-TDEC decodes compressed RISC-V branch trace for the debug-probe ASIC. The
target sends trace packets over four serial lanes. The PHYs recover each lane's
clock and hand over one 32-bit word with a 2-bit sync header per lane clock.
The decoder drops idle words, aligns the four lanes on alignment markers, cuts
the aligned 128-bit stream into packets, and walks each hart's program through a
code map of basic blocks that the host has loaded. It sends the reconstructed
program flow to the capture buffer as 16-bit record slots, eight to a beat, on a
128-bit AXI4-Stream. Register writes, register reads and code-map loads arrive in
band on a 64-bit AXI4-Stream from the host link.

The block is one flat level, ``tweed_tdec``, in ASAP7 at an 800 MHz core clock.
It holds 11 SRAM macros and about 90,000 cells.

The formats of lane words, packets, code-map entries, records, commands and
registers, the effect of each reset at the ports, and the outcome wherever
requests meet are given in the Tweed-TDEC Trace Decoder Interface. This
document gives how the units produce them.

The units are listed below in data-flow order. ``ENGINES`` is a package
constant, 3 in this design, so the block serves 12 harts. The plan allows 3 or
4 engines, and trial synthesis chose 3 (section 10.3). Elaboration fails when
``ENGINES`` exceeds the number of banks, because a fifth engine would meet four
single-port banks in every cycle and add no block a cycle.

.. table:: Units

   =====================  ===========  ======================================================
   Module                 Copies       Function
   =====================  ===========  ======================================================
   ``tdec_lane``          4            Input registers, idle drop, pointers, reset handshake
   ``tdec_lane_buffer``   4            Wrapper of ``fakeregfile_64x64`` (two clocks, 64 x 64)
   ``tdec_deskew``        1            Marker search, lock-step read, later-marker check
   ``tdec_parser``        1            Up to two packets a cycle from a 256-bit window
   ``tdec_hart_queue``    ENGINES      Packet queues of an engine's four harts
   ``tdec_walk_engine``   ENGINES      Four interleaved harts, one code-map lookup a cycle
   ``tdec_return_stack``  ENGINES      Wrapper of ``fakeram7_128x64``, top entries in flops
   ``tdec_codemap_xbar``  1            Bank arbitration, request and response crossbars
   ``tdec_codemap_bank``  4            Wrapper of ``fakeram_256x64`` with its output register
   ``tdec_formatter``     1            Packs record groups into beats on ``rec_*``
   ``tdec_config``        1            Commands, registers, code-map writes, responses
   ``tdec_sync``          many         Synchronizer of a Gray bus, a toggle or a level
   ``tdec_reset_sync``    5            Reset synchronizer, bypassed in test mode
   ``tdec_clock_gate``    26           Wrapper of the ASAP7 integrated clock gate
   =====================  ===========  ======================================================

2 Lane Buffers
==============

Each lane writes its data words and markers into its own ``fakeregfile_64x64``
on ``rx_clkN`` and the core side reads them on ``core_clk``. An entry holds the
32-bit word and a marker flag. The write pointer crosses to ``core_clk`` and the
read pointer to ``rx_clkN`` as 7-bit Gray codes through two-flop synchronizers.
The buffer is full at 64 entries, and the core side holds up to three more words
in its head registers, so a lane that is not read takes 67 words. A word that
arrives at a full buffer is
dropped, and the lane's overflow flag in the STATUS register is set (the event
crosses to ``core_clk`` as a toggle). The flag is set once for each run of
dropped words.

The core clock reads faster than any lane writes, so the buffers run nearly
empty in normal operation. A lane needs 24 entries for skew, 6 for the
synchronizer latency on both sides and 2 for the read pipeline, 32 of its 64.

The front word of the head registers is also copied into a head word
register, and the deskew reads that copy, so that the lock-step read and its
marker check start at a flop and not behind the head registers' multiplexer.
The copy takes its next value from the head registers or the macro output,
chosen by the deskew's pop, and holds no word of its own. A read is issued
while the write and read pointers differ and a head register is free,
counting the read in flight.

3 Parser
========

The parser keeps a 256-bit window of two columns and takes up to two packets a
cycle from it. It never stalls the lanes for a full hart queue: a packet for a
full queue is dropped (section 5.3). It stalls the deskew only while its window
cannot take another column. A pad header skips the rest of its column. The
first column after every marker column starts a packet at unit 0, and any
units of the column before the marker that were not consumed are discarded.

The window is held in a ring of four column slots. The packet headers of a
column are decoded as it is written into its slot, together with the header of
the packet behind each one, which is looked up in the same column at once or,
for a packet that continues, in the next column when that column is written.
The choice of the cycle's packet boundaries then reads only registers, and the
parse position is held one-hot.

Each slot S has two clock gates on ``core_clk``. The slot gate
(``u_parser.g_slot[S].u_slot_gate``) clocks the slot's data, start, zero and
header registers and opens in the cycle that writes the slot. The
second-header gate (``u_parser.g_slot[S].u_second_gate``) clocks the slot's
second headers and opens when the slot or the slot after it is written, since
a packet that continues takes its second header from the next column. Every slot register
keeps its write enable in its data logic. On the workload a column arrives
in 48% of the cycles at 800 MHz and 40% at 1.0 GHz, so a slot gate is open in
about a quarter of those and a second-header gate in about half.

Whenever alignment is lost, the parser's ring and pipeline are cleared
(section 7.3), and parsing restarts at the first column after the next marker
column.

4 Code-Map Arbitration
======================

Each bank takes one request a cycle. The requesters are the engines' lookups
and the configuration's code-map write. Each lookup carries its hart's age, the
number of slots in a row that the hart has lost, saturated at 3.

* A write that has waited 16 cycles or more wins its bank.
* Otherwise a write wins when no lookup to that bank has an age of 1 or more.
* Otherwise the lookup with the highest age wins, and among equal ages the
  lowest engine number.

A lookup that loses repeats in its hart's next slot, four cycles later, with
its age one higher. A write that loses waits, so a write waits at most 16
cycles for its bank.

When a write and a lookup of the same entry meet in one cycle, the winner goes
first. If the lookup wins it reads the old entry. If the write wins the lookup
repeats four cycles later and reads the new entry.

The configuration holds its code-map writes in a queue of two entries and
offers the first of them. A grant frees that entry, and the second entry, or a
beat taken in the cycle of the grant, is offered in the next cycle. A load
beat is taken while the second entry is free, so the grant loads only the
queue's two valid flops and the first entry's index in its own cycle, and
never the command decoder or the record queue. The wait of 16 cycles counts
from the cycle in which an entry is first offered.

5 Walk Engines
==============

5.1 Interleaving
----------------

Hart h is served by engine h / 4 in slot h mod 4. Each engine issues one
lookup a cycle, for the hart in its slot, which advances in every cycle in
which the engine's gate is open (section 5.7), so the engines' slots keep no
fixed phase to one another. A hart issues every fourth cycle while its
engine's gate is open. A lookup passes four stages and its result sets the
hart's next address in time for the hart's next slot.

.. table:: Lookup stages

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   I      Bank select, arbitration, request crossbar to the bank's pins
   R      Bank read into the bank's output register, and the hart's address,
          head entry and walk state into the engine's stage R registers
   T      Response crossbar, the entry's tag and count checks and low adds,
          and from the stage R registers the address plus differential
          address, the carry-select upper parts, the map bit and the count
   N      Fault decision, next address, return stack, records
   =====  =====================================================================

A slot does nothing for a hart with no packet. A sync packet and a loss mark
take a slot without a lookup.

5.2 Walk
--------

Each hart has an address, an in-sync flag, a return stack and the packet at the
head of its queue. A hart is out of sync after reset.

A sync packet sets the address and the in-sync flag and sends an address record
with the 64-bit address. A branch or address packet for a hart that is out of
sync is discarded with an error record (unsynced).

A branch or address packet is walked one block a slot. For each block the
engine looks up the entry at the hart's address and adds its instruction count
to the packet's running count. It then takes the next address from the table
in the Interface, section 4, with these rules:

* A conditional branch takes the next unused map bit.
* The packet ends when the running count reaches ``count``.
* At the last block of an address packet, the next address is the block's start
  address plus the differential address, whatever the end type. The block's
  push and map bit are applied as usual. A return pops when the stack is not
  empty, and an empty stack is no fault there.
* An indirect end (5 or 6) is allowed only at the last block of an address
  packet.

The walk stops with an error record, and the hart goes out of sync, on the
first of these faults. The open run and the rest of the packet are discarded.
The BLOCKS register of the engine counts every block walked without a fault.

.. table:: Walk faults

   ========  ===============================================================
   Error     Fault
   ========  ===============================================================
   miss      The entry is not valid, its tag differs, or its end type is 7
   count     The running count passes ``count`` without reaching it
   map       A conditional branch finds no unused map bit
   stack     A return finds the hart's return stack empty
   indirect  An indirect end that is not the last block of an address packet
   ========  ===============================================================

The checks of one block are made in the order miss, count, indirect, map,
stack, and a block that faults sends only its error record, even where a run
split would have closed a run before it. A conditional branch at the last block
of an address packet still takes a map bit. Map bits left unused at the end of
a packet are ignored.

5.3 Hart queues
---------------

Each hart has a queue of 4 packets. The parser writes up to two packets a cycle
to the queues. The entries run on their engine's entry gate (section 5.7). A
packet keeps its place in the queue until its walk ends, so the packet being
walked counts towards the four. A packet for a full queue is dropped, the
DROPS register counts it, and an overflow mark is put on the last packet in
that queue. After the engine has finished the marked packet it sends an error
record (overflow) in the hart's next slot, and the hart goes out of sync. Further drops while the
last packet already carries the mark send no further record.

5.4 Loss marks
--------------

When alignment is lost (section 7.3) or the parser finds a framing error, every
hart gets a loss mark: on the last packet in its queue, or, with an empty
queue, directly. At the mark the engine sends an error record (loss) in the
hart's next slot and the hart goes out of sync. Every hart gets the record,
including a hart that was never in sync. Packets that arrive after the mark are
handled in order after it. A loss mark for a hart whose last packet already
carries one, or whose loss record is still due with no packet queued behind
it, sends no second record. An overflow record and a loss record that are due
together leave in one group, overflow first.

5.5 Return stacks
-----------------

Each hart has a return stack of 32 entries. Its top entry is held in flops and
the others in its engine's ``fakeram7_128x64``, rows 32 x slot to 32 x slot + 31.
A push onto a full stack discards the oldest entry. A pop refills the top from
the macro before the hart's next slot, so one single-port macro serves the four
harts of an engine. A sync packet does not change the stack. Going out of sync
empties it.

5.6 Record queue and replay
---------------------------

Each engine has a queue of 4 record groups. A lookup goes on from stage T only
when the record queue has a free entry, counting the group of the lookup in
stage N as taken. Otherwise it is treated as a lost arbitration: the hart keeps
its state and the lookup repeats in its next slot. An engine
therefore never stalls its pipeline, and no record is lost or repeated.

The queue is a ring of four entries with a write and a read pointer. Stage N
loads the entry at the write pointer in every cycle in which it is valid,
whether it holds a lookup, a sync packet or a mark, and the pointer moves only
when the group has records. Each entry has
a clock gate of its own on ``core_clk`` that opens with that load, so an
entry is clocked in about a quarter of the cycles in which its engine walks.

5.7 Clock gates
---------------

Each engine has six clock gates, all driven from ``core_clk`` and listed
below. The parser's eight gates are given in section 3.

.. table:: Clock gates of engine N

   =================================  ==================================================  =============
   Gate                               Registers                                           Test enable
   =================================  ==================================================  =============
   ``g_engine[N].u_clock_gate``       Every engine register except the entries below      ``test_mode``
   ``g_engine[N].u_entry_gate``       The 16 packet entries of the hart queues            ``test_mode``
   ``g_engine[N].g_record[E].u_...``  Entry E of the record queue (``u_record_gate``)     ``test_mode``
   =================================  ==================================================  =============

The engine gate is enabled while the core reset is asserted, while any of its
harts has a packet, a mark or a lookup in flight, while its record queue is not
empty, while a packet or a loss mark for it is arriving, and while a register
access to it is pending. The reset term makes every gated register see its
synchronous reset. The SRAM of the engine's return stack is clocked behind
this gate.

The entry gate is enabled in a cycle in which any entry of the engine's hart
queues is written, which is the OR of the entries' own write enables. An
entry is written only when a packet for its hart is accepted, and the engine
gate is open in every such cycle, so the two gates never disagree about a
write. Each entry keeps its write enable in its data logic and holds its value
on a clock edge without a write. The entries have no reset.

A record entry's gate opens in the cycles in which stage N loads that entry
(section 5.6). The engine gate is open in each of them, because a valid stage
N keeps the engine busy.

In test mode every gate is forced on. The entries then see every clock edge
and still change only on their write enables, so no register's function
depends on an entry, record or slot gate while ``test_mode`` is 1 and
``scan_en`` is 0. The entry gate was added in release 1.1 to cut the entries'
clock power, which was then the largest item of the standard cells' power on
the workload. The record and slot gates were added for the 1.0 GHz grade's
power targets. Without them the parser slots, clocked in every cycle, and the
record rings, clocked whenever their engine gate is open (78% of cycles),
took 1.96 mW of register power at 800 MHz on the workload.

6 Formatter
===========

The formatter merges ENGINES + 1 sources: one record queue for each engine and
one for the configuration unit. Each cycle it offers the sources' head groups in
a priority order that rotates by one source each cycle, and takes groups in that
order while they fit in eight slots. A group that does not fit waits. Each
engine group is at most six slots, so every group fits in an empty beat.

7 Deskew
========

7.1 Search
----------

The deskew reads the four lane buffers. While it is not aligned, each lane
discards data words until a marker is at its head, and then holds there. When
all four lanes hold markers:

* If all four sequence numbers are equal, the markers are taken together and the
  deskew is aligned.
* Otherwise every lane whose sequence number is older than the newest one
  discards its marker and searches on. Number a is older than b when
  (b - a) mod 256 lies between 1 and 127.

A held lane whose buffer holds 40 entries or more releases every hold, and the
held markers are discarded. This covers a lane that leaves reset or locks just
after a marker column.

7.2 Lock-step read
------------------

Once aligned, the deskew takes one word from every lane in the same cycle,
whenever all four have a word and the parser can take a column, and passes data
columns to the parser. Every later marker must appear on all four lanes in the
same read with the sequence number one above the previous one. The column after
a marker column is flagged to the parser as the start of framing. Only a
marker column waits for the sequence compare, so a data column is taken on the
heads' valid and marker flags alone.

7.3 Loss of alignment
---------------------

Alignment is lost when a later marker column fails the check above, when a read
finds a marker on some lanes and data on others, or when any lane starts a
flush. The deskew then sends a link error record (alignment lost), every hart
gets a loss mark, and the search restarts. The failing column stays at the
heads, and the search starts from it. Alignment can be lost only while aligned,
so a flush during the search sends no record.

The parser's window and pipeline are cleared, so the packets that end in the
last four data columns before the failing column can be lost, with their link
errors. At a flush the same holds for the last four data columns passed to the
parser. These are the packets that the boundary stage takes from the cycle
before the loss is found onward, and the four ring slots (section 3) limit
them to four columns.

8 Clocks, Resets and Modes
==========================

8.1 Clocks
----------

The five clocks are asynchronous to each other. The block comes in two grades
from one layout, which differ only in the functional period of ``core_clk``.

.. table:: Clocks

   =========  ==============  ==============  ==========  ==============================================
   Clock      800 MHz grade   1.0 GHz grade   Scan shift  Source
   =========  ==============  ==============  ==========  ==============================================
   core_clk   1.25 ns         1.0 ns          10 ns       Chip PLL, middle of the north edge
   rx_clk0-3  2.0 ns          2.0 ns          10 ns       Lane N's PHY, west edge beside its lane's pins
   =========  ==============  ==============  ==========  ==============================================

A lane line arrives every 1.6 core cycles in the 800 MHz grade and every 2.0
in the 1.0 GHz grade. The uncertainties, port budgets, insertion and skew
limits and Gray-bus bounds are the same in both grades.

Every crossing is a two-flop synchronizer of a Gray pointer, a level or a
toggle. Each lane has two Gray buses (write pointer to ``core_clk``, read
pointer to ``rx_clkN``), eight in all, each bounded to 1.0 ns from source flop
to first synchronizer flop with at most 200 ps between its bits.

8.2 Resets
----------

Each domain has its own active-low reset port. Each is asserted asynchronously
and released through a two-flop reset synchronizer. All other registers use a
synchronous reset from their domain's synchronizer.

A lane buffer spans two domains, so a reset of either side flushes the lane by a
request and acknowledge handshake. The side in reset raises its request at the
first edge of the reset and holds its pointer. The other side, on the
synchronized request, stops using the lane (the core side stops reading,
cancels reads in flight and drops alignment, and the write side stops
writing), zeroes its own pointer and, one cycle later, raises its acknowledge,
which it holds while it sees the request. On the synchronized acknowledge the
first side zeroes its pointer. Its request stays up until the reset is
released and the acknowledge has been seen. A reset shorter than its minimum
length (Interface, section 7) is not allowed. No Gray bus changes while the
other side samples it for use, and the lane reads as empty on the core side
throughout. Every handshake flop takes a known value at the first edge of its
domain's reset, so the lanes are known after reset from any power-up state. A
new reset of the same lane must not start before the acknowledge of the
previous round has fallen (about 10 ns after the release), because a request
would otherwise meet the old acknowledge.

8.3 Modes
---------

There are two modes. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In
``shift`` mode both are 1, every clock runs at 100 MHz, the clock gates are
forced on by ``test_mode``, and the reset synchronizers are bypassed. With
``test_mode`` at 1 and ``scan_en`` at 0 the registers keep their function,
because every gated register also holds its enable in its data logic. There are twelve chains,
eight on ``core_clk`` and one on each lane clock, so no chain mixes clocks. No
chain ends on a synchronizer's first stage.

Every flop without an asynchronous reset becomes a scan flop (SDFH) after
synthesis, and the chains are stitched by location after global placement.
The ``core_clk`` flops are cut into eight strips of equal flop count from west
to east, one chain each, and each strip is walked north in its western half
and back south in its eastern half, so that a chain begins and ends near the
test pins on the south edge. Each lane clock's flops form one chain. The two
stages of a synchronizer shift one after the other, so a first stage drives
nothing but its own second stage. The flops of the reset synchronizers have an
asynchronous reset and are not on a chain.

.. table:: Scan chains

   =======  =========  =====================================  ===================================
   Chain    Clock      Flops                                  Ports
   =======  =========  =====================================  ===================================
   0 to 7   core_clk   one eighth of the core_clk scan flops  ``scan_in[k]``, ``scan_out[k]``
   8 + N    rx_clkN    71                                     ``scan_in[8+N]``, ``scan_out[8+N]``
   =======  =========  =====================================  ===================================

The scan flop has only an inverted output, so a bit shifted through a chain of
L flops leaves it inverted when L is odd. The stitching step lists every
chain with its clock, length and end flops in ``scan_chains.txt`` beside the
placed database, and the scan shift simulation reads the lengths from there.

9 Floorplan
===========

The floorplan follows the data from west to east.

.. table:: Floorplan regions

   ===========  =====================================================================
   Region       Contents
   ===========  =====================================================================
   West strip   Each lane's input registers, write side and synchronizers
   Lane column  The four lane buffers, pins facing west, lane 0 southernmost
   West centre  Deskew and parser
   Centre       Four code-map banks in two back-to-back columns; engines 0 and 1 on
                the west side and engine 2 on the east side; return stacks beside
                them, and the fourth engine's place left empty
   East         Formatter in the south, configuration in the north, beside their pins
   ===========  =====================================================================

Each bank's output registers, with their hold multiplexers, are held beside
the bank's read-data pins during global placement, and the response crossbar
is placed around them. Left free, the placer may pull them across the bank
towards the engines that read them.

The core_clk pin is in the middle of the north edge and feeds a trunk to the
die centre and a balanced tree from there. Each rx_clkN pin is on the west edge
beside its lane's pins.

9.1 Clock trees
---------------

The ``core_clk`` tree has the levels listed below. Every sink has one gate or
root buffer above its subtree. The entry gates add a branch at the trunk and
no level to any path, while the slot and record gates sit one buffer lower on
subtrees that are shallower by more than that.

.. table:: Levels of the core_clk tree

   =====  ==================================================================  ==================
   Level  Cells                                                               Placed
   =====  ==================================================================  ==================
   0      ``core_clk`` pin                                                    North edge, middle
   1      Trunk buffer (BUFx24, SLVT)                                         Die centre
   2      Engine and entry gates (ICGx5, SLVT), register root, group buffers  Centre of its sinks
   3      Slot and record gates (ICGx5, SLVT) behind their group buffer       Centre of its sinks
   4      Subtree of BUFx12 SLVT built by the tree builder, 1 to 4 levels     Leaf clusters
   5      Registers and SRAM clock pins
   
   =====  ==================================================================  ==================

The trunk buffer drives the engine and entry gates, one root buffer for the
ungated registers and one group buffer for each unit's small gates (the
parser's slot gates and each engine's record gates, 64 to 190 registers a
gate). A group is balanced as one subtree, in front of its buffer. Each gate
is moved to the centre of the registers it drives, so that each ``core_clk``
subtree starts where its sinks are, and each subtree is then built by the tree
builder with its own leaf clusters. The flow finds
the gates by their cell and names each subtree after its gate's instance.
The tree builder can leave a register on a branch net above the leaves,
where it is clocked one or more buffer delays early. Every such register is
moved to the nearest leaf net of its subtree before the SRAM pins are hung.

The SRAM clock pins are taken off the clock nets before the
tree is built and hung afterwards on the register tree they belong to. Each
gets a leaf buffer of its own beside the pin, driven
from the net above the nearest leaf, so it sits at about the leaf latency
without a long wire from a shared leaf to the macro edge. A return stack is
therefore clocked behind its engine's gate and a lane buffer's write clock
from its lane's tree. Leaf buffers whose slowest sink edge exceeds 50 ps at
the slow corner are upsized, to keep every clock pin within the 60 ps that
sign-off allows at the typical corner. Tree buffers, gates and the trunk are
SLVT, which cuts the insertion delay by about a seventh against LVT for about
1% of the cells.

The subtrees differ in depth. In release 1.0 the three engine subtrees held
3,330 sinks each and the ungated one 3,280. With the entry gates, an engine
subtree and an entry subtree hold about 1,660 each, so they can come out one
buffer level shallower than the ungated subtree. A subtree whose latest sink
at the slow corner is at least one buffer delay (23 ps) earlier than the
clock's latest sink gets a BUFx4 in front of its gate or root buffer, up to
eight rounds. This moves the early subtrees up to the latest one and never
delays the latest, so the insertion delay stays that of the deepest subtree
(309.8 ps at SS in release 1.0, against the 350 ps cap). The skew left after
the balance is within one buffer step between subtrees plus the spread inside
a subtree, which was at most 65 ps in release 1.0, so it stays within 80 ps.
In release 1.2.1 an engine subtree holds 1,543 sinks, an entry subtree
1,664, the ungated one 3,114, each engine's record group 400 and the parser's
group 1,004. Insertion and skew are measured on the final layout at SS and FF
by the project's clock report.

9.2 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and M8 and M9
straps at 10.8 um. M7 carries signals only, and the M5 straps reach M8
through stacked vias of at most five rows of cuts, because the M6 landing of
a stack is a horizontal M6 shape as tall as its cut array and M6 may be at
most 640 nm wide. Each SRAM has M5 straps at 2.16 um over its M4 supply
rails, joined to the core grid's M6 straps and stacked to its M8 straps.

The block is fed from the chip's bumps on its M9 straps, and the chip's bump
plan must give it 20 bumps on each rail. The static drop is computed for
VDD bumps on five columns and four rows and VSS bumps between them on four
columns and five rows, about 43 um by 40 um apart. Each bump's 16 um pad
lands on one M9 strap of its rail and feeds it at three points 6 um apart.
The points are listed under ``[power]`` in the sign-off configuration.

10 Sizes and Margins
====================

10.1 Rates
----------

The lanes carry 4 x 32 bits x 500 MHz = 64 Gbit/s, 80 bits a core cycle, one
128-bit column every 1.6 cycles. Packets are at least 48 bits, so they arrive at
up to 1.67 a cycle, and the parser takes two a cycle.

Three engines walk up to three blocks a cycle, so runs need at most three slots
a cycle (four with a fourth engine). An address packet with m map units and d differential units is
2 + m + d units long and sends d + 1 address slots. With m of at least 1 and d
of at most 3, the highest share is a 6-unit packet (96 bits) with 4 address
slots, so address records need at most 80 / 96 x 4 = 3.3 slots a cycle at the
full lane rate. Runs and address records together therefore stay within the
eight slots of a beat. Sync packets carry no run, and at full rate they need 5
slots a cycle.

10.2 Code-map loop
------------------

The loop from a hart's address register through stages I, R, T and N back to
the same register takes exactly four cycles at 1.25 ns. The stage budgets at
the slow corner are given below. The macro's clock-to-output is 218 ps typical,
240 ps with the 10% derate.

.. table:: Stage budgets at SS

   =====  ======================================================================  ======
   Stage  Path                                                                    Budget
   =====  ======================================================================  ======
   I      Address register, bank select, arbitration, crossbar, pins              350 ps
   R      Macro clock-to-output, wire, bank output register                       300 ps
   T      Response crossbar, engine response register                             300 ps
   N      Hit check, decode, two 64-bit adds, selection, address register 750 ps
   =====  ======================================================================  ======

10.3 Number of engines
----------------------

The first synthesis with four engines gave 108,926 cells (18,985 um2 with
macros), of which each engine with its hart queues and return stack took about
20,500. Three engines come to about 88,000 cells, nearer the planned 50,000, so
``ENGINES`` is 3. The block then walks three blocks a cycle, one for each
engine, and its 11 macros are four code-map banks, three return stacks and four
lane buffers.

10.4 The 1.0 GHz grade
----------------------

The 1.0 GHz grade keeps the function, the four-cycle loop, the three engines,
the macros, the outline, the pins and every limit except ``core_clk``'s period,
so its timing is met by restructuring logic within the same cycle counts.
Release 1.1's final layout timed at 1.0 ns (run 11) sets the work. At SS it
fails on 4,829 ``core_clk`` endpoints with a worst slack of -231.5 ps and a TNS
of -421.7 ns, while at FF every setup and hold check passes. The worst path
of each failing unit at SS is given below, with its data path from the launch
register's clock pin.

.. table:: Release 1.1 at 1.0 ns, worst path of each failing unit at SS

   ====================  =========  =========  =====  ===============================================
   Unit                  Slack      Data path  Stage  Path
   ====================  =========  =========  =====  ===============================================
   Walk engine           -231.5 ps  1,161 ps   T      Head pointer ``first``, entry and hart
                                                      multiplexers, 64-bit add into ``n_target``
   Walk engine           -222.0 ps  1,132 ps   N      Head pointer ``first`` to the record group
   Parser                -229.0 ps  1,172 ps          Unit size to ``unit_select``, the recurrence
                                                      over the window
   Configuration         -221.9 ps  1,143 ps   I      Engine request to the code-map write grant
                                                      and the command pipeline
   Formatter             -216.7 ps  570 ps            ``rec_tready`` to the skid register, after the
                                                      port's 550 ps
   Return stack          -171.5 ps  1,098 ps   N      ``n_start`` through the fall-through add to the
                                                      top-of-stack registers
   Hart queue            -156.3 ps  1,057 ps          Head pointer and parser packet to the entries'
                                                      write enables
   Lanes                 -80.0 ps   1,003 ps          Lane 0's head pointer to every lane's
                                                      ``head_valid`` through the lock-step read
   Deskew                -47.7 ps   966 ps            Lane head pointer to the marker check
   Code-map bank 2       -39.5 ps   947 ps     I      Engine 0's request to the bank's address pins,
                                                      through three hold buffers (377 ps)
   ====================  =========  =========  =====  ===============================================

Every other unit passes at SS: the response crossbar and the bank output
registers (stage R) with at least +182 ps, the other banks' address pins with
at least +188 ps, and the synchronizers.

10.4.1 Budgets
^^^^^^^^^^^^^^

At 1.0 ns and SS a register-to-register path has 1,000 ps less 40 ps of setup
uncertainty and about 25 ps of setup time. In release 1.1 the capture register
of the worst paths sat 23 to 46 ps earlier on the tree than the launch
register, and the flow lost about 19 ps between the tree's repair and
sign-off. A data path, from the launch register's clock pin to the capture
register's data pin at SS, is therefore given at most 850 ps, and the layout
is started only when the placed design meets the rule of section 10.4.4. The
loop's stage budgets below follow from this figure.

.. table:: Code-map loop budgets at 1.0 ns, SS

   =====  ===========================================================  ========  ==========================
   Stage  Path                                                         Budget    Release 1.1 at 1.0 ns
   =====  ===========================================================  ========  ==========================
   I      Request register, bank select, arbitration, crossbar, pins   850 ps    663 to 947 ps
   R      Macro read (240 ps derated) into the bank output register,   850 ps    passes by +182 ps
          and the hart's head entry and state into stage R registers
   T      Response crossbar and entry checks, and the adds from the    850 ps    1,161 ps
          stage R registers, into the stage N registers
   N      Fault decision, next address, hart and record registers,     850 ps    1,132 ps
          return stack top
   =====  ===========================================================  ========  ==========================

Stage R selects the hart's address, its head entry (format, count, branch
count, map, address and differential units) and its walk state (started,
remaining count, map position, run length and the return stack's empty flag)
into stage R registers on the engine gate's clock. The entry gate's clock
cannot serve, because a pop changes the head without a write. Every one of
these values is final at the end of the hart's previous stage N, also after a
lost slot or a replay. Stage T then has no head pointer and no hart
multiplexer in front of its adds. It forms the address plus differential
address, the carry-select upper parts of the address, the map bit, the
empty-map flag and the count left from the stage R registers alone, and the
head fields that the record needs travel on with the lookup, which removes the
head pointer from the record path. The loop stays exactly four cycles, so each
engine keeps four harts and one block a cycle.

The plan formed the sum in stage R itself, behind head registers loaded in
stage I. That needs the head and the address registered twice, at the end of
stages I and R, about 460 flops an engine against the 200 used here, and
those flops are clocked whenever the engine gate is open. The add from
registers fits stage T.

The entry's response crossbar leaves room in stage T (+366.7 ps at 1.0 ns in
release 1.1), which carries the entry checks as well: the tag compare, the
count compares and the low parts of both adds of the next address. Stage N is
left with the fault decision, the choice of the next address, the return
stack and the record. The hart queue offers its next head twice, as kept and
as popped, so that the pop, decided late in stage N, only selects, and its
entry write enables come from a registered one-hot tail. The engine's record
queue is a ring, so that the formatter's pop moves two pointers and not the
four groups.

Outside the loop, the parser decodes each column's packet headers as the
column is written and holds its parse position one-hot, the configuration
passes its code-map writes through a two-entry queue so that the crossbar's
grant loads only a few flops, and each lane copies its front word into a
register that the deskew reads. Bank 2's hold buffers are answered in the
layout.

10.4.2 Ports
^^^^^^^^^^^^

The port budgets do not change with the grade, so the time inside the block
shrinks by 250 ps for every port timed against ``core_clk``. The measured
port paths of release 1.1 at 1.0 ns are given below, with OCV and the
constraints' driving cell.

.. table:: Port paths at 1.0 ns

   ==================================  ===========  ==========  =========  =========
   Path                                Inside       Available   Slack SS   Slack FF
   ==================================  ===========  ==========  =========  =========
   ``rec_tready`` to skid registers    570.2 ps     410 ps      -216.7 ps  +60.7 ps
   ``rec_tready`` to output registers  530.4 ps     410 ps      -177.3 ps  +100.9 ps
   ``cfg_tready`` output               254.8 ps     335 ps      +78.9 ps   +187.3 ps
   ``cfg_tdata``, ``cfg_tlast``,       203.3 ps     335 ps      +81.3 ps   +211.9 ps
   ``cfg_tvalid`` inputs
   Record outputs                      192.0 ps     410 ps      +209.9 ps  +309.0 ps
   ==================================  ===========  ==========  =========  =========

The output and skid registers stay at the record pins, and ``rec_tready``
reaches the load enables of their 290 flops through a planned buffer tree,
placed with the registers, in place of the repair and hold buffers that
carried it in release 1.1 (a hold buffer at the port took 115.5 ps of the
570.2 ps). The tree and the flops' setup time get about 370 ps at SS, which
leaves about 40 ps for the flops' clock to arrive earlier than the reference
register's (32 ps in release 1.1). A ready that loads fewer flops would put a multiplexer or a
clock gate between a register and the ``rec_*`` pins, so it is not used. The
``cfg_tready`` flop and its reset gate stay at the pin, where they meet the
1.0 ns budget with +78.9 ps in release 1.1. The configuration inputs and the
record outputs keep their registers at the pins.

10.4.3 Clock-gate enables
^^^^^^^^^^^^^^^^^^^^^^^^^

A gate's enable is captured at the gate, whose clock arrives a subtree
earlier than the registers that launch the enable, so an enable path loses
that subtree's delay: 141 to 163 ps at SS in release 1.1. Its data path
therefore has at most 850 ps less the subtree delay, about 700 ps. Release 1.1's
enables need 540 to 646 ps and pass at 1.0 ns with +117.6 ps or more at SS.
An enable may not take on new terms that lengthen it past this budget.

The record and slot gates sit a group buffer lower than the engine gates,
so they lose less of the cycle. Their enables are an AND of two registers
(a slot write, from the tail pointer and the column valid) or a compare of
the write pointer with ``n_valid``, well inside the budget.

10.4.4 Starting the layout
^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout of the 1.0 GHz grade is built at 1.0 ns. The clock tree is built
only when the placed design's WNS at SS is at least +40 ps with ideal clocks,
or at least 0 ps with release 1.1's subtree latencies applied to the
registers, because release 1.1's worst paths lost 35 to 47 ps to capture
registers on earlier leaves and about 19 ps between the tree's repair and
sign-off. A placement below this is answered in the RTL, not by the tree or
the router.
