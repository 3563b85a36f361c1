===============
Reference model
===============

1 Design
========

The reference model is the executable form of the data path of ``dorab_ddc``. It is written
in Python 3 with the standard library only and runs one request at a time. It holds the
field and both codes, the link-beat layout, and a line-level model of the block that keeps a
channel memory of bursts per subchannel and answers mesh reads and writes, migration and
read-modify-write with the data and status that the block must return.

The model is split into four modules in ``model/``.

.. table:: Modules of the reference model

   ================  =============================================================================
   module            contents
   ================  =============================================================================
   ``gf256.py``      GF(2^8) with x^8+x^4+x^3+x^2+1 and alpha = 2, log tables, small linear solver
   ``codec.py``      RS(10,8) and RS(20,16) encoders and decoders, poison pattern P(s)
   ``layout.py``     link beat to codewords, codewords to line bytes, rows of a half
   ``ddc_model.py``  channel memory with device faults, burst and pair codecs, block model
   ================  =============================================================================

2 Codes
=======

Both codes are systematic with check symbols solved so that every syndrome is zero, from a
Vandermonde system on the check positions (8 and 9 in RS(10,8), 8, 9, 18 and 19 in
RS(20,16)). The decoders follow the decoding rules of the specification symbol for symbol.
The RS(10,8) decoder corrects one error, or with FAIL_DEV in its subchannel corrects only
the failed device and reports any other syndrome as uncorrectable. The RS(20,16) decoder
forms the Forney syndromes T0 to T2 of the erased position and separates four outcomes:
erasure only, erasure plus one error, the poison pattern, and uncorrectable.

The poison pattern P(s) is the only pattern on positions 8, 9, 18 and 19 with syndromes
(0, 0, 0, s). The model solves it from the code and compares P(1) with the constants of the
RTL package in its self-test. The values are given in the following table.

.. table:: Poison pattern P(1)

   ========  ========  ========  ========
   pos. 8    pos. 9    pos. 18   pos. 19
   ========  ========  ========  ========
   0x64      0xA1      0x50      0x95
   ========  ========  ========  ========

P(s) is s * P(1), with s = 1 for half 0, alpha for half 1 and alpha^2 for both halves. With the
erased device and one further device in error, the Forney syndromes become
(E, E alpha^j, E alpha^2j + s) for an error of value e at position j and E = e (alpha^j +
alpha^f). The ratio test of the one-error rule then fails by exactly s, so the decoder reports
both halves uncorrectable and never returns the poisoned half as good.

3 Block model
=============

``ChannelMemory`` stores eight codewords per subchannel and pair address and applies device
faults when a burst is read (a device stuck at a value, or a device with flipped bits). Stored
soft errors are placed with ``corrupt``. Unwritten bursts read as zero, which is a codeword of
both formats.

``DorabModel`` holds MODE, FAIL_DEV, CURSOR and PAIR_COUNT and chooses the format of a pair as
the block does: old format in NORMAL, lockstep in LOCKSTEP, and lockstep below CURSOR in
MIGRATE. The operations are given in the following table.

.. table:: Operations of the block model

   ===================  ==========================================================================
   operation            behaviour
   ===================  ==========================================================================
   ``read(A)``          decodes pair A[31:1] in its format, returns line of half A[0] and status
   ``write(A, line)``   old format: encodes the line into subchannel A[0]. Lockstep: reads the
                        pair, merges the line, poisons the partner half if it is bad, writes both
   ``migrate_pair()``   decodes both halves of the pair at CURSOR in the old format, writes the
                        lockstep codeword with each bad half poisoned, advances CURSOR
   ``migrate_all()``    migrates until CURSOR reaches PAIR_COUNT and MODE becomes LOCKSTEP
   ===================  ==========================================================================

The model also keeps ERR_PAIR, CORR_COUNT, UNCORR_COUNT and POISON_COUNT without saturation.
A poisoned half is written with the data that the old-format decoder returned for it, which
is the received data. That data is never returned as good.

The model leaves out everything of the block that concerns time and order: the locked
window between CURSOR and ISSUE, trackers, the expected-tag FIFOs, tag mismatches and
protocol errors, register guards and resets. Those are defined by the specification and
checked by the testbench and the protocol models.

4 Vectors
=========

``model/gen_cases.py`` writes the codec vectors of ``tests/cases/codec`` from a fixed seed.
Each decode vector is built from known data and a known error pattern, and the generator
stops with an error if the model does not correct a case that must be corrected or report a
case that must be reported, so the files never record a miscorrection as expected behaviour
except in the two classes that exist to show the single-error rule. The record formats and
case classes are given in the README of that folder.

The vectors are regenerated and checked with these commands from the repository root.

.. code-block:: sh

   python3 model/gen_cases.py            # rewrite the four files
   python3 model/gen_cases.py --check    # exit 1 if a file differs
   python3 -m unittest discover -s tests/model

5 Self-tests
============

The self-tests in ``tests/model`` take about 12 seconds. The test of the RTL package and the
``$readmemh`` test compile small harnesses with Icarus Verilog and fail when it is not
installed. What each group covers, and whether it is exhaustive or sampled, is given in the
following table.

.. table:: Self-test coverage

   ========================================  ===============================================================
   check                                     extent
   ========================================  ===============================================================
   field multiply against shift-and-add      exhaustive over all 65,536 pairs
   link beat bit to symbol bit               exhaustive over all 320 bits, plus hand-built beats and lines
   RS(10,8) single error corrected           exhaustive over position and value, two sampled codewords
   RS(10,8) erasure corrected                exhaustive over position and value, two sampled codewords
   RS(10,8) erasure plus one error reported  exhaustive over both positions and the error value,
                                             erasure value sampled
   RS(20,16) erasure corrected               exhaustive over position and value
   RS(20,16) erasure plus one error          exhaustive over both positions and the error value,
   corrected                                 erasure value sampled
   RS(20,16) erasure plus two errors         exhaustive over position sets, eight sampled value pairs each
   reported
   poison marks its half, good half correct  exhaustive over erasure position and value
   poison plus one error stays reported      exhaustive over poison setting, both positions and the error
                                             value, erasure value and data sampled
   no pattern of weight 3 or less has        exhaustive over position sets (every 3 by 3 minor nonsingular),
   syndromes (0, 0, 0, s)                    which covers every value
   Forney syndromes (0, 0, s), s not a       exhaustive over s and erasure position
   poison value, reported
   P(1) equals the RTL package constants     text of the package
   layout and field functions of the RTL     16 random beats, alpha^0 to alpha^299, sampled products,
   package equal the model                   in Icarus Verilog
   block: migration, read-modify-write and   directed, including both design-review cases
   poison
   vector files current and consistent       every record decoded or encoded again, files regenerated
                                             and compared, every file read by ``$readmemh``
   ========================================  ===============================================================
