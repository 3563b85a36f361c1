=====================================
Registers and APB crossing
=====================================

1 Design
========

The registers of Dorab-DDC live in the mclk domain, in ``ddc_regs``, next to
the sequencer that reads them every cycle. Firmware reaches them over APB3 on
pclk through ``apb_bridge``, which turns each APB access into one register
access on mclk with a four-phase request and acknowledge handshake. Every
access that reaches the mclk side therefore has wait states. A normal access ends about 8 pclk cycles
after the edge that samples its setup phase, and never more than 16 pclk
cycles after the later of that edge and the end of the pclk reset.

The pclk side holds the address, write data and direction stable while its
request is high. The mclk side holds the read data and the error flag stable
while its acknowledge is high. Only the request, the acknowledge, the mclk
ready state and the interrupt cross through two-flop synchronizers (``sync2``).
The held buses are captured on the far side with an enable taken from a
synchronizer output, so they are qualified crossings.

``ddc_regs`` answers every access in the cycle after it is presented, so the
mclk side of the bridge never waits on the register file.

2 Register map
==============

Every register is 32 bits at a word-aligned byte offset, and bits 1:0 of
apb_paddr are ignored. The register map is given in the following table.
Offsets that it does not list read 0 and ignore writes without error, and
undefined bits read 0.

======= ============== ============ ============ ==================================
Offset  Name           Access       Reset        Fields
======= ============== ============ ============ ==================================
0x000   ID             RO           0x0DDC_0001  [31:0] block identifier
0x004   CTRL           RW           0x0000_0000  [0] ENABLE, [1] MIG_RUN
0x008   MODE           RW, guarded  0x0000_0000  [1:0] 0 NORMAL, 1 MIGRATE,
                                                 2 LOCKSTEP
0x00C   FAIL_DEV       RW, guarded  0x0000_0000  [31] VALID, [4:0] DEV (0 to 19)
0x010   CURSOR         RW, guarded  0x0000_0000  [30:0] CURSOR
0x014   PAIR_COUNT     RW, guarded  0x0000_0000  [31:0] PAIR_COUNT
0x018   ISSUE          RO           0x0000_0000  [30:0] ISSUE
0x01C   STATUS         RO           0x0000_0002  [0] MIG_BUSY, [1] STOPPED_DRAINED,
                                                 [2] PROTO_ERR
0x020   IRQ_STATUS     W1C          0x0000_0000  [0] MIG_DONE, [1] PROTO_ERR,
                                                 [2] POISON, [3] UNCORR, [4] CORR
0x024   IRQ_ENABLE     RW           0x0000_0000  [4:0] enable of each IRQ_STATUS bit
0x028   ERR_PAIR       RO           0x0000_0000  [30:0] latest poisoned pair
0x02C   CORR_COUNT     RO, WC       0x0000_0000  [31:0] corrected codewords
0x030   UNCORR_COUNT   RO, WC       0x0000_0000  [31:0] failed mesh reads
0x034   POISON_COUNT   RO, WC       0x0000_0000  [31:0] halves written poisoned
0x038   ERR_TAG        RO           0x0000_0000  [7:0] latest failed mesh tag
======= ============== ============ ============ ==================================

CURSOR and ISSUE read the sequencer's pointers. A CURSOR write is passed to
the sequencer as a one-cycle strobe (``cfg_cursor_wr``) with the value, one
mclk cycle after the access, and the sequencer loads both pointers from it.
The field meanings, the write rules and the events behind IRQ_STATUS and the
counters are specified in the interface specification, sections 5.2 to 5.4.

3 Write checks
==============

A write that breaks a rule is dropped whole and ends with PSLVERR. The checks
are made in the mclk cycle of the access, against the register state of that
cycle, and are listed in the following table.

============== ===============================================================
Register       Condition for PSLVERR
============== ===============================================================
MODE           STOPPED_DRAINED is 0, the value is 3, or the value is 1 or 2
               while FAIL_DEV.VALID is 0
FAIL_DEV       STOPPED_DRAINED is 0, VALID is 1 with DEV above 19, or VALID
               is 0 while MODE is 1 or 2
CURSOR         STOPPED_DRAINED is 0
PAIR_COUNT     STOPPED_DRAINED is 0
CTRL           MIG_RUN is 1 while MODE is not 1
any            The pclk side sees the mclk side not ready (section 5)
============== ===============================================================

An event of the block wins over a write in the same mclk cycle. The migration
done and protocol error events clear MIG_RUN after a CTRL write, the migration
done event sets MODE to 2 after a MODE write, and an IRQ_STATUS bit that is
set in the cycle of its W1C write stays set. A counter that is cleared in the
cycle of an event holds the count of that event.

4 Access sequence
=================

The bridge runs the following steps for each access. Cycle counts are of the
clock of the side that acts.

====== ======== =============================================================
Step   Side     Action
====== ======== =============================================================
1      pclk     The setup phase is sampled. Address, data and direction are
                held and the request rises.
2      mclk     The request synchronizer output rises. The held request is
                captured into the access registers and ``acc_valid`` pulses.
3      mclk     ``ddc_regs`` performs the access and returns data and error
                one cycle later, with ``acc_done``.
4      mclk     Data and error are held and the acknowledge rises.
5      pclk     The acknowledge synchronizer output rises. Data and error are
                captured and the request falls.
6      mclk     The request is seen low and the acknowledge falls.
7      pclk     The acknowledge is seen low. One more cycle is spent checking
                the mclk ready state, then apb_pready is raised for one cycle.
====== ======== =============================================================

apb_pready is a register output, so the response comes in the cycle after
the pclk side decides it. A new access starts only once the acknowledge of
the previous one has been seen low.

The extra cycle in step 7 is needed because mrst_n clears the held read data
and the acknowledge at the same mclk edge at which it clears the ready state,
and the two synchronizers can resolve that edge one pclk cycle apart. An
access that saw the acknowledge and then loses the ready state by the end of
step 7 ends with PSLVERR, so a read that may have captured cleared data is
never returned with OKAY.

5 Resets
========

5.1 Reset synchronizers
-----------------------

Each domain has a ``rst_sync``. Two flops with asynchronous clear
(``rst_async_q``) give ``rst_async_n``, which asserts with the pin and
releases on the second clock edge that samples the pin high. Two flops
without clear (``rst_sync_q``) follow them and give ``rst_n``, the
synchronous reset of every other flop of the domain. In test mode both
outputs take the pin directly. These four flops per domain must stay out of
the scan chains.

The bridge uses ``p_rst_async_n`` in two places. The request to mclk is the
request flop ANDed with it, so the request falls at once when prst_n
asserts, while the held address and data clear only with ``p_rst_n`` at
least one pclk period later. The mclk side therefore never samples a request
over changing data. apb_pready and apb_pslverr are ANDed with both pclk
resets.

5.2 Ready state after a reset
-----------------------------

A synchronizer that has just left reset reads 0 for its first two cycles,
whatever its input. Each side of the bridge therefore waits before it trusts
the other side's handshake bit.

The mclk side holds ``m_ready_q`` at 0 in reset, ignores the request
synchronizer for 3 mclk cycles after leaving reset, and sets ``m_ready_q``
once it then sees the request low. It takes requests only while
``m_ready_q`` is 1. A request that was raised before the reset is therefore
never taken after it, because the pclk side must first drop it.

``m_ready_q`` crosses to pclk through a synchronizer. While the pclk side
sees it at 0, an access in flight is ended with PSLVERR and its request
dropped, and a new access ends with PSLVERR after its setup phase without a
request. mrst_n of the minimum length keeps ``m_ready_q`` at 0 for more than
two pclk periods, so the pclk side always sees it.

The pclk side in the same way ignores the acknowledge synchronizer for 3 pclk
cycles after its own reset and then waits to see the acknowledge low. An
access that arrives meanwhile waits with apb_pready low.

5.3 Outcome of each reset
-------------------------

The following table gives the outcome of a reset that meets its minimum
length.

========== ============================================================
Reset      Outcome for an access
========== ============================================================
mrst_n     Every access in flight ends with PSLVERR or OKAY and none
           hangs. A write that ended with PSLVERR leaves the reset value.
           A read that ended with OKAY returns the register value. An
           access whose setup phase begins 5 pclk cycles after mrst_n
           rises ends normally.
prst_n     The access in flight is abandoned by the master. A write is
           performed whole or not at all, and the rest of the
           configuration is kept. An access in the first cycle after the
           reset waits and then ends normally.
========== ============================================================

6 Clock gates and crossings
===========================

Each group of wide registers sits behind its own ``clk_gate``, whose enable
is ORed with the reset so that the group is cleared by it. The groups are
listed in the following table.

=================== ======== ============================ ===================
Gate                Clock    Registers                    Enable
=================== ======== ============================ ===================
u_p_load_gate       pclk     held address, data, write    access starts
u_p_resp_gate       pclk     read data to apb_prdata      data captured or
                                                          access ended early
u_m_acc_gate        mclk     access address, data, write  request taken
u_m_hold_gate       mclk     held read data and error     ``acc_done``
u_config_gate       mclk     FAIL_DEV, PAIR_COUNT, CURSOR any write that
                             value, IRQ_ENABLE            passes its checks
u_count_gate        mclk     ERR_PAIR, ERR_TAG, counters  any event or write
u_response_gate     mclk     read data of ``ddc_regs``    ``acc_valid``
=================== ======== ============================ ===================

The crossings of the bridge are listed in the following table, with the
instance names inside ``apb_bridge``.

============================ ============== ================== ==============
Source                       From, to       Capture            Scheme
============================ ============== ================== ==============
req_q AND p_rst_async_n      pclk, mclk     u_req_sync         synchronizer
ack_q                        mclk, pclk     u_ack_sync         synchronizer
m_ready_q                    mclk, pclk     u_ready_sync       synchronizer
irq_m (``ddc_regs`` irq_q)   mclk, pclk     u_irq_sync         synchronizer
addr_hold_q, wdata_hold_q,   pclk, mclk     acc_addr_q,        qualified by
write_hold_q                                acc_wdata_q,       u_req_sync
                                            acc_write_q
rdata_hold_q, err_hold_q     mclk, pclk     prdata_q,          qualified by
                                            pslverr_q          u_ack_sync
============================ ============== ================== ==============

7 Verification
==============

The unit testbench in tests/unit/regs runs the bridge and the register file
with both reset synchronizers, mclk at 909 ps and pclk at 10 ns. It runs under
Verilator from two random start states and under Icarus in four states, and
checks the following:

* ID, unlisted offsets, read-only registers and every read-write field,
* every refused write of section 3, and the CURSOR strobe,
* W1C, the counters and their clearing writes, ERR_PAIR priority, and
  apb_irq with its enables,
* mrst_n of 20 ns asserted in each of 14 pclk cycles of a read and of a write,
  at three phases each, as in section 5.3,
* prst_n of 20 ns likewise, with PAIR_COUNT watched at every mclk edge for a
  value that is neither the old nor the new one,
* both resets together, and an access in the first cycle after each reset,
* the access time against 16 pclk cycles, counting both end edges (14 at
  most was measured, after prst_n).

A copy of the bridge without the mclk hold-off, and one that answers as soon
as the acknowledge is seen, both fail it. Saturation of the 32-bit counters
at 0xFFFF_FFFF is not reached by the testbench.
