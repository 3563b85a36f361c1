======================================
Codec: RS(10,8) and lockstep pipelines
======================================

1 Design
========

The codecs implement the two codes and the decoding rules of the
specification (sections 2 and 3). Each subchannel port holds four RS(10,8)
decoders (``rs10_dec``) and four encoders (``rs10_enc``), one per codeword of
a link beat. The lockstep read path is ``ls_codec``, which gathers both halves
of a pair, decodes its eight RS(20,16) codewords in LANES decode lanes
(``ls_dec_lane``) and assembles both lines. The lockstep write path is
``ls_encoder``, which encodes one row pair at a time in two encode lanes
(``ls_enc_lane``) and adds the poison pattern where asked.

Every sum over GF(2^8) is written as the parity of a masked vector, so that
synthesis builds a balanced XOR tree for each output bit. The masks are
constants, computed at elaboration by functions of the module from the field
helpers of ``ddc_pkg``. The variable multiplications of the lockstep decoder
use ``gf_mul_tree``, a carry-less product followed by reduction by the field
polynomial.

The modules are listed in the following table.

=============== ======================================== ===================
Module          Function                                 Latency (cycles)
=============== ======================================== ===================
``rs10_enc``    Two check symbols from eight data        0 (combinational)
``rs10_dec``    Single error or erasure decode           2
``ls_enc_lane`` Four check symbols from sixteen data,    0 (combinational)
                poison pattern added
``ls_encoder``  Two encode lanes, row pair to link beat  3
                r of both subchannels
``ls_gather``   Half register per port, lane feed        ---
``ls_erasure``  Erasure locator and divisor table for    1, 3 and 4 after a
                FAIL_DEV                                 FAIL_DEV change
``ls_dec_lane`` Erasure plus one error decode of one     5
                RS(20,16) codeword
``ls_codec``    Gather, lanes and pair assembly          9 (LANES = 2),
                                                         8 (LANES = 3)
=============== ======================================== ===================

2 Check symbols
===============

Both codes are systematic, and the check symbols make every syndrome zero. The
check positions have locators x_p (alpha^8 and alpha^9 in RS(10,8), alpha^8,
alpha^9, alpha^18 and alpha^19 in RS(20,16)). A data symbol d_i at position i
contributes L_p(alpha^i) d_i to check p, where L_p is the Lagrange basis
polynomial of x_p over the check locators:

    L_p(z) = product over q != p of (z + x_q) / (x_p + x_q)

The generator constants L_p(alpha^i) are computed at elaboration, so each
check bit is one XOR tree over the data bits (64 inputs in ``rs10_enc``, 128
in ``ls_enc_lane``). The leading coefficient of L_p is the poison pattern
P(1), whose syndromes are (0, 0, 0, 1). ``ls_enc_lane`` adds s P(1) to the
checks with s = 1, alpha or alpha^2 for ``poison`` = 01, 10 or 11. P(1) is taken
from the constants of ``ddc_pkg``, and the unit benches check that every
encoded codeword has the syndromes (0, 0, 0, s).

3 RS(10,8) decoder
==================

``rs10_dec`` takes one codeword a cycle, and ``out_valid`` follows
``in_valid`` by exactly two cycles. Its stages are given in the following
table.

======= ============================================= ==============================
Stage   Logic                                         Registers
======= ============================================= ==============================
1       S0 and S1 (XOR trees over the 80 codeword     S0, S1, data, erasure one-hot
        bits), erasure position decoded
2       S1 = alpha^j S0 compared for j = 0 to 9,      out_data, out_corrected,
        candidates restricted to the erased position  out_uncorrectable
        when erase_en is set, S0 added at the match
======= ============================================= ==============================

With both syndromes zero every position matches and the correction is zero,
so the codeword passes unchanged with both flags low. A correction at a check
position (8 or 9) sets ``out_corrected`` and leaves the data unchanged.

4 Lockstep encoder
==================

``ls_encoder`` accepts a row pair (row r of both halves, four codewords) and
returns link beat r of both subchannels three cycles later (localparam
``LS_ENC_LATENCY``). The two lanes encode codewords 0 and 1 in the first
cycle after acceptance and codewords 2 and 3 in the second, so ``in_ready``
is low in the first of these cycles and a row pair can be accepted every
other cycle. This matches the pair buffer, which delivers one pair (two row
pairs) every four cycles. The timing of one row pair is given in the following
table, counted from the cycle c in which it is accepted.

======= ===============================================================
Cycle   Activity
======= ===============================================================
c       Row pair and poison setting taken into the row register
c + 1   Lanes encode codewords 0 and 1, checks held
c + 2   Lanes encode codewords 2 and 3, both beats registered, next
        row pair may be accepted
c + 3   ``out_valid`` high with ``out_beat``
======= ===============================================================

5 Lockstep decoder
==================

5.1 Gather and lane feed
------------------------

``ls_gather`` keeps one half register per port, made of a slot for link beat
0 and a slot for link beat 1. A beat is accepted into the slot that its port
fills next. The lanes take the codewords of a pair in fixed groups of LANES,
in order, and group n holds codewords n LANES to n LANES + LANES - 1. Lane l
therefore always decodes codeword l, l + LANES and so on, and its input
multiplexer has at most four inputs. A group is fed once the slots that hold
its codewords are full on both ports. Feeding starts when beat 0 of both
halves is in, and crosses the beat boundary without a gap. The groups are
given in the following table.

======= ======================== =======================================
LANES   Groups (codewords)       Slot release
======= ======================== =======================================
2       0-1, 2-3, 4-5, 6-7       Beat 0 after group 2-3, beat 1 after 6-7
3       0-2, 3-5, 6-7            Beat 0 after group 3-5, beat 1 after 6-7
======= ======================== =======================================

A slot is free again in the cycle after its last group is fed, so the next
half can enter while the current pair is still being fed. ``in_ready`` of a
port is low while the slot for its next beat is full. That happens when a
second half arrives before the first has paired, and for at most
ceil(8 / LANES) - 1 cycles while the lanes take the previous pair.
``in_last`` must match the slot that the port fills next, which an assertion
checks.

The metadata of a pair is port 0's ``in_meta`` with beat 0 of its half.
``out_fail`` is set when ``in_bad`` was set with any of the four beats of the
pair. The pair is decoded in either case.

5.2 Erasure tables
------------------

``ls_erasure`` turns FAIL_DEV into the constants that the lanes share: the
one-hot erased position, alpha^f, and the divisor 1 / (alpha^j + alpha^f) for
every position j (zero at j = f). The tables are read from constant columns
by the one-hot position and registered when ``fail_dev`` changes.

Each table is registered for the lane stage that reads it, and follows
``fail_dev`` by as many cycles as that stage follows the lane input, as the
following table gives.

=================================== ====== ========= =====================
Table                               Bits   Read by   Follows ``fail_dev``
=================================== ====== ========= =====================
``erase_loc`` (alpha^f)             8      Stage 2   1 cycle
``erase_onehot``, ``divisor``       180    Stage 4   3 cycles
``erase_data`` (data positions)     16     Stage 5   4 cycles
=================================== ====== ========= =====================

Because a lane never stalls, a codeword that enters a lane in cycle c
decodes against ``fail_dev`` of cycle c in every stage. Codewords in flight
at a change decode against either value, each against one of them. FAIL_DEV
can change only while the migration is stopped and drained.

5.3 Decode lane
---------------

Each lane takes one codeword a cycle and has five stages, given in the
following table. The sixteen data symbols and a tag travel alongside.

======= ================================================ =========================
Stage   Logic                                            Registers
======= ================================================ =========================
1       S0 to S3 (XOR trees over the 160 codeword bits)  Syndromes, data
2       Forney syndromes T_k = S_k+1 + alpha^f S_k,      T0 to T2, alpha^10 T0,
        T0 nonzero                                       alpha^10 T1, S0
3       T1 = alpha^j T0 and T2 = alpha^j T1 for j = 0    Match per position,
        to 19, clean and poison classification           poison value of T2
4       Erased position and zero T0 masked, divisor      Divisor, located data
        of the located position selected, bad and        position, bad, corrected
        corrected flags
5       e = T0 x divisor, located symbol + e, erased     out_data, out_bad,
        symbol + S0 + e                                  out_corrected
======= ================================================ =========================

The compare of stage 3 avoids a division. Each of the 20 candidate locators
is a constant, so every j is tested at once with two constant multiplications
and two 8-bit compares. Positions 10 to 19 are compared against the copies
alpha^10 T0 and alpha^10 T1 with the constants alpha^0 to alpha^9, which
halves the load on each stage 2 register. Without a located error the divisor
is zero, so e is zero and the erased symbol takes S0, which covers the
erasure-only and poison cases. The per-half ``out_bad`` follows the rules of
the specification (section 3): 01, 10 and 11 for T2 = 1, alpha and alpha^2
with T0 = T1 = 0, 11 for any other uncorrectable codeword. ``out_corrected``
is set for a located error and for an erasure-only codeword with S0 nonzero.

5.4 Pair assembly
-----------------

Lane 0 takes part in every group, so its tag carries the group number, the
last-group flag, ``out_fail`` and the metadata. Each group writes its
codewords into its own part of the line registers, and ``out_bad`` (OR over
the codewords) and ``out_corr`` (count of corrected codewords, 0 to 8)
accumulate from group 0 on. ``out_valid`` is high in the cycle after the last
group leaves the lanes, for one cycle.

5.5 Latency and throughput
--------------------------

The following table counts the clock edges of a lockstep read with two lanes
and no contention. Edge 0 takes beat 1 of the later half into its slot, so
``in_valid`` of that beat is high in the cycle before edge 0, and beat 0 of
both halves was taken at edge -1 or earlier.

======= ======================================= ================================
Edge    Stage                                   Codewords
======= ======================================= ================================
0       Slot of beat 1, lane stage 1            0, 1
1       Lane stage 1                            2, 3
2       Lane stage 1                            4, 5
3       Lane stage 1                            6, 7
7       Lane stage 5                            6, 7 leave the lanes
8       Pair assembly, ``out_valid`` high       ---
======= ======================================= ================================

``out_valid`` is therefore high nine cycles after the cycle in which
``in_valid`` carries the later half's beat 1. With three lanes the last group
enters one edge earlier and the latency is eight cycles. When beat 0 arrives
two or more cycles ahead of beat 1, the first groups are fed early and the
latency with two lanes drops to eight. The port register in front of
``ls_codec`` and the response register behind it add one cycle each, so
ms_rd_valid rises 10 edges after the edge that takes the last beat from the
west link (9 with three lanes), against the specification's limit of 14.

A pair leaves every ceil(8 / LANES) cycles when both ports deliver
continuously: four cycles with two lanes, three with three.

6 Trial timing
==============

Each codec module was synthesized on its own with the synthesis settings of
the flow: Yosys with the slang frontend (``synth -flatten``), ``dfflibmap``
onto the SEQ RVT SS library, and ``abc`` with the flow's speed script,
``-D 909``, a BUFx2 driver and 3.9 fF load, against the RVT SS Liberty files
of the kit and with the flow's barred cells left out. OpenSTA then timed the
netlists at a 909 ps ideal clock with the SS libraries, without wires, scan
flops or derating. Inputs were given 60 ps of delay and a flop as their
driver, to stand in for the register in front. These figures are a trial
estimate only. The flat design adds wire, the scan flop's clock-to-output and
5% derating, which is why each stage must keep 150 ps of slack here.

The worst setup slack of each stage is given in the following table.

================================= ============ ============= ============= ==============
Stage                             rs10_dec     ls_dec_lane   ls_codec,     ls_codec,
                                               alone         LANES = 2     LANES = 3
================================= ============ ============= ============= ==============
Stage 1 (from the inputs, in      479 ps       400 ps        245 ps        264 ps
ls_codec from the half registers
through the lane feed)
Stage 2                           393 ps       304 ps        310 ps        274 ps
Stage 3                           ---          395 ps        352 ps        395 ps
Stage 4                           ---          327 ps        318 ps        346 ps
Stage 5                           ---          296 ps        283 ps        245 ps
Gather control (slot flags,       ---          ---           404 ps        382 ps
group)
Pair assembly and status          ---          ---           563 ps        463 ps
Clock gate enables                692 ps       599 ps        429 ps        367 ps
================================= ============ ============= ============= ==============

The worst register-to-register stage has 245 ps of slack: the lane feed into
stage 1 with two lanes, and stage 5 with three. ``ls_encoder`` has 288 ps in
both lane passes. ``rs10_enc`` and
``ls_enc_lane`` are combinational with 330 ps and 435 ps from input to
output. A run with the generic ABC script of Yosys, which leaves the fanout of
registers unbuffered, gave 169 ps for the worst stage of ``ls_dec_lane``
alone.

The cell counts and areas are given in the following table.

=============== ======== ==============
Module          Cells    Area (um2)
=============== ======== ==============
``rs10_enc``    203      34
``rs10_dec``    799      126
``ls_enc_lane`` 997      160
``ls_encoder``  6,164    912
``ls_dec_lane`` 4,742    695
``ls_codec``    15,763   2,475
(LANES = 2)
``ls_codec``    21,777   3,293
(LANES = 3)
=============== ======== ==============

The lockstep codec (``ls_codec`` and ``ls_encoder``) comes to about 21,900
cells with two lanes and 27,900 with three. Registers are about a quarter of
the cells, because every lane carries the 128 data bits through all five
stages.

7 Unit benches
==============

The benches in ``tests/unit/codec`` are self-checking and run under Verilator
(``--binary --timing``) with ``tests/unit/codec/run.sh``, which writes into
``build/codec/unit``. Each compares the units with reference decoders written
in the bench from the rules of the specification, and with two sets of
vectors from the Python reference model: the committed codec vectors in
``tests/cases/codec`` and 300 random records of each kind that
``tests/unit/codec/model_vectors.py`` draws from the model at every run. The
benches are listed in the following table.

================== ==========================================================
Bench              Contents
================== ==========================================================
``rs10_tb``        4,000 random codewords through ``rs10_enc`` and
                   ``rs10_dec`` with random gaps: clean, clean with an
                   erasure, one error, erasure, erasure plus one error,
                   error beside an erasure, two errors, random words.
                   Latency of exactly two cycles. Model vectors of the
                   old-format encode and decode, eight codewords a burst.
``ls_lane_tb``     4,000 codewords through ``ls_enc_lane``, ``ls_erasure``
                   and ``ls_dec_lane`` over every erased position: clean,
                   erasure, erasure plus one error, erasure plus two errors,
                   one error, poison of each setting, poison plus one error,
                   Forney syndromes (0, 0, s) with other s, random words.
                   Tag, latency of exactly five cycles, encoder syndromes.
``ls_codec_tb``    Run at LANES = 2 and 3. ``ls_encoder`` with random gaps
                   (order, latency, syndromes, data). ``ls_codec`` latency
                   with both halves together and with the second half late,
                   throughput with both ports always full, the port stall,
                   600 random pairs with random classes, skew, erasure
                   position and tag failures, and the model vectors of the
                   lockstep encode and decode.
================== ==========================================================

The results of the last run are given in the following table.

===================== ======== ==============================================
Bench                 Result   Figures
===================== ======== ==============================================
``rs10_tb``           pass     740 model records, 0 mismatches
``ls_lane_tb``        pass     393 codewords with an erasure and two errors,
                               all reported bad
``ls_codec_tb``,      pass     latency 9, one pair every 4 cycles,
LANES = 2                      808 model records, 0 mismatches
``ls_codec_tb``,      pass     latency 8, one pair every 3 cycles,
LANES = 3                      808 model records, 0 mismatches
===================== ======== ==============================================
