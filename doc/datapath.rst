###################
Dorab-DDC data path
###################

The data path moves lines and link beats between the subchannel links on the
west edge, the pair buffer and the mesh-stop links on the east edge. It
consists of two subchannel ports (``sc_port``), the pair buffer
(``pair_buf``), the mesh port (``mesh_port``) and the response mux
(``resp_mux``). The sequencer decides every command and every move of a line,
and the codecs transform the data. Every output of these units comes from a
register, apart from the reset gating of ready and valid.


=================
1 Subchannel port
=================

1.1 Structure
-------------

Each port serves one subchannel link and holds the queues in the following
table.

======================= ======== ======== ===================================
Queue                   Entries  Bits     Content
======================= ======== ======== ===================================
Command register        1        50       The sequencer's command of the
                                          cycle, with its read metadata
Command queue           4        50       Write, pair, tag, and a read's
                                          kind, half and mesh tag; head
                                          drives scN_cmd
Expected-tag FIFO       64       18       Kind, half, mesh tag and tag of
                                          every read in flight
Read skid               2        327      Port register and one skid entry
Line slots              2        512      Decoded old-format lines and
                                          migration halves, with mesh tag
                                          and status
Migration hold          1        521      Migration half offered to the bank,
                                          row 0 in the low register
Migration spare         1        521      Next migration half for the hold
Write-data stage        1        321      Pushed row or lockstep beat, before
                                          the encoders
Write-data queue        4        320      Encoded beats, head drives scN_wd
Write queue             8        7        Tag of every write not yet done
======================= ======== ======== ===================================

The sequencer's command is registered once in the port before it fans out to
the command queue and the write queue, so a command reaches them one cycle
after it is granted. A read enters the expected-tag FIFO at the edge after its
command transfers on scN_cmd. A register follows the read at the head of the
command queue, and a flop of the transfer pushes it, so scN_cmd_ready drives
only that flop. Each queue has a register as its
head, so that the link outputs come straight from flops, and each of its
entries is behind its own clock gate. The sequencer holds a credit counter
for the command queue, the write-data queue and the expected-tag FIFO, takes
a credit when it grants a command or a beat, and each port returns a credit
when an entry leaves. A beat's credit returns three cycles after it was
pushed, so four write-data entries hold a stream of direct writes to one
link at one write every two cycles, the link rate. A storage entry of a queue is written on every push that finds it at the write
pointer, even when the push goes to the head, so that its clock gate does not
depend on the pop of the same cycle.

1.2 Read path
-------------

A read beat is taken into the port register when the skid entry is empty, and
scN_rd_ready is the inverted valid bit of the skid entry. The beat is then
checked against the head of the expected-tag FIFO and goes one of two ways by
the kind of the head:

* An old-format mesh read or a migration read goes through the four RS(10,8)
  decoders, one codeword each. The decoded row lands in a line slot two cycles
  later.
* A lockstep mesh read or a read-modify-write read goes to the lockstep codec
  unchanged, with the head's metadata, when the codec is ready for that port.

Beat 0 of an old-format burst is launched into the decoders only when a line
slot is free or the response mux takes a line in the same cycle. A slot
freed by the pair buffer's take of a migration half counts from the next
cycle, because that take is decided at the far end of the strip. Beat 1
always follows, because its slot is already held.

Beat 0 of a migration burst also needs room for its half in the migration
hold or the spare. The port counts the migration halves in its slots, hold
and spare, and launches a migration burst only while fewer than two are
there. Otherwise the burst waits in the port register and the skid entry,
which holds scN_rd_ready low, so the reads behind it stay on the link and
the latency of an old-format read starts only when its beats are taken. The
count falls in the cycle after the bank takes the last row of the hold. A
complete migration half therefore always moves into the hold or the spare
in the cycle after it is complete, and never holds a line slot while its
bank is busy (design review, F1).

The slots fill in the order they were taken but free independently, and
each kind leaves oldest first. A complete migration half moves out of its
slot into the migration hold, or into the spare while the hold is busy, so
an old-format line behind it goes to the response mux as soon as it is
complete and old-format reads keep both slots while the bank is busy. The
hold offers row 0 from its low register and moves row 1 down when row 0 is
taken, so the bank takes every row from a flop, and it takes the next half
(the spare first) in the cycle in which its last row is taken. The slot
that each kind offers is registered from the next state of the slots,
because it selects a 512-bit line. A port therefore never drops a
decoded row, and a response mux that is busy stalls the port through the skid
entry.

The following table gives the stages of an old-format read from edge t, the
edge that takes beat 1 into the port register.

====== ============================================ ===================
Edge   Stage                                        Register
====== ============================================ ===================
t      Port register, tag check                     ``sc_port``
t + 1  Syndromes                                    ``rs10_dec``
t + 2  Locate and correct                           ``rs10_dec``
t + 3  Line slot, both rows and status              ``sc_port``
t + 4  Response register, ms_rd_valid high          ``resp_mux``
====== ============================================ ===================

A lockstep half leaves the port register into the codec at edge t + 1, and
the codec's output goes straight into the response register, so the port and
the response mux add two stages to the codec's own.

1.3 Tag check
-------------

Every beat is compared with the tag of the head of the expected-tag FIFO. The
two beats of a burst always count as the burst of the head, whatever their
tags, and the head leaves the FIFO after beat 1. A burst with a wrong tag on
either beat fails the head once. Its data is not used: an old-format line
returns status 1, a lockstep half enters the codec marked bad, and a
migration half is reported failed to the sequencer with its pair when beat 1
is taken, which starts the discard at once. A beat that arrives with the FIFO
empty is dropped. Each of these raises PROTO_ERR.

1.4 Write path
--------------

A beat enters the write-data stage from one of three sources, and the
sequencer chooses the source in every cycle in which it pushes a beat. A row
is encoded as it leaves the stage for the write-data queue, one cycle after
the push.

============== ======================================= =====================
Source         Data                                    Encoding
============== ======================================= =====================
Mesh line      Row of a line entry in the mesh port    RS(10,8), four
                                                       ``rs10_enc`` after
                                                       the stage
Bank row       Staging row of the port's own bank      RS(10,8), the same
                                                       encoders
Encoder beat   Link beat from ``ls_encoder``           Lockstep, as given
============== ======================================= =====================

A write is done when its command and both of its beats have been taken. The
link may take either first, so the port counts taken write commands and taken
beat-1 transfers, and reports the tag of the oldest write (``wr_done``) when
both counts are above zero. A beat is presented whether or not its command
has been taken.


=============
2 Pair buffer
=============

2.1 Banks
---------

Bank s holds half s of every pair in four 256x64 SRAMs side by side, so one
bank row is 256 bits (four codewords of data). Slot p uses rows 2p and
2p + 1. Every SRAM input (ce, we, address, data) comes from a register of
the bank, and the read data is taken in the cycle after the read, the only
cycle in which the macro holds it.

2.2 Arbitration
---------------

Each bank takes one access a cycle. The requesters are served in the
following order.

======== ============================= =======================================
Order    Requester                     Reason
======== ============================= =======================================
1        Buffer write unit read        Fixed latency to the ports
2        Partner half from the codec   The codec has no ready
3        Migration half and parked     Alternate, so neither waits for the
         line                          other. Migration goes first while a
                                       second half waits in its port, where
                                       it can hold up old-format reads.
======== ============================= =======================================

Every select of a bank's write data is a flop of that bank. In each cycle a
bank decides, from the requests as they stand, which source its write data
will come from in the next cycle (row 0 or 1 of the partner half, the
migration half or the parked line), and registers the choice one-hot. The
ports' holds and the mesh port's line entries sit in the middle of the
strip, so each bank also keeps its own copy of their requests. A port shows
the bank the next half for its hold, and the bank's copy follows the hold's
next state exactly. A parked line is seen one cycle late. The mesh port
holds it until it is taken and moves from row 0 to row 1 of the same entry,
so the copy is exact except in the cycle after a last row, which the bank
masks, and two parked lines leave one idle cycle between them. The holds
and the mesh port present the offered row from a register whose input
select comes from flops, so no select at a source lies on a path into a
bank.

A migration half that failed its tag check is dropped without an access. The
partner half of a read-modify-write is held in one 512-bit capture register
and written in the next two free bank cycles. The sequencer starts the
buffer write unit only on banks that had no write waiting in the previous
cycle (``bwu_ready``, registered in the sequencer), which keeps the writes
moving. A start granted in the cycle in which a partner half arrives reads
the bank in two of the next four cycles, so the half is written by the fourth
cycle. With two lanes the codec finishes a pair at most every four cycles,
so the capture register is free again before the next half arrives. Three
lanes (a pair every three cycles) would need the start held off one cycle
earlier, so the top level refuses every lane count but two at elaboration.

2.3 Buffer write unit
---------------------

Write-backs and parked old-format writes are read from the pair buffer by
the buffer write unit, whose timing is fixed from its start S so that the
sequencer can reserve each port's write slots in advance. The pair buffer
registers the start, so its first read is at S + 1 and the bank arbitration
starts from flops. The encoder takes a row pair every other cycle, so a
lockstep write-back reads its second row two cycles after the first. The
following table gives both kinds, with the beats and commands as the
sequencer pushes them into the ports.

======================= ==================== ==================== ==========
Kind                    Bank reads           Beats at the port    Command
======================= ==================== ==================== ==========
Lockstep write-back     Both banks, S + 1    S + 6 and S + 8      S + 6
                        and S + 3            (encoder output)
Parked old-format write Bank s, S + 1 and    S + 4 and S + 5      S + 4
                        S + 2                (staging row)
======================= ==================== ==================== ==========

The SRAM outputs of a lockstep read feed the encoder directly at S + 3 and
S + 5, and the encoder's output is valid three cycles later. An old-format
row is taken into the bank's staging row and encoded by the port's own
encoders. Starts are at least four cycles apart.


===========
3 Mesh port
===========

3.1 Requests
------------

A request is taken into one request register and allocated to a tracker in
the next cycle that starts with a free tracker. ms_req_ready is high when
CTRL.ENABLE is 1, the block is out of reset and a tracker was free at the
start of the previous cycle and not allocated in it. The room flag is a
register of the tracker table, so ms_req_ready comes from flops. A tracker
that it counts is still free, so the request register is then either empty
or allocated in the same cycle, and it can always take the request. The
register keeps the 32-way pair compare of the allocation off the east
inputs.

3.2 Write lines
---------------

Two line entries take ms_wd lines in write order. A line is taken only for a
write already taken on ms_req, and ms_wd_ready is a register computed from
the entries that are free at the end of the cycle and the count of writes
still waiting for their line. One entry parks at a time, in the order the
entries started parking, so a single row path feeds both banks and the
request that a bank saw in the previous cycle is still the one presented. The oldest undecided entry belongs to the head
of the write-order queue, and the sequencer decides it in one of two ways.

============ =============================================================
Decision     Data movement
============ =============================================================
Direct       Row 0 goes to the port in the grant cycle and row 1 in the
             next, through the port's encoders. The entry is free after
             the second cycle.
Park         Both rows are written to the tracker's slot in the bank of
             the line's half, through the bank arbitration. The sequencer
             is told when the second row is written.
============ =============================================================

An entry is busy from the edge that takes its line until the end of its
second direct cycle. The sequencer picks a direct write from the eligibility
of the previous cycle and issues it in the cycle after the pick, and only the
head of the write order can go direct, so old-format writes to distinct pairs
leave one every two cycles, also when they all go to one subchannel (section
1.1).


==============
4 Response mux
==============

The response mux returns one line a cycle on ms_rd from three sources, the
line slots of both ports and the lockstep codec. The codec has no ready and
always wins. The ports alternate and each keeps its line in its slot until it
is taken. A returned line carries no pair. A line returned with status 1 has
its mesh tag recorded in ERR_TAG. The lockstep codec's output of a read-modify-write goes to the
pair buffer instead.

Write completions come from both ports' old-format writes and from the
sequencer's read-modify-writes, up to three in one cycle. They are registered
on entry, because they are decided in the tracker table from the ports'
write acceptance, then enter a 16-entry queue and leave on ms_wc one a cycle. A completion is produced only
once the link has taken a write's command and both beats, and the
write-data and command credits of each port bound how many can be produced
ahead of the queue, so the queue cannot overflow.


=========================
5 Latency and throughput
=========================

The following table gives the latencies and rates of the data path by
design, counted in mclk edges.

========================================= ====================================
Figure                                    Value
========================================= ====================================
Old-format read, beat 1 to ms_rd_valid    High after edge t + 4, taken by
                                          the mesh stop at edge t + 5
                                          (limit 6)
Lockstep read, beat 1 of the later half   Codec latency plus 2 edges
to ms_rd_valid                            (limit 14)
Old-format read rate                      One line every two cycles per port,
                                          one line a cycle for both
Old-format write rate on ms_wd            One line every two cycles to
                                          distinct pairs, on one subchannel
                                          or both
Lockstep read rate                        One pair every ceil(8 / LANES)
                                          cycles, set by the codec
Migration and read-modify-write           At most one pair every four
                                          cycles, set by the banks and the
                                          encoder
========================================= ====================================

The corrected-codeword and poison events are registered once at the top level
before they reach the register file, and each port registers its protocol
errors. CORR_COUNT, POISON_COUNT, ERR_PAIR and IRQ_STATUS bits 1, 2 and 4
therefore change two edges after the event instead of one. The uncorrectable
event is already taken from the ms_rd registers and is not delayed.


=========
6 Resets
=========

Every control register resets synchronously on the mclk reset, and every
clock-gate enable is ORed with it, so gated registers reset too. The ready
and valid outputs of the links (scN_cmd_valid, scN_wd_valid, scN_rd_ready,
ms_req_ready, ms_wd_ready, ms_rd_valid, ms_wc_valid) are ANDed with both
outputs of the mclk reset synchronizer, so they fall as soon as mrst_n falls
and stay low until the synchronous reset has ended. scan_out is tied low in
the RTL, and the flow stitches the chains.


==============================
7 Choices beyond the interface
==============================

The following table lists what the data path decides where the interface
document leaves a choice, with the reason.

================================ =============================================
Choice                           Reason
================================ =============================================
One request register before      The class and same-pair compares take more
allocation                       than the east input budget leaves
Line entries in front of the     ms_wd_ready cannot depend on ms_wd_valid in
direct and park decisions        the same cycle within the east budgets
Write beats presented before the A controller may wait for data before it
command is taken                 takes a write command
Tag mismatch counts as a beat    Keeps the bursts of later reads aligned, so
of the head                      one wrong tag fails exactly one read
Corrected codewords counted from Matches the rule that only used results
lines returned without a tag     count, because a line with a failed beat
failure and from migration pairs and a drained or discarded half are never
when their write-back starts     used
================================ =============================================


=====================
8 Control smoke bench
=====================

A short bench of the whole block (``tests/unit/ctrl``) drives the mesh-stop
and subchannel links with simple models. Each controller model executes
commands in order and returns reads 60 cycles after it takes them. The bench
checks every response against the lines written and runs old-format traffic,
a migration of sixteen pairs with mesh traffic and one migration burst with a
wrong tag, lockstep reads and read-modify-writes with stalling links, and a
failed lockstep read and read-modify-write. A second bench checks one port on
its own, with every old-format decode record of the project's vectors, and a
third, under Icarus, checks that no link handshake is unknown
after reset. The figures it prints are given in the following table, with
latencies counted from the edge that takes beat 1 to the edge that takes the
line.

=================================== ============================== ==========
Figure                              Result                         Limit
=================================== ============================== ==========
Old-format read latency             5 edges                        6
Lockstep read latency (two lanes)   11 edges                       14
Old-format read stream              128 lines in 132 cycles        ---
Old-format write stream             64 lines in 127 cycles         ---
Lockstep read stream (two lanes)    64 pairs in 253 cycles         4 per pair
=================================== ============================== ==========

The bench is not the block's testbench. It has no controller reordering,
runs with two lanes only, and does not measure the migration rate.
