=========================================
Sequencer: trackers, migration and issue
=========================================

1 Design
========

The sequencer (``seq``) accepts mesh requests, decides the format of every
access from the migration pointers, and issues every command on both
subchannel links. It contains three parts. The tracker table (``trk_table``)
holds up to 32 mesh requests and keeps requests to one pair in arrival order.
The migration engine (``mig_engine``) reserves pairs, reads them in the old
format and writes them back in lockstep. The command scheduler
(``cmd_sched``) picks at most one command per port per cycle from write-backs,
tracker requests and migration reads.

Every decision in a cycle is taken from registered state. The few places where
a value of the current cycle is used are listed in section 9, and nothing else
bypasses a register. The ordering rules were model-checked in Murphi before
the RTL was written (section 10).

2 Pair formats and pointers
===========================

In MODE MIGRATE the engine keeps the pointers below. Pairs below CURSOR are
lockstep, pairs from CURSOR up to ISSUE are locked, and pairs at or above
ISSUE are in the old format. In MODE NORMAL every pair is old format and in
MODE LOCKSTEP every pair is lockstep, and the pointers are not used.

The pointers are given in the following table. Every pointer is a pair
number, and they are ordered CURSOR <= WB <= MR <= ISSUE <= DW. DW is above
ISSUE only during a discard walk (section 6.6).

========== ======= =============================================================
Pointer    Width   Meaning
========== ======= =============================================================
CURSOR     31      First pair whose write-back has not been accepted by both
                   controllers (register CURSOR)
WB         31      Next pair whose write-back starts
MR         31      Next pair whose migration reads issue
ISSUE      31      Next pair to be reserved (register ISSUE)
DW         31      Discard walk pointer, equal to ISSUE outside a walk
========== ======= =============================================================

At most 64 pairs are reserved at once (ISSUE - CURSOR <= 64). Pair P then owns
migration slot 64 + P[5:0], because the low six bits of the reserved pairs are
all different. The pair buffer slots are used as follows.

=========== ==================================================================
Slot        Owner
=========== ==================================================================
0 to 31     Tracker with the same number
32 to 63    Not used
64 to 127   Reserved pair P with P[5:0] = slot - 64
=========== ==================================================================

A slot has exactly one owner. A tracker slot is owned from allocation until
the tracker is freed, and a migration slot from reservation until CURSOR
passes the pair or the pair is discarded. The west-link tag of a command is
its slot number. Reads free their tracker at issue, so a tracker slot number
can be in flight twice on one link. This is harmless because the tag is only
compared with the head of the expected-tag FIFO and a tracker read never
writes its slot.

A window of 64 pairs covers a pair's time from reservation to write-back
acceptance at the pair buffer's rate of one pair every four cycles for a round
trip of up to about 250 cycles.

3 Tracker table
===============

3.1 Fields
----------

Each of the 32 trackers holds the fields below.

=========== ====== ==========================================================
Field       Bits   Meaning
=========== ====== ==========================================================
valid       1      Tracker in use
write       1      Mesh write
pair        31     P = A[31:1]
half        1      s = A[0]
mtag        8      Mesh tag
cls         2      Format class OLD, LOCKED or LS
phase       3      WAIT, WDONE, RDPAIR, WBRDY, WBOUT (section 3.5)
pred_v      1      Waits for an older tracker of the same pair
pred        5      That tracker
tail        1      Youngest valid tracker of its pair
parked      1      Write line is in slot half s
poison      1      Partner half is written back poisoned
wbacc       2      Write-back accepted by controller 0, 1
=========== ====== ==========================================================

The table also holds a 32 x 32 age matrix (the 496 bits above the diagonal)
in which bit (i, j) is set when tracker i is older than tracker j.

3.2 Acceptance
--------------

ms_req_ready is asserted when CTRL.ENABLE is 1, the block is out of reset and
at least one tracker was free at the start of the previous cycle and was not
allocated in it. That room flag is registered, so a tracker freed in a cycle
counts for ms_req_ready two cycles later. A tracker freed in a cycle can be
allocated in the next cycle, not in the same one. The write-order
queue has 32 entries, one per tracker, so it never refuses a write.

An accepted request takes the free tracker with the lowest number. In the same
cycle the tracker's fields are set as follows:

* pair, half, write and mtag from ms_req,
* cls from MODE, CURSOR and the end-of-cycle ISSUE (section 3.3),
* pred_v, pred and tail from the pair compare (section 3.4),
* phase WAIT, parked 0, poison 0, wbacc 0,
* its age row set older than no tracker and its age column set younger than
  every valid tracker,
* a write pushes the tracker number into the write-order queue (section 4).

3.3 Format class
----------------

The class is fixed at acceptance and changes later only through the release
events of section 3.6. The end-of-cycle ISSUE is ISSUE after this cycle's
reservation or discard, so a reservation in the same cycle counts as earlier
than the request.

========================================= =========
Condition at acceptance                   cls
========================================= =========
MODE NORMAL                               OLD
MODE LOCKSTEP                             LS
MODE MIGRATE, P < CURSOR                  LS
MODE MIGRATE, CURSOR <= P < ISSUE (end)   LOCKED
MODE MIGRATE, P >= ISSUE (end)            OLD
========================================= =========

CURSOR is taken at the start of the cycle. A request for the pair that CURSOR
leaves in the same cycle is therefore LOCKED and is released one cycle later
by the advance event.

3.4 Same-pair order
-------------------

Requests to one pair form a chain in arrival order. The incoming pair is
compared with the pair of every valid tracker. At most one valid tracker with
the same pair has tail set, and the new tracker takes it as pred (pred_v = 1)
and becomes the tail. The old tail clears its tail bit. Without a match the
new tracker has pred_v = 0 and tail = 1.

The table registers a 32-bit vector FREED of the trackers freed in each cycle.
A tracker whose pred is set in FREED clears pred_v. The vector is registered
so that a request accepted in the cycle in which its predecessor is freed
still sees the free one cycle later. A tracker with pred_v = 1 never issues.

Freeing is in chain order, because a tracker issues only after its
predecessor is freed and is freed only after it issues. Waiting for the
predecessor alone is therefore the same as waiting for every older tracker of
the pair, which is the rule that a valid tracker blocks every later request to
its pair.

3.5 Phases
----------

The phases of a tracker and what moves it on are given in the following
table. A read is freed in the cycle its commands issue and never leaves WAIT.

======== ============================================= =========================
Phase    Tracker kind                                  Left when
======== ============================================= =========================
WAIT     Every kind before issue                       Commands issue or buffer
                                                       write starts
WDONE    Old-format write after issue                  Controller accepts the
                                                       command and both beats
RDPAIR   Read-modify-write after its lockstep reads    Partner half written to
                                                       the slot, or read failed
WBRDY    Read-modify-write with partner in the slot    Write-back starts
WBOUT    Read-modify-write after write-back start      Both controllers accept
======== ============================================= =========================

A tracker is freed as follows, and FREED records it:

* an old-format or lockstep read when its commands issue,
* an old-format write when ``wr_done`` of its port reports its slot (ms_wc
  status 0),
* a read-modify-write when wbacc reaches 11 (ms_wc status 0),
* a read-modify-write whose lockstep read failed its tag check, when the
  gather reports the failure (ms_wc status 1, nothing written).

3.6 Release of locked trackers
------------------------------

A LOCKED tracker has CURSOR <= P < ISSUE, so P[5:0] identifies its pair among
the reserved pairs. One release event is applied per cycle to every LOCKED
tracker whose P[5:0] equals the event's slot bits.

============================== ================================ =============
Event                          Source                           New cls
============================== ================================ =============
Advance of pair W              CURSOR moved from W in the       LS
                               previous cycle (registered)
Discard walk step of DW - 1    Walk in progress, no advance     OLD
                               event this cycle
============================== ================================ =============

The advance event is registered, so a tracker that was accepted as LOCKED in
the cycle in which CURSOR left its pair is released with every other tracker
of that pair.

3.7 Eligibility
---------------

A tracker in WAIT is eligible for the scheduler when pred_v = 0, cls is OLD or
LS, and the entry of the following table holds.

======================== ============================ =============================
Kind                     Path                         Needs
======================== ============================ =============================
OLD read                 Read to port s               Port s command credit and
                                                      expected-tag room
LS read                  Lockstep read to both ports  Both ports
OLD write, line on ms_wd Direct write to port s       Write-order queue head,
                                                      ms_wd_valid, port s command
                                                      and two write-data credits,
                                                      write spacing (section 7.3)
OLD write, parked        Buffer write to port s       parked = 1, buffer write
                                                      unit free
LS write (RMW)           Lockstep read to both ports  parked = 1, both ports
======================== ============================ =============================

Eligibility is registered. In the next cycle the oldest tracker of the
registered set is picked, leaving out the tracker held in that cycle, and it
is held for one cycle, in which it issues if its ports are still free and, for
a direct write, it is still the head of the write order with its line waiting.
A tracker therefore issues two cycles after it becomes eligible at the
earliest, and one that was picked but did not issue is eligible again. While
the head of the write order is held as a direct write, the next write in order
is eligible for a direct write as well, so that it can issue two cycles after
the head. It issues only if it is the head by then, its line is waiting and a
direct candidate was registered for its port in the previous cycle (section
7.3). The port checks of a direct write (command credit, two write-data
credits and write spacing) are made only at the issue, because the credits of
the port's previous write return between eligibility and issue.

A write never issues a command before its line has been taken from ms_wd,
either directly or into its slot. Otherwise a read-modify-write that fails
its tag check would be freed with its line still on ms_wd, and the next write
given the same tracker number would take that line (section 10.4). A
read-modify-write in WBRDY is a buffer write candidate.

4 Write data order
==================

ms_wd carries write lines in ms_req write order and is taken strictly in that
order. The write-order queue holds the numbers of the accepted writes whose
line has not been taken. ms_wd_ready is asserted only for the head write h, in
one of two ways:

* Direct. h is OLD, pred_v = 0, in WAIT and not parked, and the scheduler
  issues its write command this cycle. The line goes through the four RS(10,8)
  encoders of port s as two link beats in this cycle and the next.
* Park. h is LOCKED or LS or has pred_v = 1, and the parking register is
  free. The line is taken into the parking register and written to slot h
  half s as two rows. parked is set when the second row is written.

An OLD head write that is eligible but loses arbitration keeps its line on
ms_wd and retries in the next cycle. It is never parked, to avoid spending
two bank writes and a later buffer read on a write that can issue directly.
The head is popped when ms_wd_ready is asserted. Because only the head is
ever matched with the line on ms_wd, no write can take the line of another.

5 Read-modify-write
===================

A lockstep write (class LS, or LOCKED after its release) is a read-modify-write
of its pair. Once its line is parked, it issues lockstep reads of P to both
ports in one cycle with its slot as tag and moves to RDPAIR. When the gather
delivers the pair, the decoded partner half 1-s is written to slot half 1-s,
and poison is set if that half is uncorrectable or poisoned. The tracker
moves to WBRDY once the partner half is written.

The write-back encodes slot halves 0 and 1 and writes both subchannels
(section 7.2). The partner half is written poisoned when poison is set, and
the write still completes with status 0. The tracker holds its slot and its
pair until both controllers have accepted the write-back, so a later request
to the pair waits until then.

If either half of its lockstep read failed the tag check, the gather reports
out_fail. The tracker then completes with ms_wc status 1, writes nothing and
is freed.

6 Migration engine
==================

6.1 Reservation
---------------

The engine reserves pair ISSUE in a cycle when all of these hold: MODE is
MIGRATE, CTRL.MIG_RUN is 1, ISSUE < PAIR_COUNT, ISSUE - CURSOR < 64, and the
drain flag of section 6.6 is clear. ISSUE and DW increase by one at the end of
the cycle. At most one pair is reserved per cycle.

6.2 Migration reads
-------------------

The reads of pair MR issue when MR < ISSUE, the drain flag is clear and no
valid OLD tracker of pair MR is still in WAIT. They go to both ports in one
cycle, with tag 64 + MR[5:0], and MR increases by one.

The check compares the low eight bits of every tracker's pair with MR. Every
OLD tracker still in WAIT has a pair at or above MR, and pairs from MR + 64
up are not yet reserved, so a false match only delays the read until that
tracker issues. A direct write that waits for its line on ms_wd therefore
holds back a migration read whose pair matches it in those bits for as long
as the line takes. Its result is
registered (MR_CLEAR) and used only if MR did not change in the previous
cycle. The registered result is safe because a tracker accepted after the
reservation of MR is LOCKED and never OLD, so the set of OLD trackers of MR
can only shrink while the engine waits. This continuous compare replaces a
snapshot taken at reservation and gives the same result.

6.3 Returns and write-back
--------------------------

Each returned half is decoded in the old format by its port and written to
its migration slot. The slot records, per half, that it is in, whether it
was uncorrectable and how many of its codewords the decoders corrected. A
returned half whose pair is at or above ISSUE belongs to
a discarded pair and is dropped.

The pair of a migration read is not carried through the port. It is rebuilt
from the slot (MR[5:0] at issue) as CURSOR + ((slot - CURSOR) mod 64). This is
exact because a reserved pair stays less than 64 pairs above CURSOR until its
write-back is accepted, and reservations stop while a discard drains. The
below-ISSUE test is therefore a 6-bit offset compared with ISSUE - CURSOR, and
the pair Q of section 6.6 is rebuilt in the same way.

The write-back of pair WB can start in the cycle after both halves of its
slot are in (section 7.2), and WB increases by one. The check of the slot is
registered, which is safe because no buffer write starts in the three cycles
after a start, when the registered value may be stale. An uncorrectable half is written
poisoned, and ERR_PAIR and POISON_COUNT are updated. The corrections of both
halves are added to CORR_COUNT when the write-back starts, so a pair that is
discarded unwritten adds none. Write-backs therefore
start, issue and are accepted in pair order on each port.

6.4 Cursor and finish
---------------------

``wr_done`` of port s with a migration slot sets that slot's accepted bit for
port s. When both bits of the slot of CURSOR are set, the slot is cleared,
CURSOR increases by one and the advance event of section 3.6 is registered.

When MODE is MIGRATE and CURSOR = ISSUE = PAIR_COUNT with no drain in
progress, MODE becomes LOCKSTEP, CTRL.MIG_RUN clears and IRQ MIG_DONE sets.

6.5 Stop and drain
------------------

Clearing CTRL.MIG_RUN stops reservations only. Reserved pairs are read,
written back and accepted as usual. STATUS.MIG_BUSY is set while ISSUE differs
from CURSOR or the drain flag is set. Setting MIG_RUN again resumes from
CURSOR = ISSUE.

6.6 Tag mismatch on a migration read
------------------------------------

When the expected-tag FIFO head that fails a tag check (section 8) is a
migration read of pair Q below ISSUE, pair Q and every later reserved pair
are discarded. The drain flag, PROTO_ERR and the clearing of CTRL.MIG_RUN
take effect at the end of the cycle after the mismatch, because the port's
report crosses the block through a register, and ISSUE and MR become
min(ISSUE, Q) at the end of the cycle after that. The drain flag therefore
blocks any reservation in the cycle that lowers ISSUE. DW keeps its value, so
a discard walk starts.

Each walk step takes pair DW - 1. Its migration slot is cleared, every
LOCKED tracker of that pair becomes OLD (section 3.6), and DW decreases by one.
The walk pauses in a cycle with an advance event and ends when DW = ISSUE.
Reads of discarded pairs still in flight are drained and their halves are
dropped (section 6.3). The drain flag clears when the walk has ended and no
migration read is outstanding on either port, and only then can reservations
resume, so a migration slot is never reused while a read with its tag is in
flight. No migration read issues while
the drain flag is set, because every pair below Q has had its reads issued
and reads of later pairs would only lengthen the drain. Pairs below Q
complete normally, and memory of the discarded pairs is not written.

7 Command scheduler
===================

7.1 Order within a cycle
------------------------

Each port takes at most one command per cycle. A lockstep command (lockstep
read, migration read pair, write-back) goes to both ports in the same cycle or
not at all. The scheduler works in this order:

1. A buffer write that started L_WB cycles earlier issues its commands. Its
   ports are taken for this cycle.
2. Of the migration read of MR and the held tracker request (section 3.7),
   one issues. When both can issue, a priority bit decides, and it flips on
   every such contested grant, so neither side can starve the other. A grant
   with only one side ready leaves it as it is. Migration reads are at least four cycles apart, the
   rate at which the banks take migrated pairs, because faster reads only
   queue their halves in the ports. A returned migration burst waits in its
   port until the hold or the spare has room for its half, and holds the
   link meanwhile (data path document, section 1.2).
3. Of the migration write-back of WB and the oldest buffer-write candidate
   among the trackers (section 3.7), one starts in the buffer write unit,
   with a second priority bit of the same kind. Step 3 sees the credits left
   by steps 1 and 2.

Oldest is taken from the age matrix. At most one tracker request issues per
cycle, which matches the rate of at most one accepted request per cycle. Each
port registers the commands of a cycle once before they enter its queues, so
a command reaches the command queue one cycle after its grant, and every
credit is taken at the grant. A read enters the expected-tag FIFO at the edge
after its command transfers on scN_cmd (section 8).

7.2 Buffer write unit
---------------------

Migration write-backs, read-modify-write write-backs and parked old-format
writes are read from the pair buffer. The pair buffer registers the start and
reads row 0 of the slot in the bank or banks that it needs in the next cycle,
and row 1 one cycle later (old format) or two cycles later (lockstep). A
lockstep write-back passes the two row pairs through the two encode lanes, and
an old-format write passes its rows through the RS(10,8) encoders of its port.
The write command and the first beat are pushed into each port exactly
L_WB = LS_ENC_LATENCY + 3 cycles after a lockstep start and four cycles after
an old-format start (data path document, section 2.3).

A start needs the buffer write unit free (a start at most every four cycles),
bwu_ready from the pair buffer, registered one cycle, and on every port it
writes one command credit and two write-data credits, which are taken at the
start. The write command and beat slots of the start are recorded in a shift
register per port, nine cycles ahead.

7.3 Credits and write spacing
-----------------------------

The scheduler keeps, per port, a credit counter for the command queue and one
for the write-data queue of sc_port, and the count of entries of the
expected-tag FIFO. A read needs FIFO room on every port it uses. Write commands
to one port are at least two cycles apart, because a write's two beats take
two cycles on the write-data link. A direct write on port s is not issued when
port s had a write command in the previous cycle or has a buffer write command
reserved for the next cycle. The head of the write order is registered as the
direct candidate of its port when it could go direct. A buffer write does not
start on a port with a direct candidate, and a direct write issues only with
one, so the two never take the same write-data slot.

8 Expected-tag FIFOs
====================

Each port keeps a FIFO of 64 entries, pushed at the edge after a read command
transfers on scN_cmd and popped by the second beat of the returned burst. A
beat takes at least one edge after its command's transfer, so the entry is
in place before any beat of its burst is checked, and a beat that arrives
while its command still waits in the command queue finds no read in flight. An entry holds no
pair address. The requester already holds the address of every read it
issued, so a failed mesh read is reported by its mesh tag (ERR_TAG), and a
migration read recovers its pair as in section 6.3. The entry fields are given
in the following table.

=========== ====== =========================================================
Field       Bits   Meaning
=========== ====== =========================================================
kind        2      OLD mesh read, LS mesh read, RMW read, migration read
half        1      Half to return (LS) or half of the writer (RMW)
mtag        8      Mesh tag (OLD, LS)
slot        7      West-link tag
=========== ====== =========================================================

The tag of each beat is compared with the slot of the head. A burst whose
beat 0 or beat 1 mismatches fails the head once, and the head is popped after
beat 1 whatever the tags, so one wrong tag never fails a second entry. A beat
that arrives while the FIFO is empty is dropped. On every mismatch PROTO_ERR
sets and CTRL.MIG_RUN clears. The failed head is answered as follows.

================ ===========================================================
Head kind        Outcome
================ ===========================================================
OLD mesh read    ms_rd status 1
LS mesh read     Half marked bad in the gather, ms_rd status 1
RMW read         Half marked bad, out_fail, ms_wc status 1, nothing written
Migration read   Discard of section 6.6
================ ===========================================================

9 Stalls and bypasses
=====================

The following table lists every stall. No other condition holds back a
request, a command or a line.

================================ ============================================
Stalled                          While
================================ ============================================
ms_req                           No tracker free through the previous
                                 cycle, CTRL.ENABLE 0, or reset
ms_wd                            Head write neither issues directly nor parks
Tracker issue                    pred_v = 1, cls LOCKED, resources of 3.7,
                                 lost arbitration
Read-modify-write read           Own line not parked
Read-modify-write write-back     Partner half not in the slot
Reservation                      Conditions of 6.1
Migration read                   OLD tracker of MR in WAIT, MR_CLEAR stale,
                                 drain, resources, fewer than four cycles
                                 since the previous migration read (7.1),
                                 lost arbitration
Migration write-back             Half missing, buffer write unit busy, lost
                                 arbitration
Direct write                     Write spacing of 7.3
Read return (scN_rd)             Port register and skid entry full. Beat 0
                                 of an old-format burst waits for a line
                                 slot, of a migration burst also for room in
                                 the hold or spare, and a lockstep half for
                                 the codec (data path document, section 1.2)
================================ ============================================

The values of the current cycle that are used in the same cycle are these:

* the end-of-cycle ISSUE for the class of an accepted request (section 3.3),
* the scheduler's grant of the head write for ms_wd_ready (section 4),
* the reserved buffer-write command slots for the current and next cycle
  (section 7.3),
* the credits taken by this cycle's command when a buffer write starts in
  the same cycle (section 7.1).

Everything else reads registered state. In particular, dependency release
(FREED), locked release (advance event), the migration read check (MR_CLEAR),
tracker eligibility (section 3.7) and the pair buffer's bwu_ready are one
cycle late by design. A tracker's port checks (command credit, expected-tag
room, write-data credits and write spacing) are registered from their next
values and are exact.

10 Model results
================

10.1 Models
-----------

Three Murphi models check the rules of this document and of the data path
document with rumur, at the smallest size at which requests collide. The
message and cycle models have two trackers, two pairs of two lines each, and
a window of two reserved pairs. ``make -C model/murphi`` generates the three
checkers, compiles them with ``-O2 -mcx16``, runs each on two threads and
fails on any error, on a cover property that is not reached, or on a run past
five minutes.

The message model (``messages.m``) has the trackers with their chains and
classes, the write-order queue and ms_wd, the migration engine with
reservation, drain and discard walk, the expected-tag FIFOs, the lockstep
gather, and both controllers. Each controller accepts commands in order,
executes each at acceptance and returns read data in command order. A message
that its receiver's state does not expect is an error. A wrong tag on any
returned burst is a nondeterministic fault, at most one per run.

The cycle model (``sequencer.m``) has one rule, one mclk cycle of the whole
tracker table, engine and scheduler. Every decision is taken from the state
at the start of the cycle, with the registers, stalls and bypasses of
section 9 and no others. The migration read spacing is the scheduler's
counter as built. A migration read sets it to three, it counts down by one
per cycle, and the next migration read needs it at zero. The request on
ms_req, ms_wd_valid, the acceptance of each controller and the return of
each port are nondeterministic inputs of the cycle. The message model has no
cycles and so contains no spacing.

Data is modeled as a version number per line. A lockstep codeword in memory
carries the versions of both halves on both subchannels, so a torn pair shows
as two different codewords.

The pair path model (``pair_path.m``) has one rule, one mclk cycle of one
subchannel port's read path and the bank of its half, with the rules of the
data path document (sections 1.2 and 2.2) as ``sc_port`` and ``pair_buf``
build them. It contains the port register and skid entry, the two decoder
stages, both line slots with their age order, the migration hold and spare,
the count of migration halves that the room rule reads, and the bank's
arbitration. The bank keeps its registered copies of the hold and the parked
line, its one-hot source select, the alternation of migration and parked
lines and the migration-first rule. The inputs of the cycle are a beat on
the link with an optional wrong tag, line_take of the response mux, a parked
line for the bank, a buffer write start and a partner half from the codec.
Buffer write starts are at least four cycles apart and wait for bwu_ready as
the sequencer registers it. A partner half arrives at most once in three
cycles and only while the capture register can take it (section 10.5).
Three migration bursts and one old-format burst are sent in any order, with
any gaps. The room rule acts only on a third migration half, so three is the
smallest number that exercises it. Each row carries the number of its burst
and its beat, so a torn line, a lost or repeated row or a row in the wrong
register shows at the bank or at the response mux.

10.2 Properties
---------------

The message and cycle models check the properties below.

====================== =======================================================
Class                  Property
====================== =======================================================
Ownership              One owner per slot, and one write in flight per pair
                       (one tracker past WAIT per pair, no read-modify-write
                       on a reserved pair, no write-back started twice)
Data                   Every read returns the latest write accepted before it
                       that did not fail. An old-format read never sees a
                       lockstep pair and the reverse. No lockstep pair is
                       torn. At rest, memory holds every completed write in
                       the format that CURSOR gives its pair.
Order                  Requests to one pair issue in arrival order. ms_wd
                       lines go to the write they belong to. Migration reads
                       of a pair follow every OLD request accepted before its
                       reservation. Lockstep halves pair in order. Commands to
                       one port are one per cycle and writes two cycles apart
                       (cycle model).
Deadlock               From every reachable state all requests can complete
                       and the migration can finish (rumur liveness, that is
                       every state can reach a state where it holds).
====================== =======================================================

Cover properties make each run fail unless it reaches, among other states, a
request chained behind another of its pair, an OLD request on a reserved
pair, a parked LOCKED write, a read-modify-write write-back in flight, a
discard walk over a LOCKED request, a migration that finishes after a
protocol error and, in the cycle model, a migration read that is held only
by its spacing.

The pair path model checks the following properties.

====================== =======================================================
Class                  Property
====================== =======================================================
Ownership              Beat 0 is never launched into a busy line slot, no half
                       is loaded over the hold or the spare, and a row lands
                       only in an empty row of its own burst's slot. The count
                       of migration halves equals those in the slots, hold and
                       spare, and is at most two.
Data                   Each migration half reaches the bank from the hold's
                       low register, row 0 then row 1, once. A failed half is
                       dropped without a bank access, and a good one is never
                       dropped. Old-format lines reach the response mux whole
                       and with the status of their tag check.
Order                  Migration halves reach the bank, and old-format lines
                       the response mux, in the order of the link. The bank's
                       copy of the hold and its source select follow the
                       port exactly.
Progress               A complete migration half in the line slots always has
                       room in the hold or the spare. An old-format line is
                       offered to the response mux as soon as it is
                       complete, whatever half is ahead of it. A migration
                       burst waits for room at most 11 cycles (ROOMW), so it
                       holds scN_rd_ready low no longer. Every line can reach
                       the bank or the response mux (rumur liveness).
====================== =======================================================

Its cover properties require a full hold and spare, a migration burst held
for room, an old-format line offered while the hold and spare are full, a
migration row taken ahead of a parked line on the parked line's turn, a
dropped failed half, a parked line behind the masked cycle, a buffer write
read and a partner half each delaying a waiting migration row.

10.3 Runs
---------

The runs below were made by ``make model`` at commit 9418c5b with rumur
v2025.02.02 on two threads, on a shared machine (488 s for the three). The
liveness proof is run on one thread and takes most of the run time. All
three models pass, with no error and every cover property reached.

============ ========= ========== ============ ========== ========== ========
Model        Requests  State bits States       Rules      Explore    Total
============ ========= ========== ============ ========== ========== ========
messages     3         393        5,095,803    18,884,391 55 s       157 s
sequencer    2         436        496,526      3,147,918  37 s       188 s
pair_path    4 bursts  205        650,922      4,668,426  27 s       121 s
============ ========= ========== ============ ========== ========== ========

The message and cycle models were cut down to stay within five minutes. The message model at
four requests, link queues of two and FIFOs of three passed 48 million states
without finishing in ten minutes. The cycle model at three requests passed
3.6 million states in the same time. The pair path model with two
old-format bursts passed with no error, but took 333 s for 1,698,993 states,
so it runs with one. The sizes in the table are those that finish.

The migration read spacing enlarged the cycle model, as the following table
shows. Both runs were made with the limit raised to 1500 s, and the second
one is past five minutes. The command queues of the cycle model were
therefore cut from two entries to one (section 10.6).

================================= ============ ========== ========== ========
Cycle model                       States       Rules      Explore    Total
================================= ============ ========== ========== ========
Before the spacing, queues of 2   562,456      3,412,396  42 s       193 s
With the spacing, queues of 2     871,306      5,820,722  71 s       340 s
With the spacing, queues of 1     496,526      3,147,918  40 s       184 s
================================= ============ ========== ========== ========

The bound on the wait for room was found with copies of the pair path model
in which ROOMW was lowered, each run on one thread. The worst case is a
buffer write start followed by partner halves every three cycles on the
same bank. The migration-first rule shortens it by three cycles, as the
following table shows. The second row removes ``mig_urgent_q`` from both
arbitration terms of the bank.

=============================== ============== ==============================
Bank rule                       ROOMW passes   ROOMW fails
=============================== ============== ==============================
As built                        11             10, after 16 cycles
Without migration first         14             13
=============================== ============== ==============================

10.4 Counterexamples
--------------------

The counterexamples found while the models were developed are listed below.
Each one is a testbench case of the same name.

========================== ============ =========================================
Case                       Model        Cause and resolution
========================== ============ =========================================
rmw_fail_line_on_wd        messages     A read-modify-write issued its lockstep
                                        reads before its line had left ms_wd,
                                        failed its tag check and was freed. The
                                        next write on that tracker took the
                                        stale line. Fixed by the rule of
                                        section 3.7 that a write issues nothing
                                        before its line is taken.
cursor_advance_same_cycle  sequencer    A LOCKED tracker of the pair that CURSOR
                                        has just left stays LOCKED for one cycle
                                        until the registered advance event. The
                                        behavior is intended (section 3.6), and
                                        the model's invariant was corrected.
mig_read_after_old_write   sequencer    With MR_CLEAR used after MR moved on,
                                        the engine read a pair whose OLD write
                                        had not issued, losing the write. This
                                        was a deliberate check of the checks and
                                        confirms the MR rule of section 6.2.
locked_request_waits       messages     With every request classed OLD, a write
                                        accepted after the reservation was lost.
                                        Also a check of the checks, and the R3
                                        case of the design review.
========================== ============ =========================================

A third check of the checks cleared pred_v in the same cycle as the free,
instead of through the registered FREED vector. It passed, so that bypass is
allowed but not required.

Every property of the pair path model was seen to fail on a copy of the
model with one rule broken, made outside the repository. The copies are
checks of the checks, not testbench cases. The following table lists the
change, the first property to fail and the length of the counterexample.

=============================== ========================================= ======
Change in the copy              First failure                             Cycles
=============================== ========================================= ======
No room check                   At most two migration halves in the port  7
No room check, without the      A complete half in the slots always has   10
invariant above                 room to move on
No migration first              Wait for room bounded (ROOMW 11)          17
ROOMW lowered to 10             Wait for room bounded                     16
No room check, the spare loads  Half loaded over the spare                8
while the hold is busy, both
invariants above removed
Hold loads while busy           Half loaded over the hold                 8
No line room check              Beat 0 launched into a busy line slot     6
Newer slot filled first         Row landed in another burst's slot        5
Slots free in order             Old-format line offered as soon as it is  7
                                complete
Hold does not shift row 1 down  Wrong row written to the bank             8
Tag check result not kept       Old-format line status wrong              6
Spare loads with the hold free  Migration halves counted in the slots,    6
                                hold and spare
Never room for a migration      Every line reaches the bank or the        15
burst, bound and covers removed response mux (liveness)
Older line slot offered second, Old-format lines out of order             8
two old-format bursts
=============================== ========================================= ======

The last change passes at one old-format burst, because the order of
old-format lines needs two of them. The order assertion of migration halves
was not seen to fail on its own, because every copy that duplicated a half
failed the count first.

10.5 Decisions
--------------

The following rules are not fixed by the plan or the interface rules and
were decided here and checked by the models:

* A write issues no command before its line has been taken from ms_wd
  (section 3.7). The read-modify-write therefore parks before it reads.
* A reserved pair owns migration slot 64 + P[5:0], with at most 64 pairs
  reserved, so slots 32 to 63 are not used (section 2).
* The snapshot of OLD trackers taken at reservation is replaced by a
  registered compare against MR, which gives the same result because no
  OLD tracker of a reserved pair can be accepted (section 6.2).
* The two migration reads of a pair issue to both ports in one cycle.
* Same-pair order uses a predecessor pointer and a tail bit instead of a
  32 x 32 matrix, and FREED is registered (section 3.4).
* LOCKED trackers are released by a registered advance event and by the
  discard walk, one event per cycle with the advance first (section 3.6).
* A discard sets the drain flag in the cycle of the mismatch, lowers ISSUE
  one cycle later and walks DW down to ISSUE. No reservation and no
  migration read happens during a drain (section 6.6).
* A tag mismatch fails the head once per burst (section 8).
* The engine and the trackers alternate through two round-robin toggles,
  one for reads and one for buffer writes (section 7.1).
* An OLD head write that loses arbitration keeps its line on ms_wd and is
  not parked (section 4).

The pair path model showed the following.

* Without the room rule a complete migration half finds the hold and the
  spare full and keeps its line slot. This needs partner halves on the
  bank. In a version of the model without them, the hold always drained in
  time, and the only failure was the count of halves.
* The partner half capture register of the pair buffer can be overrun. A
  buffer write start registered in the cycle in which a partner half is
  captured reads the bank in the next one or two cycles, so the half has
  only one free bank cycle before the codec's next partner half three
  cycles later. The model therefore sends a partner half only while the
  capture register can take it, which is the pair buffer's capture_free
  assertion. The models do not show whether the scheduler can produce this
  sequence, and the pair buffer's design note that the register is always
  free in time assumes that it cannot.

10.6 What the models leave out
------------------------------

The message and cycle models do not contain the codecs, poison and
correction, the pair buffer banks and their arbitration (a park takes two
cycles and every bank access is granted), the register file and resets, MODE NORMAL and guarded register
writes, or PAIR_COUNT other than two. Firmware sets MIG_RUN again as soon as
a drain has ended in the cycle model, and at any time in the message model.
A firmware stop is not modeled on its own, because withholding a reservation
is already one of the engine's choices.
Each controller executes a command when it accepts it, so reordering of
different addresses inside a controller is not explored. This reordering is
not visible to the block, because it only depends on same-address order and
in-order return. At most one wrong tag occurs per run.

The two priority bits of step 2 and step 3 of section 7.1 flip in the
command scheduler only on a grant in which both sides could go. The cycle
model points them to the side that was not granted after every grant, so
after an uncontested grant the model and the RTL can give the next
contested grant to different sides. The order of contested grants in the
RTL is therefore not checked by the models.

The message model bounds each link queue and each read return queue at one
command and each expected-tag FIFO at two entries. The cycle model allows
two requests per run, command queues of one, one return in flight per port,
FIFOs of two entries and a buffer write latency of two cycles. With one
queue entry a command is pushed only after the controller has accepted the
one before it, so no command waits behind another in a controller queue and
the controller's in-order execution of queued commands is not exercised by
either model. Two reads can still be in flight on a port, one in the
controller's read data queue and one in its command queue. Two requests
cover a chain, a reservation and a discard together, but three or more
requests on one pair, and the reuse of a freed tracker number by a third
request, are checked only in the message model. The 64-entry depth of the
expected-tag FIFOs, the 32 trackers and the 64-pair window are not reached.

The line slots, the migration hold and spare, the room rule and the
migration-first rule are in the pair path model only. In the message and
cycle models a returned migration half is in its slot in the cycle after its
return, a park takes two cycles and bwu_ready is always asserted, so the
sequencer's side of a buffer write start held off by a migration half or a
parked line is not explored. The pair path model has one port and its bank.
The other port is alike, and the two meet only at the mesh port's parked
line, which the model offers to its bank as a free input. It leaves out
lockstep and read-modify-write bursts on the link, a beat that arrives with
the expected-tag FIFO empty, uncorrectable decode status, reset, and the
response mux's arbitration, so line_take is free and the wait of an
old-format line for the response mux is not bounded. Its buffer write
starts always include its bank. Old-format lines are checked in order only
in the run with two of them, which is past the time limit.
