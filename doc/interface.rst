###################
Dorab-DDC interface
###################

Dorab-DDC sits between the two subchannel controllers of one DDR5-8800
channel, on its west edge, and the channel's mesh stop, on its east edge.
Every data port runs on mclk. The registers are reached over APB3 on pclk at
the north end. This document gives what is seen at the ports and registers,
and the specification gives the design behind them.

A channel holds pairs. Pair P is address P on both subchannels, and each of
its two halves is one 64-byte line. In the old format each half is stored and
corrected in its own subchannel. In the lockstep format both halves form one
lockstep codeword of eight RS(20,16) codewords.


=======
1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

============ ==== ===== ======= ===============================================
Port         Dir  Width Clock   Meaning
============ ==== ===== ======= ===============================================
mclk         in   1     ---     Memory clock, 909 ps (1.1 GHz)
mrst_n       in   1     async   Channel reset, active low (section 8)
pclk         in   1     ---     APB clock, 10 ns, asynchronous to mclk
prst_n       in   1     async   APB reset, active low (section 8)
tclk         in   1     ---     Test clock, 10 ns
test_mode    in   1     static  1 selects tclk on both clock trees and
                                gates the handshakes by the
                                synchronous reset
scan_en      in   1     tclk    Scan shift enable and test enable of every
                                clock gate
scan_in      in   24    tclk    Scan chain inputs
scan_out     out  24    tclk    Scan chain outputs
============ ==== ===== ======= ===============================================

1.2 Subchannel links
--------------------

Each subchannel N (0 or 1) has the ports below, all on mclk. sc0 is at the
south half of the west edge and sc1 at the north half.

=============== ==== ===== ===================================================
Port            Dir  Width Meaning
=============== ==== ===== ===================================================
scN_cmd_valid   out  1     Command valid
scN_cmd_ready   in   1     Controller takes the command
scN_cmd_write   out  1     1 write, 0 read
scN_cmd_addr    out  31    Pair address P
scN_cmd_tag     out  7     Pair buffer slot (section 3.3)
scN_wd_valid    out  1     Write beat valid
scN_wd_ready    in   1     Controller takes the write beat
scN_wd_data     out  320   One link beat of write data
scN_rd_valid    in   1     Read beat valid
scN_rd_ready    out  1     Block takes the read beat
scN_rd_tag      in   7     Tag of the read command that the beat answers
scN_rd_data     in   320   One link beat of read data
=============== ==== ===== ===================================================

1.3 Mesh-stop links
-------------------

The mesh-stop ports are on mclk and sit at mid-height on the east edge.

=============== ==== ===== ===================================================
Port            Dir  Width Meaning
=============== ==== ===== ===================================================
ms_req_valid    in   1     Request valid
ms_req_ready    out  1     Block takes the request
ms_req_write    in   1     1 write, 0 read
ms_req_addr     in   32    Line address A
ms_req_tag      in   8     Mesh tag, returned unchanged with the response
ms_wd_valid     in   1     Write line valid
ms_wd_ready     out  1     Block takes the write line
ms_wd_data      in   512   One line of write data
ms_rd_valid     out  1     Read response valid (no ready)
ms_rd_tag       out  8     Tag of the read
ms_rd_status    out  1     0 data good, possibly corrected, 1 failed
ms_rd_data      out  512   The line, unspecified when ms_rd_status is 1
ms_wc_valid     out  1     Write completion valid (no ready)
ms_wc_tag       out  8     Tag of the write
ms_wc_status    out  1     0 written, 1 not written
=============== ==== ===== ===================================================

1.4 APB3
--------

The APB3 ports are on pclk at the north end.

=============== ==== ===== ===================================================
Port            Dir  Width Meaning
=============== ==== ===== ===================================================
apb_psel        in   1     Select
apb_penable     in   1     Enable (access phase)
apb_pwrite      in   1     1 write, 0 read
apb_paddr       in   12    Byte address, bits 1:0 ignored
apb_pwdata      in   32    Write data
apb_prdata      out  32    Read data
apb_pready      out  1     Access ends in this cycle
apb_pslverr     out  1     Access ends with an error
apb_irq         out  1     Interrupt, level, high while any enabled
                           IRQ_STATUS bit is set
=============== ==== ===== ===================================================


===========
2 Transfers
===========

2.1 Valid and ready
-------------------

Every link on mclk but ms_rd and ms_wc uses valid and ready. A transfer takes
place at a rising edge of mclk at which both are high. The rules below hold
for the block's outputs, and the block relies on the controllers and the mesh
stop to keep them too.

* Once valid is high, it stays high and the payload stays unchanged until the
  transfer. Only a reset of the sender lowers valid earlier (section 8).
* Valid never waits for ready.
* Ready can be high without valid, and can stay low for any number of cycles.

ms_rd and ms_wc have no ready, because the mesh stop reserves room for every
response. A response is taken at every edge at which its valid is high, and
each link carries at most one response a cycle.

Every output of the block depends only on its registers, apart from the reset
gating of the ready and valid outputs (section 8.1). No output depends on an
input in the same cycle. This is required because the east
budgets add up to more than the period (455 ps in and 455 ps out against
909 ps), and it keeps the west links inside their 365 ps budgets.

2.2 Subchannel links
--------------------

A read is one command on scN_cmd, answered by exactly two beats on scN_rd,
beat 0 first, both carrying the command's tag. A write is one command on
scN_cmd and two beats on scN_wd, beat 0 first.

Write beats are matched with write commands by order on each link. The block
can present a write's beats before, with or after its command. The controller
must return read bursts in command order on each link without interleaving
their beats, and must keep commands to one address in the order given
(integration notes, section 1).

A link has at most 64 reads in flight, counted from the command's transfer to
the transfer of its beat 1. Tags are slot numbers and are not unique among
commands in flight, so the block matches read beats by order and checks the
tag (section 7.3).

2.3 Mesh-stop links
-------------------

Each request on ms_req is answered exactly once, a read on ms_rd and a write
on ms_wc, with the request's tag. Responses can return in any order, and the
block does not require the mesh stop's tags to be unique.

The k-th line taken on ms_wd belongs to the k-th write taken on ms_req. A line
is taken at the earliest at the edge after the edge that takes its request.
The mesh stop can present a line before its request is taken, and the block
then holds ms_wd_ready low. A write whose request waits for its pair does not
hold back the lines of later writes, because its line is parked in the pair
buffer (section 6).

ms_req_ready is high when CTRL.ENABLE is 1, the mclk domain is out of reset
and one of the 32 request trackers was free at the start of the previous
cycle and was not taken in it.

2.4 APB3
--------

The port is an APB3 slave. Every access that reaches the mclk side has wait
states, because it crosses to mclk and back. One that starts while the pclk
side sees the mclk domain in reset ends with PSLVERR in its first access
cycle. apb_pready rises within 16 pclk cycles of the later of the
access's setup phase and the end of the pclk reset, with mclk running, even
while mrst_n is asserted. apb_pslverr is valid only in the cycle in which
apb_pready is high. apb_prdata is valid in that cycle for a read that ends
without error.

While apb_psel is low, apb_prdata holds the result of the last access that
ended, or zero when none has ended since the pclk reset. The result is the
read data of a read that ended without error, and zero for a write or an
access that ended with PSLVERR. prst_n sets apb_prdata to zero at the third
pclk edge after its fall, and before that edge an access in flight can still
load it.

During an access apb_prdata holds that result or changes to zero or to the
read data of the access itself. The read data can appear some cycles before
apb_pready rises, and also in a read that then ends with PSLVERR because of a
channel reset. apb_prdata never carries any other value, in any cycle.


==============
3 Data formats
==============

3.1 Link beats
--------------

A subchannel burst is 16 DRAM beats of 40 bits from ten x4 devices, that is
80 bytes, and it crosses the link as two 320-bit link beats. The following
table gives the layout. Indices are b (DRAM beat within the link beat, 0 to
7), d (device, 0 to 9), q (DQ of the device, 0 to 3), k (symbol, 0 to 7) and
j = k mod 4.

================================ ==============================================
Item                             Place
================================ ==============================================
Link beat h (0 or 1)             DRAM beats 8h to 8h + 7
Bit 40b + 4d + q of link beat h  DQ q of device d in DRAM beat 8h + b
Symbol k of device d, bits 3:0   DQ 3:0 of device d in DRAM beat 2k
Symbol k of device d, bits 7:4   DQ 3:0 of device d in DRAM beat 2k + 1
Codeword k                       Symbol k of every device, device d at
                                 position d of the subchannel
Link beat 0                      Codewords 0 to 3, in DRAM beats 2j and 2j + 1
Link beat 1                      Codewords 4 to 7, likewise
================================ ==============================================

For example, symbol 5 of device 3 is in link beat 1, with bits 3:0 at link
bits 95:92 and bits 7:4 at link bits 135:132.

3.2 Lines
---------

A line is 64 bytes. Byte n of the line is bits 8n + 7 to 8n of ms_wd_data and
ms_rd_data. Byte 8k + d (d from 0 to 7) is symbol k of device d of the line's
subchannel, so devices 0 to 7 carry the line in both formats and devices 8 and
9 carry check symbols. For example, byte 43 is symbol 5 of device 3.

In the old format devices 8 and 9 of a subchannel carry the RS(10,8) check
symbols of that subchannel's codewords. In the lockstep format devices 8 and 9
of sc0 carry positions 8 and 9 of the RS(20,16) codewords, and devices 8 and 9
of sc1 carry positions 18 and 19. Both codes, their check symbols and the
poison pattern are defined in the specification, section 2.

3.3 Addresses and tags
----------------------

Line address A (ms_req_addr) maps to pair P = A[31:1] and half s = A[0]. The
west links always carry P on scN_cmd_addr.

=================== ===========================================================
Format of pair P    Where line (P, s) is stored
=================== ===========================================================
Old                 Subchannel s at address P, corrected by that subchannel's
                    own RS(10,8) codewords
Lockstep            Data bytes on subchannel s at address P, corrected by the
                    RS(20,16) codewords that span both subchannels
=================== ===========================================================

The tag of a west-link command is a pair buffer slot number. Commands made for
a mesh request carry the number of its tracker (0 to 31), and commands of the
migration engine carry 64 + P[5:0]. Tags 32 to 63 are not used. A write
command's tag is never returned.


==========
4 Requests
==========

4.1 Format of a pair
--------------------

The format of a pair follows MODE, CURSOR and ISSUE as the following table
gives. Pairs from CURSOR up to ISSUE are reserved by the migration engine and
are said to be locked.

=============== ============================= ================================
MODE            Pair P                        Format
=============== ============================= ================================
0 NORMAL        any                           Old
1 MIGRATE       P < CURSOR                    Lockstep
1 MIGRATE       CURSOR <= P < ISSUE           Locked
1 MIGRATE       P >= ISSUE                    Old
2 LOCKSTEP      any                           Lockstep
=============== ============================= ================================

A request's class (OLD, LOCKED or LS) is fixed at the edge that allocates it
to a tracker, from MODE and CURSOR before that edge and ISSUE after it. A
reservation at the same edge therefore counts as earlier than the request.
Allocation takes place one or more cycles after the edge that takes the
request on ms_req, in arrival order. An
OLD request stays in the old format for its whole life, even if the engine
reserves its pair later. A LOCKED request waits until CURSOR has passed its
pair and then runs in lockstep. The only other change of class is the release
of LOCKED requests to OLD after a tag-check failure (section 7.3).

4.2 Commands and responses
--------------------------

The following table gives what each request does on the west links and what
it returns, for a request to line (P, s). scS is the link of subchannel s, and
all commands of one request carry the same tag.

============== ========================================= ========================
Request        West links                                Response
============== ========================================= ========================
Read, OLD      Read of P on scS                          ms_rd with line (P, s),
                                                         RS(10,8) decoded
Read, LS       Reads of P on sc0 and sc1                 ms_rd with half s of the
                                                         pair, RS(20,16) decoded
Write, OLD     Write of P on scS, with the line and its  ms_wc once the command
               RS(10,8) check symbols in two beats       and both beats have been
                                                         taken
Write, LS      Reads of P on sc0 and sc1, then writes of ms_wc once both
               P on sc0 and sc1 with the new half s, the controllers have taken
               decoded half 1 - s and the RS(20,16)      the write command and
               check symbols                             both beats
LOCKED         Nothing until CURSOR > P, then as LS      As LS
============== ========================================= ========================

The write of an LS write is a read-modify-write of the pair. The migration
engine, while MODE is MIGRATE and CTRL.MIG_RUN is 1, reserves pairs in
ascending order from ISSUE, reads each in the old format from both
subchannels, and writes it back to both subchannels as a lockstep codeword.
It makes no response on the mesh-stop links.

4.3 Latency and throughput
--------------------------

The following table gives the figures that the testbench's workload run
measures, with their names as printed and their limits. Latency counts mclk
edges from the edge that takes the last read beat to the edge at which
ms_rd_valid is first high for that read, with no other response waiting for
ms_rd. A line that waits for other responses is not held to these limits.

=================================== ======= ===================================
FIGURE                              Limit   Measured over
=================================== ======= ===================================
``old_read_lines_per_cycle``        >= 1.0  A sustained stream of old-format
                                            reads to both halves, with a
                                            controller read round trip of at
                                            least 60 cycles
``lockstep_cycles_per_codeword``    <= 4.0  A sustained stream of lockstep
                                            reads, per lockstep codeword (one
                                            pair of eight RS(20,16) codewords)
``old_read_latency``                <= 6    Old-format read, from its beat 1
``lockstep_read_latency``           <= 14   Lockstep read, from beat 1 of the
                                            later of its two halves
=================================== ======= ===================================

Migration and read-modify-write move at most one pair every four cycles,
which is the rate of the pair buffer.


===========
5 Registers
===========

5.1 Register map
----------------

Every register is 32 bits at a word-aligned byte offset. Offsets that the
following table does not list read 0 and ignore writes without error. Bits
that a register does not define read 0 and ignore writes.

======= ============== ============ ============ =================================
Offset  Name           Access       Reset        Fields
======= ============== ============ ============ =================================
0x000   ID             RO           0x0DDC_0001  [31:0] block identifier
0x004   CTRL           RW           0x0000_0000  [0] ENABLE, [1] MIG_RUN
0x008   MODE           RW, guarded  0x0000_0000  [1:0] MODE
0x00C   FAIL_DEV       RW, guarded  0x0000_0000  [31] VALID, [4:0] DEV
0x010   CURSOR         RW, guarded  0x0000_0000  [30:0] CURSOR
0x014   PAIR_COUNT     RW, guarded  0x0000_0000  [31:0] PAIR_COUNT
0x018   ISSUE          RO           0x0000_0000  [30:0] ISSUE
0x01C   STATUS         RO           0x0000_0002  [0] MIG_BUSY,
                                                 [1] STOPPED_DRAINED,
                                                 [2] PROTO_ERR
0x020   IRQ_STATUS     W1C          0x0000_0000  [4:0] event bits
0x024   IRQ_ENABLE     RW           0x0000_0000  [4:0] enable of each bit
0x028   ERR_PAIR       RO           0x0000_0000  [30:0] latest poisoned pair
0x02C   CORR_COUNT     RO, WC       0x0000_0000  [31:0] corrected codewords
0x030   UNCORR_COUNT   RO, WC       0x0000_0000  [31:0] failed mesh reads
0x034   POISON_COUNT   RO, WC       0x0000_0000  [31:0] halves written poisoned
0x038   ERR_TAG        RO           0x0000_0000  [7:0] latest failed mesh tag
======= ============== ============ ============ =================================

RO registers ignore writes. W1C bits are cleared by writing 1. A write of any
value to an RO, WC register clears it.

5.2 Fields
----------

The fields have the following meaning.

======================= ======================================================
Field                   Meaning
======================= ======================================================
CTRL.ENABLE             1 lets ms_req take requests. Requests already taken
                        complete when it is cleared.
CTRL.MIG_RUN            1 lets the migration engine reserve pairs. Cleared by
                        the block when the migration completes and when a tag
                        check fails.
MODE                    0 NORMAL, 1 MIGRATE, 2 LOCKSTEP (section 4.1). Set to
                        2 by the block when the migration completes.
FAIL_DEV.VALID          1 when DEV names a failed device
FAIL_DEV.DEV            Position of the failed device, 10 x subchannel +
                        device (0 to 19). The old-format decoder of that
                        subchannel and the lockstep decoder treat it as an
                        erasure.
CURSOR                  First pair whose lockstep write-back has not been
                        taken by both controllers. A write sets ISSUE to the
                        same value.
PAIR_COUNT              Pairs 0 to PAIR_COUNT - 1 are migrated. It must cover
                        every pair that holds data, because every pair is
                        read in the lockstep format once MODE is 2. Values
                        above 0x7FFF_FFFF are not supported.
ISSUE                   Next pair that the migration engine will reserve
STATUS.MIG_BUSY         1 while any pair is reserved (ISSUE differs from
                        CURSOR) or the reads of discarded pairs are still
                        returning
STATUS.STOPPED_DRAINED  1 when CTRL.MIG_RUN and STATUS.MIG_BUSY are both 0
STATUS.PROTO_ERR        Copy of IRQ_STATUS bit 1
ERR_PAIR                Pair of the latest half written back poisoned
ERR_TAG                 Mesh tag of the latest ms_rd returned with status 1.
                        The pair of a failed read is not recorded, because the
                        requester holds the address of every read it issued.
======================= ======================================================

5.3 Write rules
---------------

MODE, FAIL_DEV, CURSOR and PAIR_COUNT are guarded. A write to them takes
effect only while STATUS.STOPPED_DRAINED is 1. A refused write ends with
apb_pslverr and changes nothing, not even the other fields of its register.
The following table lists every write that is refused.

=============== ==============================================================
Register        Write refused with PSLVERR when
=============== ==============================================================
MODE            STATUS.STOPPED_DRAINED is 0, the value is 3, or the value is
                1 or 2 while FAIL_DEV.VALID is 0
FAIL_DEV        STATUS.STOPPED_DRAINED is 0, VALID is 1 with DEV above 19, or
                VALID is 0 while MODE is 1 or 2
CURSOR          STATUS.STOPPED_DRAINED is 0
PAIR_COUNT      STATUS.STOPPED_DRAINED is 0
CTRL            MIG_RUN is 1 while MODE is not 1
any offset      The pclk side sees the mclk domain in reset (section 8.3)
=============== ==============================================================

A read ends with PSLVERR only while the pclk side sees the mclk domain in
reset.

When an event of the block and a write meet in the same mclk cycle, the
outcome is as follows:

* an event that clears CTRL.MIG_RUN wins over a write of CTRL,
* an event that sets an IRQ_STATUS bit wins over a write that clears it,
* a write that clears a counter keeps the events of its own cycle, so the
  counter then holds their count.

5.4 Events and interrupts
-------------------------

The following table gives what each event records. Counters saturate at
0xFFFF_FFFF.

===================================== ============= ============== ==========
Event                                 IRQ_STATUS    Counter        Recorded
===================================== ============= ============== ==========
The migration completes               [0] MIG_DONE  ---            ---
A tag check fails (section 7.3)       [1] PROTO_ERR ---            ---
A half is written back poisoned, by   [2] POISON    POISON_COUNT   ERR_PAIR
migration or read-modify-write                      + 1 per half
ms_rd returns status 1, for any       [3] UNCORR    UNCORR_COUNT   ERR_TAG
reason                                              + 1
A codeword is corrected               [4] CORR      CORR_COUNT     ---
                                                    + 1 each
===================================== ============= ============== ==========

A codeword counts as corrected when a decoder whose result is used (mesh read,
read-modify-write or migration read) changed at least one of its symbols and
marked neither half uncorrectable or poisoned. An erasure that reads back
wrong is therefore counted on every read.

A POISON event is recorded when the half's write-back starts, before its
commands reach the links.

apb_irq is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. It
follows a change of either within 4 pclk cycles, so it can stay high for up to
4 pclk cycles after the access that clears the last enabled bit has ended.

5.5 Migration sequence
----------------------

Firmware starts a migration with these writes, in order:

1. FAIL_DEV with VALID 1 and the failed position.
2. PAIR_COUNT with the number of pairs in use, and CURSOR with the first pair
   to migrate, normally 0.
3. MODE with 1 (MIGRATE).
4. CTRL with ENABLE 1 and MIG_RUN 1.

The migration completes at the first edge at which MODE is 1, CTRL.MIG_RUN is
1, no pair is reserved or draining, and CURSOR is at least PAIR_COUNT. At that
edge MODE becomes 2, CTRL.MIG_RUN clears and IRQ_STATUS.MIG_DONE sets. A
migration that has not started or has been stopped therefore never completes,
whatever the values of CURSOR and PAIR_COUNT.

Clearing CTRL.MIG_RUN stops new reservations, and the reserved pairs are
written back as usual. STATUS.STOPPED_DRAINED rises when the last of them has
been taken by both controllers. Setting MIG_RUN again resumes from
CURSOR = ISSUE. After a tag-check failure MIG_RUN is already 0, and firmware
waits for STOPPED_DRAINED, clears IRQ_STATUS.PROTO_ERR and resumes.


=====================
6 Where requests meet
=====================

The following table gives the outcome wherever requests, the migration
engine or responses can meet on one address or resource. "Arrival order" is
the order in which ms_req takes the requests. A write counts as applied when
it completes with ms_wc status 0.

+------------------------------+-----------------------------------------------+
| Case                         | Outcome                                       |
+==============================+===============================================+
| Requests to one line         | They take effect in arrival order. A read     |
|                              | returns the line with every earlier write     |
|                              | applied and no later one. The responses can   |
|                              | return in any order.                          |
+------------------------------+-----------------------------------------------+
| Requests to the two lines of | As for one line. Requests to one pair take    |
| one pair (both halves)       | effect in arrival order, whatever their       |
|                              | halves.                                       |
+------------------------------+-----------------------------------------------+
| Requests to different pairs  | No order is kept between them. The oldest     |
|                              | request that can issue goes first, so one     |
|                              | that waits for its pair, its format or a link |
|                              | lets younger requests to other pairs pass.    |
|                              | Their responses return in any order.          |
+------------------------------+-----------------------------------------------+
| Lockstep writes to both      | The second read-modify-write reads the pair   |
| halves of a pair, back to    | only after the first one's write-back has     |
| back                         | been taken by both controllers, so both lines |
|                              | keep their new data.                          |
+------------------------------+-----------------------------------------------+
| Request to the pair that the | Allocated before the reserving edge: OLD. It  |
| engine reserves (at ISSUE)   | issues before the engine reads the pair, so a |
|                              | write is part of the migrated pair. Allocated |
|                              | at or after that edge: LOCKED.                |
+------------------------------+-----------------------------------------------+
| Request to a locked pair     | LOCKED. It waits until CURSOR passes the pair |
| (CURSOR <= P < ISSUE)        | and then runs in lockstep. New requests never |
|                              | delay the engine.                             |
+------------------------------+-----------------------------------------------+
| Request to a pair with a     | Waits until the write-back of the             |
| read-modify-write in         | read-modify-write has been taken by both      |
| progress                     | controllers, then issues.                     |
+------------------------------+-----------------------------------------------+
| Write lines on ms_wd         | Taken strictly in the order of the writes on  |
|                              | ms_req. A write that waits for its pair has   |
|                              | its line parked, and later lines keep moving. |
+------------------------------+-----------------------------------------------+
| Write beats on scN_wd        | In write-command order on each link, beat 0   |
|                              | then beat 1.                                  |
+------------------------------+-----------------------------------------------+
| The two subchannels          | Old-format commands on sc0 and sc1 are        |
|                              | independent, and their order across the links |
|                              | is free. Lockstep reads and write-backs go to |
|                              | both links, and lockstep commands appear in   |
|                              | the same order on both. Migration write-backs |
|                              | appear in pair order on each link.            |
+------------------------------+-----------------------------------------------+
| Commands of different        | The order is free. When a migration read and  |
| sources on one link          | a mesh request are both ready, the block      |
|                              | alternates between them, and it alternates    |
|                              | likewise between a migration write-back and a |
|                              | buffer write of a mesh request, so that       |
|                              | neither the migration nor the mesh traffic    |
|                              | waits without bound.                          |
+------------------------------+-----------------------------------------------+
| Lockstep halves from the two | Each port holds one lockstep half until its   |
| links                        | partner from the other link has arrived. A    |
|                              | further lockstep half on the same link waits  |
|                              | in the port, which then holds scN_rd_ready    |
|                              | low. Lockstep mesh reads and                  |
|                              | read-modify-write reads are decoded in the    |
|                              | order of their commands.                      |
+------------------------------+-----------------------------------------------+
| Read lines in a port         | Each port holds two read lines. They fill in  |
|                              | the order of their reads and free             |
|                              | independently, each kind oldest first. A      |
|                              | complete migration half moves into the port's |
|                              | migration hold, or its spare while the hold   |
|                              | is busy, so an old-format line behind it      |
|                              | leaves as soon as it is complete. The         |
|                              | old-format read latency limit of section 4.3  |
|                              | applies during a migration too (design        |
|                              | review, T2). A port holds at most two         |
|                              | migration halves in its slots, hold and       |
|                              | spare. A migration burst that finds no room   |
|                              | waits in the port register and holds          |
|                              | scN_rd_ready low, so returns that a           |
|                              | controller holds back and then sends in a     |
|                              | burst keep the limit (design review, F1).     |
+------------------------------+-----------------------------------------------+
| Pair buffer banks            | Each bank takes one access a cycle. The reads |
|                              | of a buffer write go first, then the partner  |
|                              | half of a read-modify-write. Migration halves |
|                              | and parked lines alternate, except that       |
|                              | migration goes first while a second half      |
|                              | waits in its port. The order changes only     |
|                              | latency.                                      |
+------------------------------+-----------------------------------------------+
| ms_rd                        | Lines from the sc0 decoders, the sc1 decoders |
|                              | and the lockstep codec can be ready in one    |
|                              | cycle. One line a cycle leaves, no line is    |
|                              | dropped, and the order among them is free.    |
|                              | The latency limits of section 4.3 hold        |
|                              | without such contention.                      |
+------------------------------+-----------------------------------------------+
| ms_wc                        | Up to three completions can be decided in one |
|                              | cycle: old-format writes on either link,      |
|                              | read-modify-writes and a failed               |
|                              | read-modify-write (status 1). They are queued |
|                              | and leave one a cycle, in a free order.       |
+------------------------------+-----------------------------------------------+
| Register write with requests | A request's class is fixed when it is         |
| in flight                    | allocated to a tracker (section 4.1).         |
|                              | FAIL_DEV is applied when the data is decoded. |
|                              | Firmware should change MODE and FAIL_DEV with |
|                              | no request in flight.                         |
+------------------------------+-----------------------------------------------+
| Migration completes with     | Requests allocated after the completing edge  |
| requests in flight           | are LS. A request allocated at that edge is   |
|                              | LS when its pair is below CURSOR and OLD      |
|                              | otherwise, which can happen only for a pair   |
|                              | at or above PAIR_COUNT. Requests allocated    |
|                              | earlier keep their class.                     |
+------------------------------+-----------------------------------------------+
| Tag mismatch                 | Section 7.3                                   |
+------------------------------+-----------------------------------------------+
| Uncorrectable and poisoned   | Section 7.2                                   |
| pairs                        |                                               |
+------------------------------+-----------------------------------------------+


========
7 Errors
========

7.1 Uncorrectable lines
-----------------------

A mesh read whose line cannot be corrected returns ms_rd status 1, and its
data is unspecified. An old-format line is uncorrectable when any of its eight
RS(10,8) codewords is. A lockstep half is uncorrectable when any of its eight
RS(20,16) codewords marks that half uncorrectable or poisoned. The decoding
rules are given in the specification, section 3.

7.2 Poisoned halves
-------------------

A half that cannot be decoded is never written back as good data. It is
written back poisoned, in a form that every later lockstep decode reports as
failed, even with one more device error besides the failed device, while the
other half of the pair stays readable. The following table gives each case.

+----------------------------------+-----------------------+--------------------+
| Case                             | Written back          | Response           |
+==================================+=======================+====================+
| Migration, one half uncorrectable| That half poisoned,   | None               |
| in the old format                | the other half good   |                    |
+----------------------------------+-----------------------+--------------------+
| Migration, both halves           | Both halves poisoned  | None               |
| uncorrectable                    |                       |                    |
+----------------------------------+-----------------------+--------------------+
| Lockstep read of a poisoned or   | ---                   | ms_rd status 1     |
| uncorrectable half               |                       |                    |
+----------------------------------+-----------------------+--------------------+
| Lockstep read of the good half   | ---                   | ms_rd status 0     |
| of a poisoned pair               |                       | with the line      |
+----------------------------------+-----------------------+--------------------+
| Write to half s, partner half    | Half s good, partner  | ms_wc status 0     |
| uncorrectable or poisoned        | half poisoned         |                    |
+----------------------------------+-----------------------+--------------------+
| Write to a poisoned half s,      | Both halves good      | ms_wc status 0     |
| partner half good                |                       |                    |
+----------------------------------+-----------------------+--------------------+

Every half written poisoned, including one written poisoned again by a
read-modify-write, records a POISON event (section 5.4). A full-line write
therefore always succeeds, and it repairs its own half.

7.3 Tag check
-------------

Each link keeps the reads in flight in command order. The beats on scN_rd are
taken two at a time as the burst of the oldest read in flight, which leaves
the list after its beat 1 whatever the tags. When the tag of either beat
differs from the read's tag, the read fails once and both beats are
discarded. A beat that arrives with no read in flight is discarded and counts
as a failure with no read to answer. A beat's tag is checked when the beat
leaves the port register, so the failure of a beat that waits there is
recorded when it moves on.

Every failure sets IRQ_STATUS.PROTO_ERR and clears CTRL.MIG_RUN. The failed
read is answered as the following table gives.

+-----------------------------+------------------------------------------------+
| Failed read                 | Outcome                                        |
+=============================+================================================+
| Old-format mesh read        | ms_rd status 1                                 |
+-----------------------------+------------------------------------------------+
| Lockstep mesh read (either  | ms_rd status 1, once                           |
| half)                       |                                                |
+-----------------------------+------------------------------------------------+
| Read of a read-modify-write | ms_wc status 1, and nothing is written         |
+-----------------------------+------------------------------------------------+
| Migration read of pair Q    | Q and every later reserved pair are discarded  |
|                             | unwritten. Their reads still in flight are     |
|                             | drained and their data dropped. ISSUE returns  |
|                             | to Q. LOCKED requests to the discarded pairs   |
|                             | become OLD and run in the old format. Pairs    |
|                             | below Q are written back as usual, so CURSOR   |
|                             | ends at Q.                                     |
+-----------------------------+------------------------------------------------+

When migration reads fail on both links in one cycle, Q is the lower of the
two pairs. Memory is never written with data from a failed read. A failed mesh read
counts as UNCORR like any ms_rd with status 1. If the controller never returns
the drained reads, STATUS.MIG_BUSY stays 1 and only mrst_n recovers the
channel.


========
8 Resets
========

8.1 Reset timing
----------------

Each clock domain has its own reset pin and reset synchronizer. A domain is
in reset from the fall of its pin until the fourth rising edge of its clock
that samples the pin high. Its ready and valid outputs are low throughout,
from the fall of the pin itself with no clock edge needed. Its other
registers take their reset values at the third clock edge after the pin
falls. No transfer takes place before the fifth rising edge that samples the
pin high. In test mode the clock is tclk and the handshakes follow the
synchronizer as the registers do, so ready and valid are low from the second
tclk edge after the pin falls until the fourth that samples it high.

The minimum lengths are given in the following table. They cover the
synchronizers of both domains and one full handshake of the APB crossing.

========= ============================================== =====================
Reset     Minimum time low                               Clocks running
========= ============================================== =====================
mrst_n    16 mclk cycles and 2 pclk periods, the longer  mclk and pclk
prst_n    2 pclk periods                                 pclk
========= ============================================== =====================

8.2 What each reset clears
--------------------------

The following table gives the state that each reset clears and keeps.

========= ======================================== ============================
Reset     Clears                                   Keeps
========= ======================================== ============================
mrst_n    Every mclk register: trackers, reads in  SRAM contents, which are
          flight, write-order queue, pair buffer   never read after reset
          slots, codec pipelines, port buffers,    because every slot is empty.
          the mclk side of the APB crossing, and   The pclk side of the APB
          every register, configuration included   crossing.
prst_n    The pclk side of the APB crossing:       Every mclk register,
          request, held address and data,          traffic and configuration.
          synchronizers, response                  A register write whose
                                                   request had reached mclk is
                                                   performed whole, any other
                                                   not at all.
========= ======================================== ============================

mrst_n is the channel reset. It also resets both controllers and the
channel's mesh-stop trackers, and memory contents are not kept across it
(integration notes, section 2). After it the block is in MODE NORMAL with
CURSOR 0, and firmware restores the configuration.

8.3 Ports during and after each reset
-------------------------------------

The following table gives what each port shows. Addresses, data, tags and
status are unspecified while their valid is low.

+----------------+----------------------------+-------------------------------+
| Ports          | mrst_n asserted            | After mrst_n                  |
+================+============================+===============================+
| scN_cmd_valid, | Low                        | Low until the block issues a  |
| scN_wd_valid   |                            | command                       |
+----------------+----------------------------+-------------------------------+
| scN_rd_ready   | Low                        | High within 2 cycles after    |
|                |                            | the domain leaves reset       |
+----------------+----------------------------+-------------------------------+
| ms_req_ready   | Low                        | Low until CTRL.ENABLE is      |
|                |                            | written 1                     |
+----------------+----------------------------+-------------------------------+
| ms_wd_ready    | Low                        | Low until a write is taken    |
+----------------+----------------------------+-------------------------------+
| ms_rd_valid,   | Low                        | No response for any request   |
| ms_wc_valid    |                            | taken before the reset        |
+----------------+----------------------------+-------------------------------+
| APB            | Every access in flight or  | An access whose setup phase   |
|                | started while the pclk     | begins 5 or more pclk cycles  |
|                | side sees the reset ends   | after mrst_n rises completes  |
|                | with PSLVERR. A write so   | normally. One that begins     |
|                | ended has no effect after  | earlier ends either normally  |
|                | the reset.                 | or with PSLVERR.              |
+----------------+----------------------------+-------------------------------+
| apb_irq        | Falls within 4 pclk cycles | Follows the registers, which  |
|                |                            | are reset                     |
+----------------+----------------------------+-------------------------------+

prst_n alone leaves the mclk ports and traffic untouched. The APB ports show
the following.

+----------------+----------------------------+-------------------------------+
| Ports          | prst_n asserted            | After prst_n                  |
+================+============================+===============================+
| apb_pready,    | Low                        | An access started during the  |
| apb_pslverr    |                            | reset or after it is held     |
|                |                            | with apb_pready low until the |
|                |                            | pclk side is ready, and then  |
|                |                            | completes normally            |
+----------------+----------------------------+-------------------------------+
| apb_irq        | Low from the third pclk    | Follows IRQ_STATUS and        |
|                | edge after prst_n falls    | IRQ_ENABLE again within 8     |
|                |                            | pclk cycles after prst_n      |
|                |                            | rises                         |
+----------------+----------------------------+-------------------------------+

A write that ended with PSLVERR is never performed later. After either reset
the mclk side takes no request that was raised before the reset, because it
ignores its request synchronizer for three mclk cycles after leaving reset
and then waits to see the request low once.

8.4 Both resets
---------------

mrst_n and prst_n can overlap in any way and be released in any order, as
long as each meets its own minimum. Everything that either clears is then
cleared. An access whose setup phase begins 5 or more pclk cycles after the
later of the two releases completes normally.


===========
9 Test mode
===========

With test_mode 1, tclk drives both clock trees, and it also clocks the
reset synchronizers, so each reset pin reaches its domain as section 8.1
gives for test mode. With scan_en 1 the 24 scan chains shift from scan_in to
scan_out on tclk. The mesh-stop, subchannel and APB ports are not specified
in test mode beyond their reset behaviour, and test_mode must be 0 in
functional operation. The chains are described in the integration notes,
section 5.
