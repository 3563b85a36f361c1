#######################
Dorab-DDC specification
#######################

Dorab-DDC is the data correction engine of one DDR5-8800 channel. A channel
is two 40-bit subchannels, each of ten x4 devices, and every 80-byte burst of
a subchannel holds eight interleaved Reed-Solomon codewords over GF(2^8), one
byte per device. In the normal (old) format each subchannel is corrected on
its own by RS(10,8), which corrects one device. After a device fails,
firmware starts a migration over APB. A sequencer then rewrites the channel
pair by pair as lockstep codewords of eight RS(20,16) codewords that span
both subchannels, which correct the failed device as an erasure plus one more
device. Mesh traffic continues during the migration, and every request is
decoded in the format that the migration cursor gives its address.

The block sits between the two subchannel controllers (west) and the mesh
stop (east) of one channel, on a 1.1 GHz memory clock (mclk, 909 ps), in
ASAP7. The processor has twelve channels and one instance per channel. The
ports, registers and every outcome seen at them are given in the interface
document, which this specification does not repeat.


==========
1 Overview
==========

The main figures of the block are given in the following table.

=============================== ===============================================
Item                            Value
=============================== ===============================================
Level                           ``dorab_ddc``, flat
Process                         ASAP7, routing on M1 to M7
Size                            90,300 logic cells and eight 256x64 SRAMs
                                (section 4.1)
Clocks                          mclk 909 ps, pclk 10 ns, tclk 10 ns
Old-format read rate            One 64-byte line per mclk cycle (full DRAM
                                rate of both subchannels)
Lockstep decode rate            One lockstep codeword per ceil(8 / LANES)
                                cycles, four with two lanes
Read latency limits             6 cycles (old format), 14 cycles (lockstep)
Requests in flight              32 trackers, 64 reads per subchannel link
Migration rate                  One pair every four cycles at most
Outline                         4:1 strip, 106.4 by 414.7 um (section 10.1)
=============================== ===============================================

The block is built as one flat level. A hierarchy was not chosen because the
1,280-bit west bus and the lockstep codec would cross every partition
boundary at 909 ps. A flat run of this size is planned at about two hours to
GDS on eight threads.


========================
2 Codes and data formats
========================

2.1 Field and codes
-------------------

The field is GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and primitive element alpha = 2. Position i of a codeword has locator
alpha^i. Syndrome S_j of a received word r is the sum of r_i alpha^(i j).

The following table gives both formats. Link beats, symbols and line bytes
are placed at the ports as the interface document, section 3, gives.

=================== ================================ ==========================
Item                Old format, per subchannel       Lockstep format, per pair
=================== ================================ ==========================
Code                RS(10,8), syndromes S0, S1       RS(20,16), syndromes S0
                                                     to S3
Positions           Device d is position d           Device d of subchannel s
                                                     is position 10s + d
Data positions      0 to 7                           0 to 7 and 10 to 17
Check positions     8, 9                             8, 9, 18, 19
Line byte 8k + d    Symbol k of device d (d < 8)     The same, in the
                                                     subchannel of the line's
                                                     half
Corrects            One device error, or the failed  The failed device as an
                    device as an erasure             erasure plus one more
                                                     device error
=================== ================================ ==========================

Both codes are systematic. The check symbols are computed so that every
syndrome of the codeword is 0. A line's data bytes therefore stay on the same
devices in both formats and only the check devices change.

In the pair buffer a half is kept as two rows of 32 bytes. Row r (0 or 1) is
line bytes 32r to 32r + 31, which are codewords 4r to 4r + 3, and row byte
8(k - 4r) + d is symbol k of device d.

2.2 Poison pattern
------------------

A half that cannot be decoded is written back poisoned. Every one of its
pair's eight RS(20,16) codewords is encoded from the pair's data as usual,
and the pattern P(s) is then added to the check positions 8, 9, 18 and 19.
P(s) has the syndromes (0, 0, 0, s), and P(s) = s P(1). The values are given
in the following table.

=================== ============ ======== ======== ======== ========
Halves poisoned     s            Pos. 8   Pos. 9   Pos. 18  Pos. 19
=================== ============ ======== ======== ======== ========
Half 0              1            0x64     0xA1     0x50     0x95
Half 1              alpha        0xC8     0x5F     0xA0     0x37
Both                alpha^2      0x8D     0xBE     0x5D     0x6E
=================== ============ ======== ======== ======== ========

No error pattern of three symbols or fewer has the syndromes (0, 0, 0, s), so
a poisoned codeword stays uncorrectable with the erasure and one further
device error, and the value of s tells which half is poisoned. The data of
the other half stays readable.

The plan inverted two check symbols of the whole pair. This was changed for
two failing cases (design review, S1 and S2). Whole-pair poison lost the good
line of the pair, and a read-modify-write onto the pair was refused, so
neither line could be written again before a channel reset. A second bad
device could also cancel the inverted symbols. With device 3 of subchannel 0
failed and check device 8 stuck at 0, the lockstep decoder saw the erasure
plus one error at position 9, corrected it and returned lost data as good.


================
3 Decoding rules
================

3.1 Old format
--------------

Each RS(10,8) codeword is decoded from S0 and S1 by the rules below. The
erasure applies when FAIL_DEV.VALID is 1 and FAIL_DEV names a device of this
subchannel, at device f.

================== ==================================== ======================
Erasure            Syndromes                            Result
================== ==================================== ======================
None               S0 = S1 = 0                          Good
None               S0, S1 nonzero, S1 / S0 = alpha^j,   r_j is corrected by
                   j from 0 to 9                        adding S0
None               Any other                            Uncorrectable
At f               S0 = S1 = 0                          Good
At f               S1 = alpha^f S0                      r_f is corrected by
                                                        adding S0
At f               Any other                            Uncorrectable
================== ==================================== ======================

With the erasure in use, a second error is reported, where plain
single-error decoding could miscorrect it. A line is uncorrectable when any
of its eight codewords is.

3.2 Lockstep format
-------------------

The erasure is always at f = FAIL_DEV.DEV, because MODE 1 and 2 need
FAIL_DEV.VALID. The decoder forms S0 to S3 and the Forney syndromes
T_k = S_(k+1) + alpha^f S_k for k = 0, 1, 2, and decides as follows.

=============================================== ===============================
Forney syndromes                                Result
=============================================== ===============================
T0 = T1 = T2 = 0                                Erasure only. r_f is corrected
                                                by adding S0
T0 = T1 = 0, T2 = s nonzero                     Poison pattern. s = 1 marks
                                                half 0 poisoned, s = alpha half
                                                1, s = alpha^2 both, any other
                                                s both halves uncorrectable.
                                                An unmarked half is good after
                                                r_f is corrected by adding S0.
T0 nonzero, T1 = alpha^j T0, T2 = alpha^j T1,   One error plus the erasure.
j from 0 to 19, j not f                         e = T0 / (alpha^j + alpha^f),
                                                r_j is corrected by adding e and
                                                r_f by adding S0 + e
Any other                                       Both halves uncorrectable
=============================================== ===============================

A half is uncorrectable or poisoned when any of the eight codewords marks it.
A poisoned half is reported to the mesh stop exactly as an uncorrectable one.
The reference model follows these rules symbol for symbol (reference model
document, section 2).


=======
4 Units
=======

The block is made of the units below. LANES, the number of RS(20,16) decode
lanes, is a parameter of ``dorab_ddc`` and ``ls_codec``. It was chosen
between 2 and 3 after the first synthesis to come nearest 50,000 cells. It
is 2, and ``dorab_ddc`` stops elaboration with an error for any other value
(section 14.1), because a third lane is not safe with the pair buffer's
partner-half capture register. The encode side always has two lanes, matched to the pair
buffer. The cell counts are the plan, which is the count of run 11's
synthesized netlist by unit, rounded to hundreds (section 4.1).

================ =============================== ============================= ========
Unit             Modules                         Function                      Cells
================ =============================== ============================= ========
Subchannel ports ``sc_port`` x2,                 Command, write-data and       25,600
                 ``registered_fifo``             read-data channels, skid
                                                 buffers, expected-tag FIFO of
                                                 64 entries
RS(10,8) codecs  ``rs10_dec`` x8, ``rs10_enc``   Four decoders and four        5,400
                 x8                              encoders per port, one link
                                                 beat a cycle
Lockstep codec   ``ls_codec``, ``ls_gather``,    One half register per port,   18,700
                 ``ls_erasure``,                 error-and-erasure decode,
                 ``ls_dec_lane`` x LANES,        encode with poison
                 ``ls_encoder``,
                 ``ls_enc_lane`` x2
Pair buffer      ``pair_buf``, ``sram_256x64``   Two banks of four SRAMs, a    10,800
                 x8                              staging row per bank,
                                                 arbitration
Mesh port        ``mesh_port``, ``resp_mux``     Request and write-line        9,800
                                                 intake in order, read return,
                                                 write completion
Sequencer        ``seq``, ``trk_table``,         32 request trackers with pair 17,700
                 ``mig_engine``, ``cmd_sched``   compare, cursor, migration,
                                                 command issue
Registers        ``apb_bridge``, ``ddc_regs``    APB3 slave on pclk, register  1,700
                                                 file on mclk, interrupt
Wrappers         ``clk_gate``, ``clk_mux``,      ICG, test clock mux,          600
                 ``sync2``, ``rst_sync``,        synchronizers, reset
                 ``sram_256x64``                 synchronizers, SRAM
Total                                                                          90,300
================ =============================== ============================= ========

The pair buffer has two banks. Bank s holds half s of every pair and is four
``fakeram_256x64`` macros side by side (256 bits). Slot p (0 to 127) of half s
is bank s rows 2p and 2p + 1. Slots 0 to 31 belong to the request trackers
and slots 64 to 127 to the migration engine, which holds at most 64 reserved
pairs (sequencer document, section 2). Each bank allows one access a cycle
and reads into its own staging row, so the encoder starts once both rows are
present.

The units are described in the codec, data path and sequencer documents.


4.1 Measured size
-----------------

The plan is 90,300 logic cells and eight SRAMs with LANES = 2. Logic cells
are every cell of the synthesized netlist except buffers, tie cells and the
SRAMs, flops included. Run 11's synthesis gave 90,292 logic cells, of which
23,253 are flops, and the plan is that count rounded. The project's cell-count
script (``scripts/cell_count``), which make runs after every synthesis, fails
when the count is more than 10% from the plan (81,270 to 99,330). The margin
takes the RTL changes made after the freeze (section 14.1) and the
movement between synthesis settings, and its upper end stays below the
specification's ceiling of 100,000 cells.

The requirements estimated about 50,000 cells, and the unit estimates of the
first plan added up to 47,500 with two lanes. The following table compares
them with run 11's netlist (``scripts/cell_count --units`` on its
``synth.v``). The netlist is flat and the logic that abc maps is unnamed, so
every logic cell is counted with the registers that it feeds, shared equally
where it feeds several units, and a cell that drives an output port is
counted with that port's interface. The RS(10,8) encoders hold no registers,
so their cells count with the subchannel ports. Clock gates and synchronizers
count with the unit that contains them, and the last row holds the clock
muxes, the reset synchronizers and the event counters of the top level. The
shares are rounded, so the rows add up to within one cell of the total.

================ ============ ============= ============
Unit             First        Run 11, logic Run 11,
                 estimate     cells         flops
================ ============ ============= ============
Subchannel ports 5,000        25,599        9,027
RS(10,8) codecs  8,500        5,363         1,256
Lockstep codec   17,500       18,746        5,523
Pair buffer      3,500        10,751        1,595
Mesh port        4,000        9,777         1,813
Sequencer        7,000        17,741        3,554
Registers        1,500        1,694         439
Wrappers and top 500          622           46
Total            47,500       90,292        23,253
================ ============ ============= ============

The estimate was low because it left out most of the storage and the logic
that selects into it. The codecs came close to or below their estimates, while
the subchannel ports, the pair buffer, the mesh port and the sequencer are two
and a half to five times theirs. The two ports hold 2,394 flops of
expected-tag FIFOs (64 entries each), 2,112 of read-line slots, 1,932 of
write-data FIFOs and 1,920 of 640-bit main, skid and stage registers. The pair
buffer registers a 256-bit write row and a 256-bit staging row per bank and a
512-bit read-modify-write line, and the write row of each bank is selected
from that line, the migration rows and the parked write lines. The sequencer's
32-entry tracker table keeps an age matrix of 496 flops beside the pair, class
and phase fields that every request is compared with.

Earlier syntheses moved the count as follows. The first flat synthesis
(run 01) gave 112,929 logic cells and 27,122 flops with two lanes and 116,737
with three, so LANES is 2. Registering the sequencer's decisions and dropping
the pair address from the expected-tag FIFO entries (ERR_TAG in place of
ERR_PAIR for failed reads) brought the block to 89,490 logic cells and 22,419
flops (run 04). Registering the command, write-data and buffer-write
decisions before they cross the strip gave 90,541 logic cells and 23,266
flops (run 05), and runs 10 and 11 gave 90,292. The run records before
run 11 count the eight SRAMs as logic cells, so their figures are eight
higher than the ones given here.

The outline is derived from the synthesized area, not from the 7,000 um2 of
standard cells that the first plan assumed (section 10.1). The README's table of targets gives both size figures against
the measured count: the requirements' estimate of about 50,000 cells and the
plan of 90,300 logic cells.

===========
5 Pipelines
===========

5.1 Old-format read
-------------------

Each port decodes its own reads. The following table counts the stages from
edge t, the edge that takes beat 1 of the burst into the port register. Beat
0 has gone through the same stages one or more cycles earlier.

====== =========================================== ============================
Edge   Stage                                       Unit
====== =========================================== ============================
t      Port register                               ``sc_port``
t + 1  Syndromes of four codewords                 ``rs10_dec``, stage 1
t + 2  Locate and correct                          ``rs10_dec``, stage 2
t + 3  Line assembled from both beats              ``sc_port``
t + 4  Response register, ms_rd_valid high         ``resp_mux``
====== =========================================== ============================

The latency is 4 cycles from edge t against the specification's limit of 6.
The testbench counts from the cycle in which the last beat is on the link,
which ends at edge t, so its figure bench_old_read_latency is one cycle more
(5 cycles). Both ports can finish a line in the same cycle, so each keeps a
one-line holding register in front of the response mux, and ms_rd carries
one line a cycle.

5.2 Lockstep read
-----------------

Lockstep reads need both halves. The controllers return reads in command
order, and lockstep reads are issued to both ports in the same order, so the
two halves of the oldest lockstep read meet in order. ``ls_gather`` keeps one
half register (640 bits) per port. The earlier half moves into it and frees
its port, and a port stalls only when a second lockstep half arrives before
the first has paired. The lanes take codewords 0 to 7 in order, LANES a
cycle, fed straight from the half registers, starting once link beat 0 of
both halves is in. Each lane has five stages: syndromes, Forney syndromes,
error location, error value and correction.

The following table counts the stages with two lanes from edge t, the edge
that takes beat 1 of the later half into the port register, with beat 0 of
both halves taken at t - 1 or earlier.

=========== ========================================= =========================
Edge        Stage                                     Codewords
=========== ========================================= =========================
t           Port register                             ---
t + 1       Half register, lane stage 1               0, 1 enter the lanes
t + 2       Lane stage 1                              2, 3 enter
t + 3       Lane stage 1                              4, 5 enter
t + 4       Lane stage 1                              6, 7 enter
t + 8       Lane stage 5                              6, 7 leave
t + 9       Pair assembly, codec output valid         ---
t + 10      Response register, ms_rd_valid high       ---
=========== ========================================= =========================

The latency is 10 cycles from edge t against the specification's limit of
14, and 11 cycles as the testbench counts it (bench_lockstep_read_latency).
The codec document gives the stages of the RTL.

5.3 Writes, read-modify-write and migration
-------------------------------------------

ms_wd is taken strictly in the order of the writes on ms_req. The oldest
write either issues with its line, encoded on the fly by the four RS(10,8)
encoders of its port and sent as two link beats, or parks its line in its
tracker's slot. A line parks when its request is lockstep, locked, or waits
behind an older request to the same pair.

A read-modify-write reads the pair in lockstep, writes the decoded partner
half into its slot, encodes both halves through the two encode lanes and
writes both subchannels. Migration reads a pair in the old format from both
subchannels, decodes each half into its migration slot, and when both are in,
encodes the pair and writes both subchannels. Write-backs are read from the
pair buffer by one buffer write unit, whose latency is fixed (sequencer
document, section 7.2).

A pair costs two writes and two reads in each bank, so migration and
read-modify-write move at most one pair every four cycles.

5.4 Throughput
--------------

Each port returns one line every two cycles (two link beats), so both ports
together return one line a cycle. Reads release their tracker when their
commands issue, and the expected-tag FIFO of each port records the mesh tag
and kind of every read in flight. Reads in flight are therefore bounded by
the FIFO and not by the 32 trackers. At half a line a cycle per port, 64
entries cover 128 cycles from command transfer to the last beat, which holds one
line a cycle at a DRAM round trip of up to about 120 cycles. The bench
measures the rate with a controller round trip of at least 60 cycles.

Lockstep reads finish one pair every ceil(8 / LANES) cycles, which is four
cycles with two lanes.

5.5 Clock gating
----------------

Every pipeline register group has its own clock gate (``clk_gate``). The
enable of every gate is ORed with the reset, so that gated registers reset
too.


========================
6 Migration and ordering
========================

6.1 Pointers
------------

The sequencer keeps two pointers. CURSOR is the first pair whose lockstep
write-back has not yet been taken by both controllers. ISSUE is the next pair
that the migration engine will reserve. In MODE MIGRATE pairs below CURSOR
are lockstep, pairs at or above ISSUE are old format, and pairs in between
are locked. The interface document, section 4.1, gives the class that a
request takes from them.

6.2 Ordering rules
------------------

The rules are these:

* The migration engine reserves pair P by moving ISSUE past it when it
  selects P. Requests to P allocated to a tracker before the reservation keep
  the old format and issue before the engine's reads of P. Requests allocated
  at the reserving edge or later wait until P's write-back has been taken and
  then run in lockstep, so new traffic can never starve the engine.
* Requests to one pair issue in arrival order. A tracker blocks every later
  request to its pair while it is valid.
* A read frees its tracker when its commands issue, an old-format write when
  its command and both beats have been taken, and a read-modify-write when
  both controllers have taken its write-back. A read-modify-write therefore
  holds its pair until then.
* ms_wd is taken strictly in ms_req write order, and only the oldest write
  is ever matched with the line on ms_wd.
* Migration write-backs are issued and taken in pair order on each port.
* The controllers must keep commands to one address in order and return
  read data in command order (integration notes, section 1).

These rules close the faults found in the plan's review: reads that held
trackers until their return (design review, R2), a migration starved by
traffic to the pair at ISSUE (R3) and write lines taken out of order (R4).

6.3 Tag check
-------------

Every returned burst is checked against the oldest read in flight on its
port, and the interface document, section 7.3, gives the outcomes. When the
failed read is a migration read of pair Q, pair Q and every later reserved
pair are discarded unwritten, their reads are drained, ISSUE returns to Q and
the requests waiting on those pairs are released in the old format. Memory
stays intact.

This rule replaces the plan's, which answered the head uncorrectable and
stopped the migration without saying what became of the reserved pairs
(design review, S5). If the engine then drained, the failed pair was written
back poisoned although its DRAM contents were intact. If it stopped without
writing back, the pair stayed between CURSOR and ISSUE, its waiting requests
never ran and the migration never counted as drained, so firmware could not
rewrite MODE or CURSOR. Write-backs in pair order are what make the discard
of every later pair safe.

6.4 Poisoned pairs
------------------

Migration writes a half that is uncorrectable in the old format back
poisoned, that half only, and records the pair in ERR_PAIR. A
read-modify-write stores its own half as good and writes the partner half
poisoned only if it was uncorrectable or poisoned, and the write completes
with status 0. This replaces the plan's rule that a read-modify-write onto an
uncorrectable pair left memory unchanged and completed with an error
(design review, S1).

6.5 Model checking
------------------

The ordering protocol is a main job of the block, so it was model-checked in
Murphi (rumur) before the sequencer RTL was written. One model covers the
messages (trackers, migration, write data order, both controllers, two pairs,
two trackers) and one the tracker table and command scheduler cycle by cycle.
They check ownership, data, order and deadlock. A third model, written after
the changes of section 14.1, covers one port's read path cycle by cycle: the
line slots, the migration hold and spare, the room rule and the bank's
migration-first rule. The models, what they leave out and their results are
given in the sequencer document, section 10.


========
7 Clocks
========

The block has the three clocks given in the following table.

======= ======== ======================================= ======================
Clock   Period   Source                                  Use
======= ======== ======================================= ======================
mclk    909 ps   Memory PLL, shared with the controllers Everything but the
                 (DDR5-8800 over eight), enters mid-west APB side
pclk    10 ns    Management fabric, asynchronous to mclk APB slave, interrupt
tclk    10 ns    Test controller, north end              Both trees in shift
                                                         and capture
======= ======== ======================================= ======================

A clock mux wrapper (``clk_mux``) at each root selects tclk when test_mode is
1. The registers live in the mclk domain and are reached through
``apb_bridge``, a four-phase request and acknowledge handshake. The pclk side
holds address, data and direction stable while the request is high, and the
mclk side holds read data and error stable while the acknowledge is high.
Those buses are qualified crossings. The request, the acknowledge, the mclk
side's ready state and the interrupt cross through two-flop synchronizers
(``sync2``).

In func mode the crossings carry a maximum delay of one mclk period (909 ps)
without clock latency, with no hold check, and no clock groups are used. In
capture every path is timed on tclk, pclk to mclk included, with no exception
between the domains.


========
8 Resets
========

8.1 Reset synchronizers
-----------------------

Each domain has its own active-low reset pin (mrst_n, prst_n) and a reset
synchronizer wrapper (``rst_sync``). Two flops with asynchronous clear give
rst_async_n, which asserts at once and releases on the clock. Two further
flops without clear give rst_n, the synchronous reset of every other flop,
which both asserts and releases on the clock. Port ready and valid outputs
are forced low while either is asserted, so they fall as soon as the pin
falls. In test mode the synchronizer runs on tclk and the handshakes are
forced low by rst_n alone, so that no reset pin reaches a port output within
one cycle, which the test-mode port budgets of 50% of tclk in and out could
not allow. The handshakes and the logic behind them then enter and leave
reset on the same edge. The synchronizer flops stay out of the scan chains.
Every other flop uses rst_n synchronously, so every one of them can be a scan
flop.

The plan drove the synchronously reset flops straight from the asynchronously
asserted output. This was changed for a failing case (design review, S4).
prst_n falling just before the pclk edge that raises an APB request reached
some flops of that edge in time and others too late. The request was set while
some address or data bits were cleared, and it stayed high for about eleven
mclk cycles, so the mclk side wrote a wrong value or a wrong register. Neither
zero-delay simulation nor static timing shows this, because both treat the
flops as reset together. With the clocked assertion every flop of a domain
leaves or enters reset on the same edge, and the request is also forced low
through rst_async_n at once.

8.2 Channel and APB resets
--------------------------

mrst_n is the channel reset. It also resets both controllers and this
channel's mesh-stop trackers, and memory contents are not kept across it. It
clears all mclk state, configuration included, so the block comes up in MODE
NORMAL with CURSOR 0, and ms_req_ready stays low until firmware sets
CTRL.ENABLE. prst_n alone resets only the pclk side of ``apb_bridge``, and
traffic and configuration are unaffected.

The pclk side sees the state of the mclk side through a synchronizer whose
reset value means "mclk side not ready". While it sees the mclk side not
ready, it ends any access in flight or newly started with PSLVERR. After its
own reset the mclk side ignores its request synchronizer for three mclk cycles
and then takes a request only after it has seen the request low once. The
three cycles were added for a failing case (design review, S6). The request
synchronizer is itself reset to 0, so after a minimum-length mrst_n it showed
a false low for two cycles, which met the "seen low once" rule, and then the
request of a write that had already ended with PSLVERR. The write then took
effect although firmware was told that it failed.

8.3 Minimum lengths
-------------------

The minimum lengths cover every clock, pipeline and handshake that a reset
must clear, and the interface document, section 8, gives them with the port
behaviour. mrst_n must be low for at least 16 mclk cycles and two pclk
periods, with both clocks running. The 16 cycles cover the two clocked stages
of the synchronizer and the clock-gate latches with margin. The two pclk
periods let the pclk side's two-flop synchronizer see the mclk side not ready
at least once, so every access in flight ends. prst_n must be low for at
least two pclk periods with pclk running, which covers its own synchronizer.

MODE, CURSOR, FAIL_DEV and PAIR_COUNT can be written only while the migration
is stopped and drained. This, the channel-wide reach of mrst_n and the
disabled ms_req after reset close design review finding R7.


================
9 Modes and test
================

9.1 Operating modes
-------------------

MODE selects the format of the channel: NORMAL (every pair old format),
MIGRATE (the migration runs or is stopped part way) and LOCKSTEP (every pair
lockstep). The migration moves MODE from MIGRATE to LOCKSTEP when it
completes. The interface document, section 5.5, gives the programming
sequence.

9.2 Test modes
--------------

The following table gives the three timing modes.

========= ========== ======== =================================================
Mode      test_mode  scan_en  Clocks
========= ========== ======== =================================================
func      0          0        mclk and pclk
shift     1          1        tclk on both trees
capture   1          0        tclk on both trees, every path timed
========= ========== ======== =================================================

The flow's own SDC leaves test_mode and scan_en free, so that shift and
capture paths are repaired, and the sign-off modes hold them by case analysis.
This closes design review finding R11, in which scan_en held at 1 passed no
clock edge through the clock gates and left shift hold unrepaired.

Scan has 24 chains, balanced in length and stitched by location. The pclk
tree's flops lie in the middle of the last chain, so that both ends of every
chain are on the mclk tree. Each chain takes a column of the strip, runs south along
its western half and back north along its eastern half, so that both ends
lie at the north edge, where its scan pins are placed. The flow replaces the
flops with SDFH scan flops, which have only an inverted output, so the chains
invert. Clock gates use the ICG cell
with its test enable tied to scan_en. Every chain is flushed in a simulation
of the netlist.


============
10 Floorplan
============

10.1 Outline
------------

The outline is a 4:1 strip, height four times width, sized so that standard
cells, with their scan flops, and macros fill 52% of the core. It was
derived once from the synthesized netlist of run 11, with the figures in the
following table, and is frozen at them with the RTL. The width is rounded up
to the placement site and the height to 2.16 um, the common multiple of the
row height and the M4 track pitch. The flow's settings give the die and core
as fixed figures, and the floorplan only checks that they lie on the site
and the 2.16 um step and reports the netlist's utilization in the fixed
core.

=============================== ===============================================
Item                            Value
=============================== ===============================================
Standard cells at synthesis     14,374 um2
Scan flops over plain flops     1,695 um2
SRAMs, 8 x 16.72 x 42.0 um      5,618 um2
Core at 52% utilization         41,704 um2
Core, 4:1, rounded              102.114 um wide, 410.400 um high (41,908 um2)
Die, 2.16 um margin             106.434 um wide, 414.720 um high (44,140 um2)
=============================== ===============================================

The first plan assumed 7,000 um2 of standard cells, which gave a core of
about 78 by 311 um (section 4.1). The RTL changes after the freeze (section
14.1) filled the frozen core to 55.3% at the floorplan. The outline did not
grow. Synthesis now maps with the small cells of section 12 and without
buffering, which brings the same RTL to 50.4% (physical design document,
section 9).

10.2 Placement
--------------

The data flow runs west to east across the strip. sc0 logic fills the south
half and sc1 logic the north half, each port's RS(10,8) codecs beside its
pins. The lockstep codec sits at mid-height near the mclk entry, where both
halves meet. The response mux and the write-data fan-out sit at mid-height on
the east side, beside the mesh-stop pins.

Bank 0 of the pair buffer sits at the south end and bank 1 at the north end,
each as two columns of two SRAMs flush with the east edge, pins facing west
(R0), with a routing channel of 5 um between the columns and a space of
2.16 um between the two SRAMs of a column. The space keeps the upper SRAM's
lowest M4 pin clear of the lower SRAM's obstruction, and being one height
step it keeps the upper SRAM's pins on tracks. A bank is 38.44 um wide and
86.16 um high. Each bank is then next to the port whose
half it stores, and the pair path to the central codec is registered at both
ends. The APB, scan and test logic sits at the north end.

The first cut is a hypothesis, judged at global placement and global route
from the congestion map, the worst paths and the layout picture. The physical
design document gives the floorplan as built.

10.3 Pins
---------

The pins are placed by edge as the following table gives. Side pins are on M4
(horizontal, 48 nm pitch) and end pins on M5 (vertical, 48 nm pitch). The
spans are those of the pin regions in the floorplan script on the frozen
outline, measured from the die's south edge, and the tracks per pin are the
span's tracks over its pins.

============== ============================== ======= ======================= =========
Edge           Ports                          Pins    Span                    Tracks
                                                                              per pin
============== ============================== ======= ======================= =========
West, south    sc0_*                          692     0 to 203.36 um, up to   6.1
                                                      4 um below the middle
West, north    sc1_*                          692     211.36 to 414.72 um     6.1
West, middle   mclk, mrst_n                   2       204.36 to 210.36 um     ---
East, middle   ms_*, 3 um clear of each SRAM  1,089   91.32 to 323.40 um      4.4
               bank                                   (232.08 um)
North          apb_*, pclk, prst_n, tclk,     135     Whole edge, 106.434 um  16.4
               test_mode, scan_en, scan_in,
               scan_out
============== ============================== ======= ======================= =========

The first plan's outline of about 78 by 311 um left about 139 um for the
mesh-stop pins between the banks (2.7 tracks a pin) and 12 tracks a pin on
the north edge.

10.4 Routing and power grid
---------------------------

Signals route on M2 to M7, M1 holds cell pins and rails, and nothing routes
above M7. The grid uses M1 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M5 straps cross each SRAM so that its M4 supply pins are
reached. Static IR drop is judged against 3% per rail, with the supply fed at
the block's M7 pins and 3 mW for each SRAM. That 3% is this block's share of
the drop (integration notes, section 4).


=============
11 Clock tree
=============

mclk feeds a designed tree. Its root mux stands beside the pin at mid-west,
and a strong buffer beside the mux drives the trunk to the middle of the
strip, from which the tree runs north and south along it. Every clock gate
is cloned so that each copy drives at most 24 registers within 60 um as
their leaf driver, and the ungated registers get leaf buffers in groups of
the same size, so that gated and ungated registers lie the same number of
stages from the root. The trunk routes at twice the kit's spacing on M4 to
M7. The tree uses LVT buffers and clock gates, because an RVT tree of this
span was estimated at about 367 ps of insertion (design review, R13). Each
SRAM clock pin gets its own buffer on the register tree, one stage above
the nearest leaf of the gates, so that the registers that drive SRAM inputs
are clocked about a gate delay after the SRAM. In shift and capture tclk
drives both trees, and the earlier of the two is delayed on tclk until
their mean arrivals match, rather than buffering pclk-to-mclk paths. The
physical design document gives the tree as built.

The targets of the mclk tree are given in the following table. The project's
own script measures each of them at every corner on the routed layout.

============================================ ==================================
Target                                       Value
============================================ ==================================
Skew                                         At most 80 ps
Mean arrival at the port registers, SS       330 to 350 ps
Mean arrival at the port registers, TT, FF   Measured and given to integration
Port-path registers                          Within 25 ps of the mean at every
                                             corner (sign-off allows 45 ps)
Clock-pin slew                               Within the SDC's limit where it
                                             sets one, at every corner and mode
Slew at register and SRAM clock pins, TT     At most 60 ps
============================================ ==================================

The insertion target is two-sided (design review, S3). The plan only capped
it at 350 ps and measured the port budgets from the block's own mean arrival.
With a tree of 250 ps every block check passed, but on chip the controllers
launch at 350 ps, so read data allowed 365 ps arrived up to 100 ps late, and
the block's outputs launched 100 ps early against a minimum output delay of
0 and could break hold at the controllers. Within the window the block's
clock can be up to 20 ps early against the controllers, which the west-link
budgets must allow for. The integration notes give the figures at the other
corners so that the controllers can be matched.


=================
12 Cells and hold
=================

Cells are RVT first, with LVT and SLVT for repair, and SLVT stays at most 35%
of cells. Hold buffers and delay cells stay within 8% of standard-cell area,
and hold repair may use the HB delay cells that the platform bars by default.
Logic may use the xp5 and xp67 cells, which the platform also bars, while
the xp33, xp25, xp2 and x1p cells stay barred (physical design document,
section 9.1).

The hold budget of each sink is given in the following table, as a share of
the 560 um2 that 8% of the planned 7,000 um2 allows. The estimates are the
plan's, and the hold-buffer report of each full run replaces them.

================================= ============================ ===============
Sink                              Cause                        Budget
================================= ============================ ===============
West inputs                       20 ps minimum input delay    90 um2
                                  against the controllers'
                                  short launch
SRAM inputs                       50 ps of hold at every       60 um2
                                  corner, launched a gate
                                  delay after the SRAM clock
Scan hops                         Short flop-to-flop hops at   220 um2
                                  FF
Capture crossings and             pclk to mclk and             80 um2
configuration                     configuration fan-out at FF
Functional paths                  Everything else              110 um2
Total                                                          560 um2
================================= ============================ ===============

Before the SRAM clocking and the HB delay cells were decided, the SRAM
inputs alone were estimated at 130 to 220 um2, and the named sinks at 6.9 to
8.1% of cell area before functional hold (design review, R14).


=================
13 Timing budgets
=================

Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip variation, a setup
uncertainty of 27 ps and a hold uncertainty of 8 ps. Hold must be clean at
SS, TT and FF in func, shift and capture. The SRAM has a typical-corner view
only, so its own delays carry 10% derating, and figures that rest on it are
estimates.

The logic budget of a stage is derived in the following table.

=========================================== ========== ========== ===========
Item                                        In region  Across     ICG enable
                                                       strip
=========================================== ========== ========== ===========
Period                                      909 ps     909 ps     909 ps
Setup uncertainty                           -27        -27        -27
Scan-flop clock to output                   -106       -106       -106
Setup                                       -33        -33        -55
Skew and clock derating                     ---        -115       -115
Data derating, 5%                           -35        -30        -29
Logic                                       about 700  about 600  about 580
=========================================== ========== ========== ===========

Placed timing at SS with scan flops, clock gates and derating in must come
within 45 ps of the period before the flow goes on. The plan's first budget
of 720 ps ignored the scan flop and the skew across the strip (design
review, R15).

The port budgets are given in the following table, all measured from the mean
clock arrival at the registers. Every functional input has a minimum delay
of 20 ps and every output a minimum delay of 0.

=============== ============= ============= ====================================
Ports           Input, max    Output, max   Left inside the block
=============== ============= ============= ====================================
sc0_*, sc1_*    365 ps        365 ps        544 ps to the first or from the
                                            last register
ms_*            455 ps        455 ps        454 ps
apb_*           5 ns          5 ns          5 ns, on pclk
scan_in,        455 ps        455 ps        454 ps, on mclk in the functional
scan_out                                    mode
=============== ============= ============= ====================================

In shift and capture every port, the scan ports included, has 5 ns on tclk.
In the functional mode the scan ports are static, but the specification's
limits hold them to half the period like every other port, with a minimum
delay of 0. Each chain therefore starts and ends at the north end, next to
its pins (section 9), so that these wires stay short.

Every port is registered at the block's edge, with no logic from an input to
an output in one cycle, because 455 ps in and 455 ps out exceed the period.


===========
14 Sign-off
===========

The level is ``dorab_ddc``, with the specification's limits in
signoff/dorab_ddc.limits.toml, modes func, shift and capture, and clocks
mclk, pclk and tclk. The testbench's workload run prints the figures of the
interface document, section 4.3. The goals are given in the following table.

===================================== ===================================== =========
Goal                                  Bound                                 Checked by
===================================== ===================================== =========
bench_old_read_lines_per_cycle        at least 1.0                          signoff
bench_lockstep_cycles_per_codeword    at most 4.0                           signoff
bench_old_read_latency                at most 6 cycles                      signoff
bench_lockstep_read_latency           at most 14 cycles                     signoff
Cells                                 at most 100,000                       signoff
Logic cells after synthesis           90,300, within 10%                    own
Die area, frozen outline              at most 44,141 um2                    both
Utilization at start                  52%                                   own
mclk skew                             at most 80 ps                         own
Mean arrival at port registers, SS    330 to 350 ps                         own
Port-path registers                   within 25 ps of the mean              own
SLVT share                            at most 35% of cells                  own
Hold buffers and delay cells          at most 8% of standard-cell area      own
Clock-tree slew                       within the SDC's limit                own
Scan                                  24 chains, every chain flushed        own
Static IR drop                        3% per rail                           signoff
===================================== ===================================== =========

"own" marks the project's own scripts, which the sign-off scripts document
gives with their commands. A CI script also holds the settings and the
placed design to the floorplan and scan targets: the frozen outline,
utilization, the SRAM banks' columns, channel and spacing, keep-outs, pin
sides, macro orientation, chains and routing layers. The verification
document gives the tests and runs.


14.1 RTL freeze
---------------

The RTL is frozen at the version whose full run is run 09 of runs/. The
reports of the clock tree, routing and sign-off of runs 07 to 09 called for
flow changes only. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and each such change names it. The
following table gives the RTL changes made after the freeze.

=================================== ==========================================
Change                              Reason
=================================== ==========================================
Bank write data from flops. Each    Run 11 sign-off, func setup at SS: -29.0
bank registers its data source      ps worst and 1.056 ns total over 126
one-hot and acts on migration and   endpoints, of which 51 (0.406 ns) end at
park requests as they stood one     a bank's write-data register or its clock
cycle earlier. The partner half's   gate. They start at the mesh port's entry
bank and row are one flop pair per  state (31), the ports' head slot (9) and
bank, the ports and the mesh port   the partner half's bank and valid flops
offer their row from a register,    (11), and each passed through the
and the mesh port parks its         arbitration or a source's row select to
entries in the order they started.  a 256-bit select.
``dorab_ddc`` refuses any LANES     Design review, T1. With three lanes the
other than 2 with ``$fatal`` at     codec can deliver the next partner half
elaboration, and the ``lanes``      while the pair buffer's capture register
target of the Makefile checks that  is still full. LANES is 2 since run 01,
a LANES = 3 synthesis stops there.  and the capture register is not changed.
Four write-data queue entries per   Design review, T3. A write-data credit
port in place of three              returns three cycles after its push, so
(``WD_DEPTH``).                     with three entries direct writes to one
                                    subchannel ran at one every three cycles
                                    against the DRAM's one line every two.
Line slots of a port free           Design review, T2. A migration half at
independently, and a migration      the head of a port's line slots held the
hold and spare per port take        old-format read behind it until its bank
complete halves out of the slots.   took both rows. With write-back reads and
The banks put migration ahead of    a parked line on that bank the read
parked lines while a second half    returned about 9 cycles after its last
waits, and migration reads are at   beat, against the limit of 6. Freeing
least four cycles apart.            the slots alone still gave 8 in the
                                    bench's test of this case.
A migration burst is launched into  Design review, F1. A controller held its
the decoders only while its port    read returns and then sent them back to
holds fewer than two migration      back, with a write-back and two partner
halves in its line slots, hold and  halves on the same bank. Migration
spare. Otherwise it waits in the    halves filled the hold, the spare and
port register and holds             both line slots, and an old-format read
scN_rd_ready low, so a complete     returned 9 cycles after its last beat
half always moves on in the next    against the limit of 6 in the bench's
cycle.                              test of this case (test=timing_review,
                                    its held-returns part, on sc1).
Each port pushes a read into its    Failing test (test=tag, its stray-burst
expected-tag FIFO at the edge after part). A burst returned while its read's
the read's command transfers on     command still waited in the port was
scN_cmd, from a register that       taken as that read's data, with status 0
follows the head of the command     and no PROTO_ERR, and during a migration
queue. The command queue carries    it was written back as a half of the
the read's kind, half and mesh tag  waiting pair. The FIFO was pushed when
(50 bits in place of 39).           the command entered the port, before the
                                    read was in flight as interface sections
                                    2.2 and 7.3 count it.
The lockstep erasure tables are     Failing test (test=lockstep, its FAIL_DEV
registered for the lane stage that  part). A FAIL_DEV write during lockstep
reads them, one, three and four     reads, which MODE LOCKSTEP accepts, gave
cycles after FAIL_DEV, so every     a lane the Forney syndromes of one
codeword decodes against the value  position and the divisor, mask and erased
of the cycle in which it entered    symbol of the other. Line 0x800002a8 came
its lane.                           back with status 0 and wrong bytes 17 and
                                    18 of codeword 2.
Corrected codewords count where the Failing test (test=tag, its CORR_COUNT
decode is used. An old-format line  part). CORR_COUNT and IRQ_STATUS.CORR
adds the corrections of its two     counted beat 0 of a line whose beat 1
beats when it returns without a tag failed its tag, drained migration reads
failure. A migration half's count   and halves of pairs discarded unwritten,
is kept in its pair's slot, and the against interface section 5.4. With sc0
pair's total is added when its      device 3 erased and a migration read
write-back starts.                  failing on sc1, CORR_COUNT read 278 in
                                    place of 24.
=================================== ==========================================
