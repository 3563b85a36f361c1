#####################
Dorab-DDC integration
#####################

One ``dorab_ddc`` is placed per DDR5-8800 channel, twelve in the processor, in
the slot between the channel's two subchannel controllers, which hug the DDR
PHY, and the mesh stop. The block is a 4:1 strip with the subchannel links on
its west long edge, the mesh-stop links on the east edge, and APB, test and
scan at the north end. These notes give what the block assumes of its
neighbours and what chip integration receives. The ports and their behaviour
are given in the interface document, and the constraints document gives
every constraint and exception. Figures marked with a run come from that
run's routed layout and are replaced by the release run's.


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
clock at the pin. The minimum lengths in functional mode are given in the
following table. The two resets can overlap in any way and be released in
any order.

========= ============================================== =====================
Reset     Minimum time low                               Clocks running
========= ============================================== =====================
mrst_n    16 mclk cycles and 2 pclk periods, the longer  mclk and pclk
prst_n    2 pclk periods                                 pclk
========= ============================================== =====================

The ready and valid outputs of a domain fall with its reset pin, without a
clock edge, and no transfer takes place before the fifth rising edge that
samples the pin high. The port behaviour during and after each reset is
given in the interface document, section 8. In test mode both resets are
taken on tclk (section 5).


========================
3 Clocks and port timing
========================

3.1 mclk
--------

mclk comes from the memory PLL, is shared with the controllers and enters the
block at the middle of its west edge. The block's tree is built to a
two-sided insertion target so that its port registers are clocked with the
controllers. The figures at each corner are given in the following table,
from the project's clock report on the final layout of run 17: the mean
arrival at the 3,712 port registers, the largest distance of a port
register from it, and the skew over all registers. The SS window is the
target. The TT and FF figures are the arrivals that the owners of the
controllers and the mesh stop must match.

============ ============================ ============= ========= ===============
Corner       Mean arrival at port         Port-path     Skew      Run
             registers                    spread
============ ============================ ============= ========= ===============
SS           340.8 ps (target 330 to      22.0 ps       64.2 ps   17
             350 ps)                      (target 25)   (target
                                                        80)
TT           261.6 ps                     18.5 ps       54.0 ps   17
FF           216.5 ps                     16.4 ps       48.8 ps   17
============ ============================ ============= ========= ===============

The block's clock can arrive up to 20 ps earlier than the controllers' at SS
within the window. The west-link budgets must allow for that, as setup
margin on the block's inputs and hold margin on its outputs.

3.2 Port budgets
----------------

The port budgets are given by mode in the following table. They count from
the mean clock arrival at the block's port registers, which is the
controllers' and the mesh stop's own clock edge when the arrivals of
section 3.1 are matched. An input delay is the time that the neighbour may
take from that edge to the block's pin, and an output delay is the time that
the neighbour needs from the block's pin to its next edge. Every input is
driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF in the sign-off.

========= ============== ====== ============ =========== ============ ===========
Mode      Ports          Clock  Input, max   Input, min  Output, max  Output, min
========= ============== ====== ============ =========== ============ ===========
func      sc0_*, sc1_*   mclk   365 ps       20 ps       365 ps       0 ps
func      ms_*           mclk   455 ps       20 ps       455 ps       0 ps
func      apb_*          pclk   5 ns         20 ps       5 ns         0 ps
func      scan_in,       mclk   455 ps       0 ps        455 ps       0 ps
          scan_out
shift,    every port but tclk   5 ns         0 ps        5 ns         0 ps
capture   tclk
========= ============== ====== ============ =========== ============ ===========

Every port is registered at the block's edge, and no input reaches an output
in the same cycle. The block keeps the rest of the period for its own side of
each path, 544 ps on the west links and 454 ps on the east links. mrst_n and
prst_n carry no port delay in func, and test_mode and scan_en are constants
there.

3.3 pclk and tclk
-----------------

pclk is the 100 MHz APB clock of the management fabric. It is asynchronous to
mclk, and no phase relation is needed, because every crossing goes through
synchronizers and a four-phase handshake. An APB access takes up to 16 pclk
cycles, and apb_irq is a level on pclk.

tclk is the 100 MHz test clock of the test controller and enters at the north
end. With test_mode 1 it drives both the mclk and the pclk trees through the
clock muxes at their roots, in shift and in capture. In capture every path is
timed on tclk, pclk to mclk included, so the test program needs no masks.


================
4 Pins and power
================

4.1 Signal pins
---------------

The pins are placed by the floorplan script in edge regions and ordered by
the placed cells. The following table gives where they lie in the abstract
of run 11, with positions measured from the south-west corner of the
106.434 by 414.720 um outline. Side pins are on M4 and north pins on M5,
each 24 by 84 nm at the edge.

====== ====== =========================================== ====== =====================
Edge   Layer  Ports                                       Pins   Position, um
====== ====== =========================================== ====== =====================
West   M4     sc0_*                                       692    y 73.440 to 203.328
West   M4     mclk                                        1      y 210.240
West   M4     mrst_n                                      1      y 210.336
West   M4     sc1_*                                       692    y 212.064 to 311.904
East   M4     ms_*, between the SRAM banks                1,089  y 134.880 to 320.832
North  M5     apb_*                                       82     x 45.408 to 105.600
North  M5     scan_in, scan_out, scan_en                  49     x 3.552 to 104.256
North  M5     prst_n, pclk, test_mode, tclk               4      x 48.768 to 56.160
====== ====== =========================================== ====== =====================

The abstract obstructs M1 to M7 over the block, so chip routes may cross it
on M8 and above only. The south edge has no pins.

4.2 Supply pins and IR drop
---------------------------

The supply pins are the M7 straps of the block's grid, ten for VDD and ten
for VSS. They are vertical and 0.544 um wide, and run from y 2.151 to
412.569 um. Each VSS strap has a VDD strap 0.8 um east of it, and the pairs
repeat every 10.8 um from x 2.888 to 101.432 um. The chip grid must
connect every strap from above.

Static IR drop is judged with the supply fed at those M7 pins and 3 mW for
each of the eight SRAMs, against 3% per rail. That 3% is this block's share
of the drop. Drops add across the levels of a hierarchy, so the processor
grid must deliver the supply to the block's M7 pins within its own share of
the budget. The figures of run 11 are given in the following table.

================================== ================ =========
Figure                             Value            Run
================================== ================ =========
IR drop, VSS                       0.59%            11
IR drop, VDD                       0.55%            11
Power, testbench workload at TT    82.7 mW          11
================================== ================ =========


====================
5 Test mode and scan
====================

The test pins are given in the following table with their values in each
timing mode. test_mode must be 0 in functional operation and must not change
while any clock runs.

=========== ====== ========== ========== ========== ============================
Pin         Dir    func       shift      capture    Use
=========== ====== ========== ========== ========== ============================
test_mode   in     0          1          1          Selects tclk at both clock
                                                    muxes and in the reset
                                                    synchronizers
scan_en     in     0          1          0          Shift enable of every scan
                                                    flop and test enable of
                                                    every clock gate
tclk        in     ---        clock      clock      Test clock, 10 ns
scan_in     in     static     data       ---        24 chain inputs
scan_out    out    ---        data       ---        24 chain outputs
=========== ====== ========== ========== ========== ============================

The block has full scan with 24 chains, from scan_in[i] to scan_out[i]. The
chains are balanced in length and stitched by location. The pclk tree's
flops lie in the middle of the last chain, so both ends of every chain are
on the mclk tree. The scan flops are SDFH cells, which have only an inverted
output, so every flop inverts the shifted data and a chain of odd length
inverts as a whole. The order, length and inversion of each chain are handed
over with the netlist.

In test mode the reset synchronizers run on tclk and their own flops are not
in any chain. mrst_n and prst_n reach the logic as synchronous resets two tclk
edges after they fall and release four edges after they rise, and the port
handshakes are gated by the same synchronized reset, so no reset pin reaches a
port output within one cycle. They must be held high in capture except to
test the reset logic. Every clock gate is enabled while scan_en is 1, and in
capture each gate follows its own enable.

The sign-off holds test_mode and scan_en constant in each mode, so the
scan_en network is timed only by the flow, against 5 ns of tclk (constraints
document, section 4).


================
6 Hand-off views
================

Every view is built from the final database by ``make views``, which runs one
OpenROAD session for each corner's parasitics and for each mode and corner's
constraints and timing model. The text views are committed in ``views/``,
each with a first line that names its generator, and the sign-off command
holds them equal to the ones that it builds. ``make views-commit`` copies a
new build into that folder, so the copies of the release run are taken by
one command. The views carry no date, and two runs of the views stage on
run 11's final database, one on a single thread a session and one on two,
gave byte-identical LEF, Liberty and SDC files. The views are given in the
following table.

=============== ============================== ================================
View            File                           Contents
=============== ============================== ================================
LEF             dorab_ddc.lef                  Abstract with pins on M4 (sides)
                                               and M5 (north end), supply pins
                                               on M7, obstructions up to M7
Liberty         dorab_ddc_MODE_CORNER.lib      Timing model of func, shift and
                                               capture at SS, TT and FF
SDC             dorab_ddc_MODE_CORNER.sdc      Constraints of each mode at each
                                               corner, each exception with its
                                               written reason
Hold report     hold_report.rpt                Hold buffers and delay cells by
                                               class, with the mode and corner
                                               that needs each class
GDS             final.gds (build only)         The routed block with its eight
                                               SRAMs
Netlist         dorab_ddc.v (build only)       Final netlist with scan
SPEF            dorab_ddc_CORNER.spef (build   Parasitics of each corner
                only)
=============== ============================== ================================

Figures that rest on the SRAM's typical-corner view are estimates, and the
Liberty models carry the same SRAM timing.

6.1 Constraints
---------------

The sign-off constraints count each port budget from the mean clock arrival
at the block's registers, through a helper of the sign-off installation that
picks the register nearest that mean on the layout. The hand-off SDCs are
written from them by ``flow/view_sdc.tcl``, with that register's arrival at
the corner written into every port delay, so that they read with the
netlist, the Liberty and the SPEF alone. An input delay adds the late arrival
to its -max budget and the early arrival to its -min budget, and an output
delay subtracts them, as the timer does with a reference register. The
arrival differs by corner, so there is one file for each mode and corner.
Everything else, exceptions and their reasons included, is the mode's own
text. The arrivals of run 17 are given in the following table.

======= ====== ============= ============= =============
Mode    Clock  SS, ps        TT, ps        FF, ps
               (late/early)  (late/early)  (late/early)
======= ====== ============= ============= =============
func    mclk   369.4/309.2   282.4/237.8   233.5/196.8
func    pclk   386.6/337.1   285.0/249.1   225.2/197.2
shift   tclk   564.1/481.5   426.1/364.2   349.0/299.3
capture tclk   564.1/481.5   426.1/364.2   349.0/299.3
======= ====== ============= ============= =============

Flat timing with these files must read two settings beside them, as the
sign-off command does: recovery and removal checks and clock-gating checks
are enabled (in OpenSTA, ``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled``). The kit's sequential Liberty files also
need one change. Each ICG cell has two conditional fall arcs from CLK to
GCLK and an unconditional rise arc, and OpenSTA disables the unconditional
arc once case analysis makes a condition true. With scan_en at 1 in shift,
every register behind a clock gate then has no clock. ``make views`` writes
copies of the sequential files without the condition on the enabled fall arc
(``flow/view_liberty.tcl``, into ``views/liberty`` of the build folder), and
every view and check in this section is timed with them.

6.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session that has loaded
only its own corner, because a session with several corners loaded gives
every model the slow corner's clock to output. The constraints are read
without set_driving_cell, because the clock port's driving cell would be
counted into every arc, while the top times its own driver. The model's
delays are underated. Its mclk insertion in func at SS, 302.93 ps earliest
and 437.79 ps latest, equals flat timing without derates, and with the 5%
early and late derates that a top applies to the model as to any cell it
becomes 287.78 ps and 459.68 ps, which is flat timing with them. An output
pin's capacitance holds the block's wire to that port, which the timer adds
to the load.

6.3 Checks of the views
-----------------------

``make views-check`` times each mode at SS in OpenSTA from the hand-off
netlist, SPEF, SDC and Liberty copies, and compares the worst slack with the
sign-off command's figure of the same build. It then reads each model and
compares the clock insertion, the largest input setup and the latest clock
to output with flat timing read the same way as the model (no driving cell,
no derates, 5 fF on the output). Every figure must lie within 1 ps. The
results on run 17's final database are given in the following table.

======= ================================ ========== ========== =======
Mode    Figure                           Views, ps  Flat or    Diff,
                                                    sign-off,  ps
                                                    ps
======= ================================ ========== ========== =======
func    Worst setup slack                9.95       9.92       0.03
func    Worst hold slack                 26.33      26.34      -0.00
shift   Worst setup slack                4335.50    4335.55    -0.05
shift   Worst hold slack                 8.57       8.62       -0.05
capture Worst setup slack                4335.50    4335.55    -0.05
capture Worst hold slack                 8.57       8.62       -0.05
func    mclk insertion, earliest/latest  289.51/    289.51/    0.00
                                         375.03     375.03
func    pclk insertion, earliest/latest  343.84/    343.84/    0.00
                                         361.31     361.31
func    apb_psel setup                   195.01     195.01     0.00
func    sc0_rd_ready clock to output     805.45     806.33     -0.88
shift   tclk insertion, earliest/latest  409.01/    409.01/    0.00
                                         497.67     497.67
shift   apb_psel setup                   82.18      82.18      0.00
shift   sc0_rd_ready clock to output     905.25     906.12     -0.88
======= ================================ ========== ========== =======

Every figure passes. In runs 14 and 15 the func model's latest clock to
output, at sc0_rd_ready, lay 2.03 ps earlier than flat timing (747.68
against 749.71 ps), and ``make views-check`` failed on it. The difference
lay in the port's own wire, as a trace on run 14's views showed. Flat
timing's worst path to the port starts at the reset synchronizer and ended
in the output buffer output2048 (BUFx2), which stood 35 um from the port
and drove it through 1.2 kOhm of wire: 740.73 ps at the buffer's output and
8.99 ps of wire to the port. With that net's resistances set to 1 mOhm in
a copy of the SPEF, so that the wire was a lumped load, flat timing gave
745.72 ps at the port, 1.97 ps earlier than the model. The model thus
carried about half of the 4.0 ps that the wire's resistance adds, which
points at the reduction of that wire in ``write_timing_model``; its code was
not read. Since run 16 the ECO places a buffer at every output port whose
driver stands more than 10 um away (physical design document, section 8.1),
189 of them, and the long wire lies inside the block, where the model times
it as an internal arc. The difference at sc0_rd_ready fell to 0.82 ps, and
the port's clock to output rose by 55 ps, 67 ps of it in the new buffer,
with 38 ps of its budget left. Seven scan outputs on the north edge beside
an SRAM keep their drivers, 11 to 45 um away, because no cell fits at the
port; their paths are timed only in the test modes, where the latest clock
to output lies at sc0_rd_ready.

The capture model gave the same figures as the shift model.

On run 11's models, the func model's clock to output was also timed with
the model instantiated in a one-cell netlist in OpenSTA, which gave the same
840.45 ps at 5 fF, and the TT and FF models were read to see that each has
its own corner's delays (sc0_wd_valid in func: 840.45 ps at SS, 611.84 ps at
TT and 482.83 ps at FF). Those two steps were not repeated on runs 14 to 16. The
models are checked against flat timing at SS only.

6.4 Hold buffers
----------------

``make hold-report`` writes ``hold_report.rpt`` from the final database
(``scripts/hold_report.tcl``). It follows each chain of hold buffers and
delay cells to the endpoints that it delays and the startpoints of its
input, and classes it by them. For each mode and corner it then times every
class's endpoints on the hand-off views twice, as built and with every hold
cell's delay annotated to zero. The mode and corner that needs a class is
the one where its endpoints fail hold by the most without the cells. The
annotation leaves the cells' input load and slew in place, so that figure is
close, not exact. The classes of run 17 are given in the following table.

=================================== ====== ======== ======== =========== ===========
Class                               Cells  Share    Budget   Needed in   Without, ps
=================================== ====== ======== ======== =========== ===========
West inputs                         1,155  0.59%    1.29%    shift SS    -72.7
SRAM inputs                         187    0.10%    0.86%    shift FF    -34.1
Scan hops                           4,572  2.35%    3.14%    shift SS    -84.0
Capture crossings and configuration 69     0.04%    1.14%    shift SS    -45.8
Other functional                    1,299  0.66%    1.57%    shift SS    -99.9
Total                               7,282  3.74%    8.00%
=================================== ====== ======== ======== =========== ===========

Without their cells, all classes fail hold at every corner in shift and
capture, except the SRAM inputs at SS. All but the SRAM inputs need them
most in scan shift, whose constraints give every input a minimum delay of 0 ps where func
gives the west and east links 20 ps. With the cells the worst hold slack of
their endpoints is 4.8 ps (other functional, shift and capture at FF). The SRAM
inputs fail by 34.1 ps at FF in every mode without their cells, and the
mode that the report names is the lowest by less than 0.05 ps.
The report also gives each class's worst slack by mode and corner, as built
and without the cells.


==============
7 Known limits
==============

The block passed sign-off in run 17 (SIGNOFF PASS), from an empty build
folder, and run 17 is release 1.3, whose views are the committed ones. The
items in the following table are the limits that remain. The project's
pending list gives the open ones with their figures.

=============================================== ===============================
Limit                                           Effect on the neighbours
=============================================== ===============================
Hold at FF is met by +1.9 ps at sign-off        A top that times the block flat
(run 17)                                        can read hold inside it a few
                                                ps differently; the margin
                                                leaves little room for that.
The output buffers at far ports add to their    None within the port budgets,
clock to output, 55 ps at sc0_rd_ready (section which every port meets.
6.3); the other ports were not measured
Only LANES = 2 is delivered, and LANES = 3 is   None. The views are built with
refused at elaboration (design review, T1)      two lanes.
SRAM timing rests on a typical-corner view      Every timing figure through the
                                                SRAMs is an estimate.
=============================================== ===============================
