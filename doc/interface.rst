=====================================
Tweed-TDEC Trace Decoder: Interface
=====================================

This document gives what is seen at the ports of ``tweed_tdec`` and in its
registers, fully enough to verify the block from. How the units produce it is
in the Tweed-TDEC Trace Decoder Specification. ``ENGINES`` is 3, so the block
serves harts 0 to 11.

1 Ports
=======

The ports are listed below by interface. Every input ends at a flop and every
output comes from a flop, with the three exceptions given in section 1.2.

.. table:: Ports

   ============  ===  ====  ========  =======================================================
   Port          Dir  Bits  Clock     Function
   ============  ===  ====  ========  =======================================================
   core_clk      in   1               Core clock, 800 MHz or 1.0 GHz by grade
   core_rst_n    in   1     async     Core reset, active low
   rx_clkN       in   1               Recovered clock of lane N (N = 0 to 3), 500 MHz
   rx_rst_nN     in   1     async     Reset of lane N's write side, active low
   laneN_data    in   32    rx_clkN   Lane word
   laneN_header  in   2     rx_clkN   Sync header
   laneN_valid   in   1     rx_clkN   Word valid
   cfg_tdata     in   64    core_clk  Command stream data
   cfg_tlast     in   1     core_clk  Last beat of a command
   cfg_tvalid    in   1     core_clk  Command beat valid
   cfg_tready    out  1     core_clk  Command beat accepted
   rec_tdata     out  128   core_clk  Eight 16-bit record slots, slot 0 in bits 15:0
   rec_tkeep     out  16    core_clk  Byte enables, two for each used slot
   rec_tuser     out  8     core_clk  Bit i set where slot i is the first slot of a record
   rec_tlast     out  1     core_clk  Beat holds the last slot of a read response
   rec_tvalid    out  1     core_clk  Beat valid
   rec_tready    in   1     core_clk  Beat accepted
   scan_en       in   1               Scan shift enable
   test_mode     in   1               Test mode: clock gates on, reset synchronizers bypassed
   scan_in       in   12              Scan chain inputs
   scan_out      out  12              Scan chain outputs
   ============  ===  ====  ========  =======================================================

1.1 Handshakes
--------------

Both streams follow AXI4-Stream. A beat transfers on a rising ``core_clk``
edge where valid and ready are both high. ``rec_tvalid`` never falls without a
transfer except by ``core_rst_n``, and ``rec_tdata``, ``rec_tkeep``,
``rec_tuser`` and ``rec_tlast`` hold while ``rec_tvalid`` is high and
``rec_tready`` is low. The formatter sends one beat a cycle while
``rec_tready`` stays high and records are waiting.

1.2 Exceptions to registered ports
----------------------------------

``cfg_tready`` and ``rec_tvalid`` leave their flops through an AND gate with
``core_rst_n``, so both fall as soon as the reset is asserted. No beat is
accepted or offered from logic in reset.

``rec_tready`` drives the load enables of the output register and of its
one-beat skid register through buffers only. Both registers are placed at the
east pins. The path has 1.25 - 0.55 - 0.04 = 0.66 ns at the slow corner in
the 800 MHz grade and 1.0 - 0.55 - 0.04 = 0.41 ns in the 1.0 GHz grade.

2 Lane Words
============

2.1 Words
---------

A lane word with ``laneN_valid`` high is one of the following.

.. table:: Lane words

   ========  ===========  ==================================================
   Header    data[31:24]  Meaning
   ========  ===========  ==================================================
   01        any          Data word, 32 bits of a column
   10        0x78         Alignment marker, data[7:0] is its sequence number
   10        any other    Idle, dropped
   00 or 11  any          Invalid, dropped
   ========  ===========  ==================================================

Words with ``laneN_valid`` low are ignored. Idle and invalid words are dropped
before the lane buffer, so they take no entry. Bits 23:8 of a marker are not
read.

2.2 Columns and link rules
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
  marker column that follow the last packet are padding (section 3), and the
  first packet after a marker column starts at bit 0 of the next data column.
* Lane-to-lane skew is at most 24 words at the lane inputs.

3 Packets
=========

Packets are cut from the aligned stream in 16-bit units. Unit 0 of a column is
bits 15:0. A packet starts at any unit, may continue into the next column, and
is 3 to 8 units (48 to 128 bits) long. Unit 0 of a packet is its header.

.. table:: Packet header (unit 0)

   =====  ========  ==================================================
   Bits   Field     Meaning
   =====  ========  ==================================================
   3:0    format    0 pad, 1 sync, 2 branch, 3 address, others invalid
   7:4    hart      Hart number, 0 to 4 x ENGINES - 1
   10:8   size      Packet length in units minus 3
   15:11  branches  Number of valid bits in the branch map, 0 to 31
   =====  ========  ==================================================

The formats are given below. ``m`` is the number of map units, 1 when
``branches`` is 16 or less and 2 otherwise. ``d`` is the number of
differential-address units.

.. table:: Packet formats

   =======  =======================================  ==================  ==========
   Format   Units after the header                   Length (units)      size field
   =======  =======================================  ==================  ==========
   pad      none                                     rest of the column  not read
   sync     4 units: 64-bit address, low unit first  5                   2
   branch   count, m map units                       2 + m               m - 1
   address  count, m map units, d diff units (1-3)   2 + m + d           m + d - 1
   =======  =======================================  ==================  ==========

``count`` is the number of instructions retired from the hart's current address
to the end of the packet's last block, 1 to 65,535. The branch map holds one bit
for each conditional branch walked, bit 0 for the first, 1 for taken. The
differential address is a two's-complement number of 16 x d bits, low unit
first. Only the format of a pad is read.

The parser reports a framing error (STATUS bit 6, section 6.2) for any of
these: an invalid format, a size field that disagrees with the table, a sync packet with
``branches`` not zero, a count of zero, and a packet not complete when a marker
column arrives. A framing error sends a link error record (framing), every hart
is marked with a loss (Specification, section 5.4), and the parser discards data up to the
next marker column. A packet cut off by a marker column restarts the parser at
the column after that marker. A packet cut off by a marker column that fails
its check gives no framing error. Alignment is lost instead (Specification,
section 7.3). Map bits above ``branches`` are not read.

A packet whose hart is 4 x ENGINES or more is dropped and reported as a link
error (bad hart). A header that is a framing error is reported as framing,
whatever its hart.

4 Code-Map Entries
==================

The code map holds 1,024 entries of 64 bits, one for each basic block, in four
banks of 256 entries. A block's entry index is its start address bits 10:1.
Index bits 1:0 (address bits 2:1) select the bank and index bits 9:2 select the
row. A lookup hits when the entry is valid and its tag equals address bits
35:11.

.. table:: Code-map entry

   =====  ============  =========================================================
   Bits   Field         Meaning
   =====  ============  =========================================================
   63     valid         Entry holds a block
   62:60  end           How the block ends (table below)
   59:54  instructions  Instructions in the block, 1 to 63
   53:46  bytes         Block length in bytes, even, 2 to 254
   45:25  offset        Signed target offset from the block's start address, even
   24:0   tag           Address bits 35:11
   =====  ============  =========================================================

.. table:: Block end types

   ===  =============  ========================================================
   end  Name           Next address
   ===  =============  ========================================================
   0    none           start + bytes (the next block starts at a branch target)
   1    branch         start + offset if the map bit is 1, else start + bytes
   2    jump           start + offset
   3    call           start + offset, and start + bytes is pushed
   4    return         popped from the hart's return stack
   5    indirect       from the packet (Specification, section 5.2)
   6    indirect call  from the packet, and start + bytes is pushed
   7    reserved       treated as a miss
   ===  =============  ========================================================

All address arithmetic is 64-bit and wraps.

5 Records
=========

5.1 Slots and beats
-------------------

A record is one to five 16-bit slots. The first slot of every record has this
layout.

.. table:: First slot of a record

   =====  =====  ============================================================
   Bits   Field  Meaning
   =====  =====  ============================================================
   15:13  type   0 to 5 run, 6 address, 7 control
   12:9   hart   Hart number (0 for link, response and configuration records)
   8:0    field  By type (tables below)
   =====  =====  ============================================================

Records never split across beats. Slots are filled from slot 0 upward, and
``rec_tkeep`` marks the used slots. ``rec_tuser`` bit i marks slot i as the
first slot of a record.

5.2 Run records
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

   ====  ========  ================================================================
   type  Name      Run ends with
   ====  ========  ================================================================
   0     continue  No transfer: packet end or count limit, next is the fall-through
   1     branch    A taken conditional branch
   2     jump      A direct jump
   3     call      A direct call
   4     return    A return, target from the return stack
   5     packet    The last block of an address packet, target from the packet
   ====  ========  ================================================================

The host loaded the code map, so it can compute every fall-through, direct
target and return target itself. Only targets taken from a packet send an
address record.

5.3 Address records
-------------------

An address record is a first slot with type 6 and one to four address slots,
low unit first. Field bits 2:0 give the number of address slots, and field bit 3
is 1 for an absolute address (sync packet, four slots) and 0 for a
differential address (address packet, d slots, the packet's own value). The
host adds a differential address to the start address of the packet's last
block. An address packet's run record and address record leave together in one
group, run first.

5.4 Control records
-------------------

A control record has type 7. Field bits 8:5 give its class and bits 4:0 its
code.

.. table:: Control records

   =====  =====================  =====  ==============================================
   Class  Name                   Slots  Codes
   =====  =====================  =====  ==============================================
   0      hart error             1      1 miss, 2 count, 3 map, 4 stack, 5 indirect,
                                        6 unsynced, 7 overflow, 8 loss
   1      link error             1      1 alignment lost, 2 framing, 3 bad hart
   2      read response          5      0 done, 1 no such register; then 4 data slots,
                                        low unit first
   3      configuration error 1         1 bad opcode, 2 bad length
   =====  =====================  =====  ==============================================

5.5 Order
---------

Records of one hart leave in the order of its packets. Read responses and
configuration errors leave in the order of their commands. Link errors leave in
stream order. The errors of a column leave before those of later columns and
before the alignment loss at a later marker column. The order between harts,
and between harts and the configuration's records, is free.

6 Configuration
===============

6.1 Commands
------------

Each command is one AXI4-Stream packet on ``cfg_*``, ended by ``cfg_tlast``.
Bits 63:56 of its first beat are the opcode.

.. table:: Commands

   ======  =====  ================================  =====================================
   Opcode  Name   First beat                        Following beats
   ======  =====  ================================  =====================================
   0x01    write  bits 7:0 register address         one beat of data, with tlast
   0x02    read   bits 7:0 register address, tlast  none
   0x03    load   bits 9:0 first code-map index     one entry a beat, the last with tlast
   ======  =====  ================================  =====================================

A load writes its entries at consecutive indices, wrapping from 1,023 to 0.
Any other opcode is a configuration error (bad opcode), and a write or read with
the wrong number of beats, or a load with none, is a configuration error (bad
length). A command with an error is discarded up to its ``cfg_tlast`` and is
not executed, except that the entries of a load before the error are written.

Beats enter a two-beat input buffer. The entries of a load pass from it into a
two-entry write queue and are written from there in order. ``cfg_tready`` falls
when the input buffer cannot take another beat, which happens while the write
queue is full and its first entry waits for its bank, or while the
configuration's record queue cannot take a response or an error record, and it
is high otherwise. A load whose writes are granted at once takes one entry a
cycle. When the input buffer and the write queue are empty, an entry is offered
to its bank in the second cycle after its beat transfers. Only bits 63:56 of a
first beat and the fields named above are read. An error is reported at the
beat that shows it, so a write whose data beat lacks ``cfg_tlast``, or a read
without ``cfg_tlast``, is reported there. Commands are executed in order,
except that a command after a load can complete while the load's last two
entries still wait in the write queue. A read after a write returns the written
value, and a lookup issued after a load's last entry was written reads that
entry.

No port shows when a load entry has been written. A write is granted at the
latest in the 17th cycle in which it is offered (section 8), and the entry
behind it is offered in the next cycle. When a beat transfers, at most three
entries are ahead of it in the input buffer and the write queue, and the first
of them has been offered from the cycle before or earlier. A load entry is
therefore written at most 66 core cycles after its beat transfers.

6.2 Registers
-------------

The registers are 64 bits wide, and bits not listed below read as 0. Writes
to read-only registers and to undefined addresses are ignored. A read of an
undefined address returns a response with code 1 and data 0.

.. table:: Registers

   =======  ========  ======  =========================================================
   Address  Name      Access  Contents
   =======  ========  ======  =========================================================
   0x00     ID        RO      15:0 0x7DEC, 19:16 ENGINES, 23:20 1, 31:24 harts
   0x02     STATUS    RW1C    3:0 lane overflow, 4 aligned (RO), 5 alignment lost,
                              6 framing error, 7 bad hart, 8 configuration error
   0x03     SYNC      RO      Bit h set while hart h is in sync
   0x04     DROPS     RW      Packets dropped at full hart queues, saturating at
                              2^32 - 1; a write clears it
   0x05     OFFERED   RW      Cycles in which the deskew holds a whole data column for
                              the parser (aligned, a data word at the head of every
                              lane, no flush), whether the parser takes it or not,
                              32 bits, wrapping; a write clears it
   0x06     COLUMNS   RW      Data columns passed to the parser, including those it
                              discards after a framing error. Marker columns are not
                              counted. 32 bits, wrapping; a write clears it
   0x08+e   BLOCKS_e  RW      Blocks walked by engine e, 32 bits, wrapping; a write
                              clears it
   =======  ========  ======  =========================================================

Sticky STATUS bits are cleared by writing 1 to them. A flag set in the same
cycle as its clear stays set. OFFERED divided by COLUMNS is the parser's cycles
per column, which rises above 1 when the parser holds the lanes back. The
change of BLOCKS_e over a time window gives engine e's cycles per block.

7 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer. The minimum lengths below cover every clock, pipeline and
handshake that a reset must clear while it is asserted. The lane flush of a
reset ends after its release. Every lane's write side (for ``core_rst_n``) or
lane N's (for ``rx_rst_nN``) may drop the words that arrive up to 12 ns after
the release, and keeps every later word. The lane reads as empty meanwhile.

.. table:: Minimum reset lengths

   ==========  =======  ============================================================
   Reset       Minimum  Covers
   ==========  =======  ============================================================
   core_rst_n  40 ns    Synchronizer (2 core cycles), clock-gate latch (1), engine
                        pipeline (4), and the lane flush round trip (3 core and 3 rx
                        cycles each way, 2 x (3 x 1.25 + 3 x 2.0) = 19.5 ns, or
                        18 ns at 1.0 ns)
   rx_rst_nN   40 ns    Synchronizer (2 rx cycles) and the same round trip
   ==========  =======  ============================================================

A reset of one domain alone does the following at the ports.

.. table:: Effect of each reset alone

   ==========  ==============================================================================
   Reset       Effect
   ==========  ==============================================================================
   core_rst_n  ``cfg_tready`` and ``rec_tvalid`` fall at once. Every core register returns to
               its reset value: harts out of sync, queues and records lost, code map kept
               (SRAM), registers cleared. Every lane is flushed, and words keep arriving at
               the lane buffers after the flush. Lane overflows during the reset are not
               reported. After release the deskew searches for alignment.
   rx_rst_nN   Lane N's words are ignored, lane N is flushed, alignment is lost (link error
               record, loss marks on every hart). The other lanes are searched
               (Specification, section 7.1) and do not overflow. The other ports are not
               affected. After release the deskew aligns on the next common marker column.
   ==========  ==============================================================================

After the release of ``core_rst_n`` the configuration stream accepts a command
within 8 core cycles. A lane reset alone does not stop the configuration or
record streams.

8 Where Requests Meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free.

.. table:: Outcomes of meeting requests

   ==============================================  ===============================================================
   Requests                                        Outcome
   ==============================================  ===============================================================
   Two lookups to one bank in one cycle            The hart that has lost more slots in a row wins, then the lower
                                                   engine. The loser repeats four cycles later. Records are the
                                                   same either way.
   A code-map write and a lookup to one bank       The write wins if it has waited 16 cycles, or if the lookup's
                                                   hart lost no slot before. Otherwise the lookup wins.
   A write and a lookup of the same entry          If the lookup wins it reads the old entry. If the write wins
                                                   the lookup repeats four cycles later and reads the new one.
   A lookup issued after a load's last entry       Reads the loaded entry.
   A packet for a full hart queue                  Dropped and counted in DROPS. An overflow error record follows
                                                   the records of the hart's last queued packet.
   Alignment loss or framing error during a walk   Packets already queued are walked. A loss error record follows
                                                   them, and the hart waits for a sync packet.
   Records of different harts                      Order free.
   Records of one hart                             In packet order.
   Hart records against configuration records      Order free.
   Read responses and configuration errors         In command order.
   Link errors against responses                   Order free. Link errors leave in stream order (section 5.5).
   A link error with the configuration queue full  The record is dropped. Its STATUS bit is still set. The
                                                   queue holds four records, and the link errors of a cycle
                                                   take its free entries in stream order.
   An alignment loss with packets in the parser    They can be lost with their link errors (Specification,
                                                   section 7.3). Those errors are not reported and set no
                                                   STATUS bit.
   A STATUS flag set and cleared in one cycle      The flag stays set.
   A counter increment and a write that clears it  The count of that cycle is kept.
   A register read after a write to it             Returns the written value.
   ``rec_tready`` low with a beat offered          The beat holds, and one more beat can be taken in the skid
                                                   register, so no record is lost or repeated.
   ==============================================  ===============================================================
