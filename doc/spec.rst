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

The units are listed below in data-flow order. ``ENGINES`` is a package
constant, 3 in this design, so the block serves 12 harts. The plan allows 3 or
4 engines, and trial synthesis chose 3 (section 12.3). Elaboration fails when
``ENGINES`` exceeds the number of banks, because a fifth engine would meet four
single-port banks in every cycle and add no block a cycle.

.. table:: Units

   ========================  ============  ===========================================================
   Module                    Copies        Function
   ========================  ============  ===========================================================
   ``tdec_lane``             4             Input registers, idle drop, pointers, reset handshake
   ``tdec_lane_buffer``      4             Wrapper of ``fakeregfile_64x64`` (two clocks, 64 x 64)
   ``tdec_deskew``           1             Marker search, lock-step read, later-marker check
   ``tdec_parser``           1             Up to two packets a cycle from a 256-bit window
   ``tdec_hart_queue``       ENGINES       Packet queues of an engine's four harts
   ``tdec_walk_engine``      ENGINES       Four interleaved harts, one code-map lookup a cycle
   ``tdec_return_stack``     ENGINES       Wrapper of ``fakeram7_128x64``, top entries in flops
   ``tdec_codemap_xbar``     1             Bank arbitration, request and response crossbars
   ``tdec_codemap_bank``     4             Wrapper of ``fakeram_256x64`` with its output register
   ``tdec_formatter``        1             Packs record groups into beats on ``rec_*``
   ``tdec_config``           1             Commands, registers, code-map writes, responses
   ``tdec_sync``             many          Synchronizer of a Gray bus, a toggle or a level
   ``tdec_reset_sync``       5             Reset synchronizer, bypassed in test mode
   ``tdec_clock_gate``       ENGINES       Wrapper of the ASAP7 integrated clock gate
   ========================  ============  ===========================================================

2 Ports
=======

The ports are listed below by interface. Every input ends at a flop and every
output comes from a flop, with the three exceptions given in section 2.2.

.. table:: Ports

   ==================  =====  ====  ===========  ==================================================
   Port                Dir    Bits  Clock        Function
   ==================  =====  ====  ===========  ==================================================
   core_clk            in     1                  Core clock, 800 MHz
   core_rst_n          in     1     async        Core reset, active low
   rx_clkN             in     1                  Recovered clock of lane N (N = 0 to 3), 500 MHz
   rx_rst_nN           in     1     async        Reset of lane N's write side, active low
   laneN_data          in     32    rx_clkN      Lane word
   laneN_header        in     2     rx_clkN      Sync header
   laneN_valid         in     1     rx_clkN      Word valid
   cfg_tdata           in     64    core_clk     Command stream data
   cfg_tlast           in     1     core_clk     Last beat of a command
   cfg_tvalid          in     1     core_clk     Command beat valid
   cfg_tready          out    1     core_clk     Command beat accepted
   rec_tdata           out    128   core_clk     Eight 16-bit record slots, slot 0 in bits 15:0
   rec_tkeep           out    16    core_clk     Byte enables, two for each used slot
   rec_tuser           out    8     core_clk     Bit i set where slot i is the first slot of a record
   rec_tlast           out    1     core_clk     Beat holds the last slot of a read response
   rec_tvalid          out    1     core_clk     Beat valid
   rec_tready          in     1     core_clk     Beat accepted
   scan_en             in     1                  Scan shift enable
   test_mode           in     1                  Test mode: clock gates on, reset synchronizers bypassed
   scan_in             in     12                 Scan chain inputs
   scan_out            out    12                 Scan chain outputs
   ==================  =====  ====  ===========  ==================================================

2.1 Handshakes
--------------

Both streams follow AXI4-Stream. A beat transfers on a rising ``core_clk``
edge where valid and ready are both high. ``rec_tvalid`` never falls without a
transfer except by ``core_rst_n``, and ``rec_tdata``, ``rec_tkeep``,
``rec_tuser`` and ``rec_tlast`` hold while ``rec_tvalid`` is high and
``rec_tready`` is low. The formatter sends one beat a cycle while
``rec_tready`` stays high and records are waiting.

2.2 Exceptions to registered ports
----------------------------------

``cfg_tready`` and ``rec_tvalid`` leave their flops through an AND gate with
``core_rst_n``, so both fall as soon as the reset is asserted. No beat is
accepted or offered from logic in reset.

``rec_tready`` drives the load enables of the output register and of its
one-beat skid register through buffers only. Both registers are placed at the
east pins. The path has 1.25 - 0.55 - 0.04 = 0.66 ns at the slow corner.

3 Lane Interface
================

3.1 Lane words
--------------

A lane word with ``laneN_valid`` high is one of the following.

.. table:: Lane words

   ==========  =====================  =====================================================
   Header      data[31:24]            Meaning
   ==========  =====================  =====================================================
   01          any                    Data word, 32 bits of a column
   10          0x78                   Alignment marker, data[7:0] is its sequence number
   10          any other              Idle, dropped
   00 or 11    any                    Invalid, dropped
   ==========  =====================  =====================================================

Words with ``laneN_valid`` low are ignored. Idle and invalid words are dropped
before the lane buffer, so they take no entry. Bits 23:8 of a marker are not
read.

3.2 Columns and link rules
--------------------------

Data words at the same position on the four lanes form one 128-bit column, with
lane 0 in bits 31:0 and lane 3 in bits 127:96. The transmitter keeps these
rules, and the decoder relies on them:

* Idle words are sent as whole columns on all four lanes.
* A marker column carries a marker on every lane with the same sequence
  number, which counts up by one (modulo 256) from one marker column to the
  next.
* At least 64 data columns lie between two marker columns.
* A packet never spans a marker column. The bits of the last column before a
  marker column that follow the last packet are padding (section 4.1), and the
  first packet after a marker column starts at bit 0 of the next data column.
* Lane-to-lane skew is at most 24 words at the lane inputs.

3.3 Lane buffer
---------------

Each lane writes its data words and markers into its own ``fakeregfile_64x64``
on ``rx_clkN`` and the core side reads them on ``core_clk``. An entry holds the
32-bit word and a marker flag. The write pointer crosses to ``core_clk`` and the
read pointer to ``rx_clkN`` as 7-bit Gray codes through two-flop synchronizers.
The buffer is full at 64 entries. A word that arrives at a full buffer is
dropped, and the lane's overflow flag in the STATUS register is set (the event
crosses to ``core_clk`` as a toggle). The flag is set once for each run of
dropped words.

The core clock reads faster than any lane writes, so the buffers run nearly
empty in normal operation. A lane needs 24 entries for skew, 6 for the
synchronizer latency on both sides and 2 for the read pipeline, 32 of its 64.

4 Packets
=========

4.1 Packet format
-----------------

Packets are cut from the aligned stream in 16-bit units. Unit 0 of a column is
bits 15:0. A packet starts at any unit, may continue into the next column, and
is 3 to 8 units (48 to 128 bits) long. Unit 0 of a packet is its header.

.. table:: Packet header (unit 0)

   =======  ========  ==========================================================
   Bits     Field     Meaning
   =======  ========  ==========================================================
   3:0      format    0 pad, 1 sync, 2 branch, 3 address, others invalid
   7:4      hart      Hart number, 0 to 4 x ENGINES - 1
   10:8     size      Packet length in units minus 3
   15:11    branches  Number of valid bits in the branch map, 0 to 31
   =======  ========  ==========================================================

The formats are given below. ``m`` is the number of map units, 1 when
``branches`` is 16 or less and 2 otherwise. ``d`` is the number of
differential-address units.

.. table:: Packet formats

   ========  =========================================  ====================  ==============
   Format    Units after the header                     Length (units)        size field
   ========  =========================================  ====================  ==============
   pad       none                                       rest of the column    not read
   sync      4 units: 64-bit address, low unit first    5                     2
   branch    count, m map units                         2 + m                 m - 1
   address   count, m map units, d diff units (1-3)     2 + m + d             m + d - 1
   ========  =========================================  ====================  ==============

``count`` is the number of instructions retired from the hart's current address
to the end of the packet's last block, 1 to 65,535. The branch map holds one bit
for each conditional branch walked, bit 0 for the first, 1 for taken. The
differential address is a two's-complement number of 16 x d bits, low unit
first.

The parser reports a framing error (section 9.2) for any of these: an invalid
format, a size field that disagrees with the table, a sync packet with
``branches`` not zero, a count of zero, and a packet not complete when a marker
column arrives. A framing error sends a link error record (framing), every hart
is marked with a loss (section 6.4), and the parser discards data up to the
next marker column. A packet cut off by a marker column restarts the parser at
the column after that marker. Map bits above ``branches`` are not read.

A packet whose hart is 4 x ENGINES or more is dropped and reported as a link
error (bad hart).

4.2 Parser
----------

The parser keeps a 256-bit window of two columns and takes up to two packets a
cycle from it. It never stalls the lanes for a full hart queue: a packet for a
full queue is dropped (section 6.3). It stalls the deskew only while its window
cannot take another column. A pad header skips the rest of its column. The
first column after every marker column starts a packet at unit 0, and any
units of the column before the marker that were not consumed are discarded.

The parser clears its window whenever alignment is lost and restarts at the
first column after the next marker column.

5 Code Map
==========

5.1 Entries
-----------

The code map holds 1,024 entries of 64 bits, one for each basic block, in four
banks of 256 entries. A block's entry index is its start address bits 10:1.
Index bits 1:0 (address bits 2:1) select the bank and index bits 9:2 select the
row. A lookup hits when the entry is valid and its tag equals address bits
35:11.

.. table:: Code-map entry

   =======  ============  ================================================================
   Bits     Field         Meaning
   =======  ============  ================================================================
   63       valid         Entry holds a block
   62:60    end           How the block ends (table below)
   59:54    instructions  Instructions in the block, 1 to 63
   53:46    bytes         Block length in bytes, even, 2 to 254
   45:25    offset        Signed target offset from the block's start address, even
   24:0     tag           Address bits 35:11
   =======  ============  ================================================================

.. table:: Block end types

   =====  ==============  =========================================================
   end    Name            Next address
   =====  ==============  =========================================================
   0      none            start + bytes (the next block starts at a branch target)
   1      branch          start + offset if the map bit is 1, else start + bytes
   2      jump            start + offset
   3      call            start + offset, and start + bytes is pushed
   4      return          popped from the hart's return stack
   5      indirect        from the packet (section 6.2)
   6      indirect call   from the packet, and start + bytes is pushed
   7      reserved        treated as a miss
   =====  ==============  =========================================================

All address arithmetic is 64-bit and wraps.

5.2 Bank arbitration
--------------------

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

6 Walk Engines
==============

6.1 Interleaving
----------------

Hart h is served by engine h / 4 in slot h mod 4. Each engine issues one
lookup a cycle, for the hart in slot (cycle mod 4), so each hart issues every
fourth cycle. A lookup passes four stages and its result sets the hart's next
address in time for the hart's next slot.

.. table:: Lookup stages

   =====  ===================================================================
   Stage  Work
   =====  ===================================================================
   I      Bank select, arbitration, request crossbar to the bank's pins
   R      Bank read into the bank's output register
   T      Response crossbar into the engine's response register
   N      Hit check, entry decode, next address, return stack, records
   =====  ===================================================================

A slot does nothing for a hart with no packet. A sync packet and a loss mark
take a slot without a lookup.

6.2 Walk
--------

Each hart has an address, an in-sync flag, a return stack and the packet at the
head of its queue. A hart is out of sync after reset.

A sync packet sets the address and the in-sync flag and sends an address record
with the 64-bit address. A branch or address packet for a hart that is out of
sync is discarded with an error record (unsynced).

A branch or address packet is walked one block a slot. For each block the
engine looks up the entry at the hart's address and adds its instruction count
to the packet's running count. It then takes the next address from the table
in section 5.1, with these rules:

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

   ==========  ======================================================================
   Error       Fault
   ==========  ======================================================================
   miss        The entry is not valid, its tag differs, or its end type is 7
   count       The running count passes ``count`` without reaching it
   map         A conditional branch finds no unused map bit
   stack       A return finds the hart's return stack empty
   indirect    An indirect end that is not the last block of an address packet
   ==========  ======================================================================

The checks of one block are made in the order miss, count, indirect, map,
stack, and a block that faults sends only its error record, even where a run
split would have closed a run before it. A conditional branch at the last block
of an address packet still takes a map bit. Map bits left unused at the end of
a packet are ignored.

6.3 Hart queues
---------------

Each hart has a queue of 4 packets. The parser writes up to two packets a cycle
to the queues. A packet keeps its place in the queue until its walk ends, so
the packet being walked counts towards the four. A packet for a full queue is dropped, the DROPS register counts
it, and an overflow mark is put on the last packet in that queue. After the
engine has finished the marked packet it sends an error record (overflow) in
the hart's next slot, and the hart goes out of sync. Further drops while the
last packet already carries the mark send no further record.

6.4 Loss marks
--------------

When alignment is lost (section 8.3) or the parser finds a framing error, every
hart gets a loss mark: on the last packet in its queue, or, with an empty
queue, directly. At the mark the engine sends an error record (loss) in the
hart's next slot and the hart goes out of sync. Every hart gets the record,
including a hart that was never in sync. Packets that arrive after the mark are
handled in order after it.

6.5 Return stacks
-----------------

Each hart has a return stack of 32 entries. Its top entry is held in flops and
the others in its engine's ``fakeram7_128x64``, rows 32 x slot to 32 x slot + 31.
A push onto a full stack discards the oldest entry. A pop refills the top from
the macro before the hart's next slot, so one single-port macro serves the four
harts of an engine. A sync packet does not change the stack. Going out of sync
empties it.

6.6 Record queue and replay
---------------------------

Each engine has a queue of 4 record groups. A lookup goes on from stage T only
when the record queue has a free entry, counting the group of the lookup in
stage N as taken. Otherwise it is treated as a lost arbitration: the hart keeps
its state and the lookup repeats in its next slot. An engine
therefore never stalls its pipeline, and no record is lost or repeated.

6.7 Clock gate
--------------

Each engine, with its hart queues and return stack, runs on its own gated
clock. The gate is enabled while the core reset is asserted, while any of its
harts has a packet, a mark or a lookup in flight, while its record queue is not
empty, while a packet or a loss mark for it is arriving, and while a register
access to it is pending. The reset term makes every gated register see its
synchronous reset. In test mode the gate is forced on.

7 Records
=========

7.1 Slots and beats
-------------------

A record is one to five 16-bit slots. The first slot of every record has this
layout.

.. table:: First slot of a record

   =======  =========  ===========================================================
   Bits     Field      Meaning
   =======  =========  ===========================================================
   15:13    type       0 to 5 run, 6 address, 7 control
   12:9     hart       Hart number (0 for link, response and configuration records)
   8:0      field      By type (tables below)
   =======  =========  ===========================================================

Records never split across beats. Slots are filled from slot 0 upward, and
``rec_tkeep`` marks the used slots. ``rec_tuser`` bit i marks slot i as the
first slot of a record.

7.2 Run records
---------------

A run is the sequence of blocks that a hart executes between taken control
transfers. A run record is one slot: type is the run's end, and field is its
instruction count. A run closes at every taken transfer and at the end of every
packet. A run of 511 instructions or more is closed before the block that would
take it past 511, with end type 0. The run record of a packet's last block has
the block's own end type (1 to 4) when the block ends in a taken transfer, 5
for an address packet, and 0 otherwise. One slot can therefore close two runs,
and a group holds at most six slots: a split run, a run, and an address record
of up to four slots.

.. table:: Run end types

   =====  ===========  ===============================================================
   type   Name         Run ends with
   =====  ===========  ===============================================================
   0      continue     No transfer: packet end or count limit, next is the fall-through
   1      branch       A taken conditional branch
   2      jump         A direct jump
   3      call         A direct call
   4      return       A return, target from the return stack
   5      packet       The last block of an address packet, target from the packet
   =====  ===========  ===============================================================

The host loaded the code map, so it can compute every fall-through, direct
target and return target itself. Only targets taken from a packet send an
address record.

7.3 Address records
-------------------

An address record is a first slot with type 6 and one to four address slots,
low unit first. Field bits 2:0 give the number of address slots, and field bit 3
is 1 for an absolute address (sync packet, four slots) and 0 for a
differential address (address packet, d slots, the packet's own value). The
host adds a differential address to the start address of the packet's last
block. An address packet's run record and address record leave together in one
group, run first.

7.4 Control records
-------------------

A control record has type 7. Field bits 8:5 give its class and bits 4:0 its
code.

.. table:: Control records

   =====  ==================  =====  ==========================================
   Class  Name                Slots  Codes
   =====  ==================  =====  ==========================================
   0      hart error          1      1 miss, 2 count, 3 map, 4 stack, 5 indirect,
                                     6 unsynced, 7 overflow, 8 loss
   1      link error          1      1 alignment lost, 2 framing, 3 bad hart
   2      read response       5      0 done, 1 no such register; then 4 data slots,
                                     low unit first
   3      configuration error 1      1 bad opcode, 2 bad length
   =====  ==================  =====  ==========================================

7.5 Order
---------

Records of one hart leave in the order of its packets. Read responses and
configuration errors leave in the order of their commands. The order between
harts, and between harts and the configuration's records, is free.

7.6 Formatter
-------------

The formatter merges ENGINES + 1 sources: one record queue for each engine and
one for the configuration unit. Each cycle it offers the sources' head groups in
a priority order that rotates by one source each cycle, and takes groups in that
order while they fit in eight slots. A group that does not fit waits. Each
engine group is at most six slots, so every group fits in an empty beat.

8 Deskew
========

8.1 Search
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

8.2 Lock-step read
------------------

Once aligned, the deskew takes one word from every lane in the same cycle,
whenever all four have a word and the parser can take a column, and passes data
columns to the parser. Every later marker must appear on all four lanes in the
same read with the sequence number one above the previous one. The column after
a marker column is flagged to the parser as the start of framing.

8.3 Loss of alignment
---------------------

Alignment is lost when a later marker column fails the check above, when a read
finds a marker on some lanes and data on others, or when any lane starts a
flush. The deskew then sends a link error record (alignment lost), every hart
gets a loss mark, the parser clears its window, and the search restarts.
Alignment can be lost only while aligned, so a flush during the search sends no
record.

9 Configuration
===============

9.1 Commands
------------

Each command is one AXI4-Stream packet on ``cfg_*``, ended by ``cfg_tlast``.
Bits 63:56 of its first beat are the opcode.

.. table:: Commands

   ======  ======  =================================  ========================================
   Opcode  Name    First beat                         Following beats
   ======  ======  =================================  ========================================
   0x01    write   bits 7:0 register address          one beat of data, with tlast
   0x02    read    bits 7:0 register address, tlast   none
   0x03    load    bits 9:0 first code-map index      one entry a beat, the last with tlast
   ======  ======  =================================  ========================================

A load writes its entries at consecutive indices, wrapping from 1,023 to 0.
Any other opcode is a configuration error (bad opcode), and a write or read with
the wrong number of beats, or a load with none, is a configuration error (bad
length). A command with an error is discarded up to its ``cfg_tlast`` and is
not executed, except that the entries of a load before the error are written.

``cfg_tready`` is low while a code-map write waits for its bank and while the
configuration's record queue cannot take a response or an error record.
Commands are executed in order. A read after a write returns the written
value, and a lookup issued after a load's last entry was written reads that
entry.

9.2 Registers
-------------

The registers are 64 bits wide. Writes to read-only registers and to undefined
addresses are ignored. A read of an undefined address returns a response with
code 1 and data 0.

.. table:: Registers

   ========  ============  ======  =========================================================
   Address   Name          Access  Contents
   ========  ============  ======  =========================================================
   0x00      ID            RO      15:0 0x7DEC, 19:16 ENGINES, 23:20 1, 31:24 harts
   0x02      STATUS        RW1C    3:0 lane overflow, 4 aligned (RO), 5 alignment lost,
                                   6 framing error, 7 bad hart, 8 configuration error
   0x03      SYNC          RO      Bit h set while hart h is in sync
   0x04      DROPS         RW      Packets dropped at full hart queues, saturating at
                                   2^32 - 1; a write clears it
   0x05      OFFERED       RW      Cycles in which the deskew offers a column to the parser,
                                   32 bits, wrapping; a write clears it
   0x06      COLUMNS       RW      Columns taken by the parser, 32 bits, wrapping; a write
                                   clears it
   0x08+e    BLOCKS_e      RW      Blocks walked by engine e, 32 bits, wrapping; a write
                                   clears it
   ========  ============  ======  =========================================================

Sticky STATUS bits are cleared by writing 1 to them. A flag set in the same
cycle as its clear stays set. OFFERED divided by COLUMNS is the parser's cycles
per column, and the change of BLOCKS_e over a time window gives engine e's
cycles per block.

10 Clocks, Resets and Modes
===========================

10.1 Clocks
-----------

The five clocks are asynchronous to each other.

.. table:: Clocks

   ============  ==========  ===========  =================================================
   Clock         Functional  Scan shift   Source
   ============  ==========  ===========  =================================================
   core_clk      1.25 ns     10 ns        Chip PLL, middle of the north edge
   rx_clk0-3     2.0 ns      10 ns        Lane N's PHY, west edge beside its lane's pins
   ============  ==========  ===========  =================================================

Every crossing is a two-flop synchronizer of a Gray pointer, a level or a
toggle. Each lane has two Gray buses (write pointer to ``core_clk``, read
pointer to ``rx_clkN``), eight in all, each bounded to 1.0 ns from source flop
to first synchronizer flop with at most 200 ps between its bits.

10.2 Resets
-----------

Each domain has its own active-low reset port. Each is asserted asynchronously
and released through a two-flop reset synchronizer. All other registers use a
synchronous reset from their domain's synchronizer.

A lane buffer spans two domains, so a reset of either side flushes the lane by a
request and acknowledge handshake. The side in reset raises its request and
holds its pointer. The other side, on the synchronized request, stops using the
lane (the core side stops reading, cancels reads in flight and drops
alignment, and the write side stops writing), zeroes its own pointer and
raises its acknowledge. On the synchronized acknowledge the first side zeroes
its pointer and drops its request, and the other side then drops its
acknowledge. No Gray bus changes while the other side samples it for use, and
the lane reads as empty on the core side throughout.

.. table:: Minimum reset lengths

   ============  ===========  ==============================================================
   Reset         Minimum      Covers
   ============  ===========  ==============================================================
   core_rst_n    40 ns        Synchronizer (2 core cycles), clock-gate latch (1), engine
                              pipeline (4), and the lane flush round trip (3 core and 3 rx
                              cycles each way, 2 x (3 x 1.25 + 3 x 2.0) = 19.5 ns)
   rx_rst_nN     40 ns        Synchronizer (2 rx cycles) and the same round trip
   ============  ===========  ==============================================================

A reset of one domain alone does the following at the ports.

.. table:: Effect of each reset alone

   ============  ================================================================================
   Reset         Effect
   ============  ================================================================================
   core_rst_n    ``cfg_tready`` and ``rec_tvalid`` fall at once. Every core register returns to
                 its reset value: harts out of sync, queues and records lost, code map kept
                 (SRAM), registers cleared. Every lane is flushed, and words keep arriving at
                 the lane buffers after the flush. Lane overflows during the reset are not
                 reported. After release the deskew searches for alignment.
   rx_rst_nN     Lane N's words are ignored, lane N is flushed, alignment is lost (link error
                 record, loss marks on every hart). The other lanes keep filling and may
                 overflow. The other ports are not affected. After release the deskew aligns
                 on the next common marker column.
   ============  ================================================================================

10.3 Modes
----------

There are two modes. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In
``shift`` mode both are 1, every clock runs at 100 MHz, the clock gates are
forced on, and the reset synchronizers are bypassed. There are twelve chains,
eight on ``core_clk`` and one on each lane clock, so no chain mixes clocks. No
chain ends on a synchronizer's first stage.

11 Floorplan
============

The floorplan follows the data from west to east.

.. table:: Floorplan regions

   ====================  ======================================================================
   Region                Contents
   ====================  ======================================================================
   West strip            Each lane's input registers, write side and synchronizers
   Lane column           The four lane buffers, pins facing west, lane 0 southernmost
   West centre           Deskew and parser
   Centre                Four code-map banks in two back-to-back columns; engines 0 and 1 on
                         the west side and engine 2 on the east side; return stacks beside
                         them, and the fourth engine's place left empty
   East                  Formatter in the south, configuration in the north, beside their pins
   ====================  ======================================================================

The core_clk pin is in the middle of the north edge and feeds a trunk to the
die centre and a balanced tree from there. Each rx_clkN pin is on the west edge
beside its lane's pins.

12 Sizes and Margins
====================

12.1 Rates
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

12.2 Code-map loop
------------------

The loop from a hart's address register through stages I, R, T and N back to
the same register takes exactly four cycles at 1.25 ns. The stage budgets at
the slow corner are given below. The macro's clock-to-output is 218 ps typical,
240 ps with the 10% derate.

.. table:: Stage budgets at SS

   =====  ==============================================================  ========
   Stage  Path                                                            Budget
   =====  ==============================================================  ========
   I      Address register, bank select, arbitration, crossbar, pins      350 ps
   R      Macro clock-to-output, wire, bank output register               300 ps
   T      Response crossbar, engine response register                     300 ps
   N      Hit check, decode, two 64-bit adds, selection, address register 750 ps
   =====  ==============================================================  ========

12.3 Number of engines
----------------------

The first synthesis with four engines gave 108,926 cells (18,985 um2 with
macros), of which each engine with its hart queues and return stack took about
20,500. Three engines come to about 88,000 cells, nearer the planned 50,000, so
``ENGINES`` is 3. The block then walks three blocks a cycle, one for each
engine, and its 11 macros are four code-map banks, three return stacks and four
lane buffers.
