#####################
Dorab-DDC integration
#####################

One ``dorab_ddc`` is placed per DDR5-8800 channel, twelve in the processor, in
the slot between the channel's two subchannel controllers, which hug the DDR
PHY, and the mesh stop. The block is a 4:1 strip with the subchannel links on
its west long edge, the mesh-stop links on the east edge, and APB, test and
scan at the north end. These notes give what the block assumes of its
neighbours and what chip integration receives. The ports and their behaviour
are given in the interface document.


============
1 Neighbours
============

1.1 Subchannel controllers
--------------------------

The block relies on each controller for the rules in the following table.
They are not checked by the block, except as the last column gives.

=========================================== ===================================
Assumption                                  If broken
=========================================== ===================================
Commands to one address are executed in     A read can miss an earlier write or
the order given                             see a later one, and a migration
                                            can write back stale data
Read data returns in command order, two     A burst with a wrong tag fails its
beats per read, beat 0 first, without       read with PROTO_ERR (interface,
interleaving bursts                         section 7.3). Reordered reads with
                                            equal tags go unseen.
Write beats are matched with write commands Data is written to the wrong
in order, and are accepted before, with or  address
after their command
The tag of a read is returned unchanged on  The read fails with PROTO_ERR
both of its beats
=========================================== ===================================

A link has at most 64 reads in flight. The block can hold scN_rd_ready low on
one link while a lockstep half waits for its partner on the other link, so
the two controllers must return reads independently of each other.

The controllers share mclk with the block and are reset by mrst_n with it
(section 2). After the reset a controller must not return data for a command
given before it, because the block would count the beat as a protocol error.

1.2 Mesh stop
-------------

The mesh stop must take every response on ms_rd and ms_wc in the cycle in
which its valid is high, because neither link has a ready. It must send the
lines on ms_wd in the order of the write requests on ms_req. Its read
trackers can rely on a read latency, from the last read beat to ms_rd
without contention, of at most 6 cycles in the old format and 14 in
lockstep. Under contention a line waits in the block until ms_rd is free, so
the trackers must not time out on that latency alone.

Responses return in any order, matched by the mesh tag, which the block
returns unchanged and never interprets.


========
2 Resets
========

mrst_n is the channel reset. The same reset must also reset both subchannel
controllers and this channel's mesh-stop trackers, and the contents of the
channel's memory are not kept across it. The block clears all its state,
configuration included, and comes up in MODE NORMAL with CURSOR 0 and
ms_req_ready low. Firmware then restores FAIL_DEV, MODE and the other
configuration, and sets CTRL.ENABLE. A migration that was in progress is not
resumed, because the memory it was rewriting is gone.

prst_n resets only the APB side and can be asserted alone, with traffic and
configuration unaffected. Each reset asserts asynchronously and is released
inside the block by its own synchronizer, so neither needs to be timed to its
clock at the pin. The minimum lengths, with both clocks running for mrst_n,
are given in the interface document, section 8.1.


========================
3 Clocks and port timing
========================

3.1 mclk
--------

mclk comes from the memory PLL, is shared with the controllers and enters the
block at the middle of its west edge. The block's tree is built to a
two-sided insertion target so that its port registers are clocked with the
controllers. The figures at each corner are given in the following table
and are filled in from the routed runs: the mean and the largest distance
from it are the sign-off command's, the skew is the project's clock report's.
The SS window is the target, and the TT and FF figures are for the owners of
the controllers and the mesh stop to match. The spread and the skew miss
their targets in run 11, because of one late port register
(``g_port[0].u_port.skid_valid_q``).

============ ============================ ============= ========= ===============
Corner       Mean arrival at port         Port-path     Skew      Run
             registers                    spread
============ ============================ ============= ========= ===============
SS           350.1 ps (target 330 to      82.6 ps       112.2 ps  11
             350 ps)                      (target 25)   (target
                                                        80)
TT           268.4 ps                     74.4 ps       100.1 ps  11
FF           222.3 ps                     69.2 ps       93.0 ps   11
============ ============================ ============= ========= ===============

The block's clock can arrive up to 20 ps earlier than the controllers' at SS
within the window. The west-link budgets must allow for that, as set-up
margin on the block's inputs and hold margin on its outputs.

3.2 Port budgets
----------------

The block is signed off with the port budgets in the following table, counted
from the mean clock arrival at its port registers. Every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 5 fF. Every port is registered at
the block's edge, and no input reaches an output in the same cycle.

============== ============== ============ ============== =============
Ports          Input, max     Input, min   Output, max    Output, min
============== ============== ============ ============== =============
sc0_*, sc1_*   365 ps         20 ps        365 ps         0 ps
ms_*           455 ps         20 ps        455 ps         0 ps
apb_*          5 ns           20 ps        5 ns           0 ps
============== ============== ============ ============== =============

3.3 pclk and tclk
-----------------

pclk is the 100 MHz APB clock of the management fabric. It is asynchronous to
mclk, and no phase relation is needed, because every crossing goes through
synchronizers and a four-phase handshake. An APB access takes up to 16 pclk
cycles, and apb_irq is a level on pclk.

tclk is the 100 MHz test clock of the test controller and enters at the north
end. With test_mode 1 it drives both the mclk and the pclk trees through the
clock muxes at their roots, in shift and in capture. test_mode is static and
must be 0 in functional operation. In capture every path is timed on tclk,
pclk to mclk included, so the test program needs no masks.


=======
4 Power
=======

The block's supply pins are the M7 straps of its grid. Static IR drop is
judged with the supply fed at those pins and 3 mW for each of the eight SRAMs,
against 3% per rail. That 3% is this block's share of the drop. Drops add
across the levels of a hierarchy, so the processor grid must deliver the
supply to the block's M7 pins within its own share. The block's power on the
testbench's workload is given in the README when it has been measured.


======
5 Scan
======

The block has full scan with 24 chains, from scan_in[i] to scan_out[i]. The
chains are balanced in length and stitched by location, each within one
clock tree. The scan flops are SDFH cells, which have only an inverted
output, so every flop inverts the shifted data and a chain of odd length
inverts as a whole. The order, length and inversion of each chain are handed
over with the netlist.

In test mode the reset synchronizers run on tclk and their own flops are not
in any chain. mrst_n and prst_n reach the logic as synchronous resets two tclk
edges after they fall and release four edges after they rise, and the port
handshakes are gated by the same synchronized reset, so no reset pin reaches a
port output within one cycle. They must be held high in capture except to
test the reset logic. Every clock gate is
enabled while scan_en is 1, and in capture each gate follows its own enable.


================
6 Hand-off views
================

The Makefile builds every view from the routed database. The views are given
in the following table.

=============== ==============================================================
View            Contents
=============== ==============================================================
GDS             The routed block with its eight SRAMs
LEF             Abstract with pins on M4 (sides) and M5 (north end), supply
                pins on M7, and obstructions up to M7
Liberty         Timing models of func, shift and capture at SS, TT and FF
Netlist         Final netlist with scan, and the scan chain description
SPEF            Parasitics at each corner
SDC             Constraints of func, shift and capture, each exception with
                its written reason
Hold report     Hold buffers and delay cells, with their share of
                standard-cell area
=============== ==============================================================

Figures that rest on the SRAM's typical-corner view are estimates, and the
Liberty models carry the same SRAM timing.
