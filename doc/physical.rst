##########################
Dorab-DDC physical design
##########################

``dorab_ddc`` is built flat in ASAP7 as a 4:1 strip with the subchannel links
on its west long edge, the mesh-stop links on its east edge and APB, test and
scan at its north end. Eight fakeram_256x64 macros stand in two banks at the
ends of the strip, flush with the east edge. The flow is a set of Tcl scripts
run by make, from Yosys synthesis through the floorplan, the scan chains,
placement, the clock tree, routing and the ECO to the hand-off views.


=========
1 Outline
=========

The outline is fixed. It was sized once, from the netlist at RTL freeze
(run 11), so that standard cells with their scan flops and the eight SRAMs
fill 52% of the core, with the height four times the width. Its die area is
a goal of the specification's limits (die_area_um2, at most 44,141 um2). The
following table gives the derivation from the floorplan log of run 11.

================================================= ==========================
Item                                              Value
================================================= ==========================
Standard cells, synthesized                       14,373.8 um2
Scan flops, 23,245 x (0.3645 - 0.2916) um2        1,694.6 um2
SRAMs, 8 x 16.72 x 42.0 um                        5,617.9 um2
Core at 52%                                       41,704.4 um2
Core width, sqrt(core / 4), on the 0.054 um site  102.114 um
Core height, 4 x width, on the 2.16 um step       410.400 um
Core as built                                     41,907.6 um2
Die, with 2.16 um around the core                 106.434 x 414.720 um
Die area                                          44,140.3 um2
================================================= ==========================

The width is rounded up to the placement site, and the height up to a
multiple of 2.16 um, which is eight rows and 45 M4 tracks, so that the SRAMs
at both ends of the core sit on rows and their M4 pins on tracks. The first
estimate of 78 by 311 um (specification, section 10.1) assumed 7,000 um2 of
standard cells, and the synthesized netlist holds about twice that.

The settings give the die and core width and height as figures, and the
floorplan script no longer derives them from the netlist. It checks that
they lie on the site and the 2.16 um step, and prints the utilization of the
netlist in the fixed core against the 52% starting target (51.75% before
taps for run 11's netlist). The RTL changes after the freeze raised it to
54.91% (55.29% with taps, run 17), and the block's own cell list and mapping
bring it back to 50.41% (section 9). The floorplan check (section 8.3) holds
it, taps included, between 52% x 0.90 and 52.0%, and a netlist that grows
past 52% is reported as a miss rather than given a larger outline.


===========
2 Floorplan
===========

2.1 SRAM banks
--------------

The pair buffer's two banks stand at the ends of the strip, each as two
columns of two SRAMs flush with the east edge of the core, so that each bank
lies next to the subchannel port whose half it stores. The SRAMs are placed
in R0, which faces their pins west, towards the logic. The floorplan script
finds them by their master and takes the bank from the instance name.

======= ================= =================================== ====================
Bank    Half              Position                            Columns
======= ================= =================================== ====================
0       0 (subchannel 0)  South end, on the core's south edge West column, 5 um
                                                              channel, east column
1       1 (subchannel 1)  North end, on the core's north edge The same
======= ================= =================================== ====================

A bank is 38.44 um wide (two SRAMs of 16.72 um and a 5 um channel) and
86.16 um high (two SRAMs of 42 um and a 2.16 um space). Rows are cut 2 um
around each SRAM, and the row pieces left in the channel are dropped, so the
channel carries only the wires that reach the east column's pins on M5 and
M6. The space between the two SRAMs of a column holds no row either.

The space is one 2.16 um height step, so that the upper SRAM and its pins
stay on the rows and the M4 tracks. The upper SRAM's lowest pin (rd_out[0])
lies 48 nm above its edge. With the SRAMs abutted that pin lay 48 nm above
the lower SRAM's M4 obstruction, and the detailed router left one M4 spacing
marker at each of the four upper SRAMs in runs 09 to 11, which were still
there after 64 iterations. In the SRAM-space trial on run 11's netlist, whose
flow differed from run 11's only in this space, the detailed route ended
with no marker after its ninth iteration (55 minutes at 6 threads, 18.0 GB peak
under jemalloc). The mesh-stop pins keep 3 um clear of the banks, which now
reach 2.16 um further towards the middle.

2.2 Logic regions
-----------------

The data flow runs west to east. Placement is left to the timing-driven
placer inside the rows, which puts each subchannel port's RS(10,8) codecs
beside its pins, the lockstep codec near the middle where both halves meet,
and the response mux beside the mesh-stop pins. No fence or region is used.

2.3 Taps and rows
-----------------

TAPCELL_ASAP7_75t_R is placed at both ends of every row and every 25 um
between them in a checkerboard, which keeps every cell within the 30 um that
the kit allows, rows beside the SRAMs included.


======
3 Pins
======

Pins are placed by interface on the edges in the following table, by
constraint regions, and ordered by the placed cells after the first
placement. Side pins are on M4 and north pins on M5, at least two tracks
apart.

============ ============================================= ===============================
Edge         Ports                                         Region
============ ============================================= ===============================
West         sc0_*                                         South half, up to 4 um below
                                                           the middle
West         mclk, mrst_n                                  Within 3 um of the middle
West         sc1_*                                         North half, from 4 um above the
                                                           middle
East         ms_*                                          Between the banks, 3 um clear
                                                           of each
North        apb_*, scan_in, scan_out, test_mode, scan_en, Whole edge
             pclk, prst_n, tclk
============ ============================================= ===============================

The supply pins are the M7 straps of the grid (section 4).


============
4 Power grid
============

The grid is built by pdngen with the layers in the following table. VDD and
VSS alternate on every layer. The M7 straps are the block's supply pins, and
the chip grid feeds them from above.

======= ============= ========== ========== ========== ============================
Layer   Use           Width      Spacing    Pitch      Note
======= ============= ========== ========== ========== ============================
M1      Rails         0.018 um   ---        0.54 um    On every row boundary
M2      Rails         0.018 um   ---        0.54 um    Doubles M1, as in the
                                                       platform grid
M5      Straps        0.12 um    0.072 um   5.4 um     Vertical, over the SRAMs too
M6      Straps        0.288 um   0.096 um   5.4 um     Horizontal
M7      Straps, pins  0.544 um   0.256 um   10.8 um    Vertical
======= ============= ========== ========== ========== ============================

The M5 straps run over the SRAMs, whose M1 to M4 are blocked, and drop onto
their M4 supply pins through a macro grid that connects M4 to M5 only. The
vias between M6 and M7 are given a cut pitch of 0.08 um, because pdngen's
default spaces V6 cuts 34 nm apart and the kit's rules want 45 nm. Nothing is
drawn above M7.

Static IR drop is judged by sign-off against 3% per rail with the supply fed
at the M7 pins, 3 mW for each SRAM and the testbench's workload for the logic.


============
5 Clock plan
============

5.1 mclk tree
-------------

mclk enters at the middle of the west edge, where its clock mux
(u_mclk_mux) selects tclk in test mode. The mux is fixed beside the pin, and
a BUFx24 beside the mux drives the trunk to the middle of the strip. From
there the tree builder draws an H-tree. On a strip four times as tall as it
is wide its upper levels cut along the strip, so the trunk is a spine north
and south from the middle with branches across it at the lower levels.
Trunk buffers are BUFx4 to BUFx24 and stand at most 100 um apart. The tree
is built and estimated with the RC of M5 for clock wires, because the
platform's clock wire figure is about three times the resistance of the
layers that the trunk uses. All clock buffers, clock gates and the root mux
are LVT, because an RVT tree over a strip of this length estimates above the
insertion target.

Every clock gate is an ICG cell whose test enable is scan_en. The gates are
the leaf drivers of the tree. A gate with more than 24 registers is cloned,
and each copy, on the same enable and test enable, drives a group of at most
24 registers and stands in the middle of them. The groups start as equal
cuts across the longer side of the registers' box. In three rounds every
register then moves to the nearest group centre that has room, and a group
whose registers still span more than 40 um (half perimeter) is halved until
it fits (60 um until run 19, section 9.5). Registers of one gate can lie along the whole strip, and without
these steps a copy drove 16 registers over 168 um with 150 ps of slew at
their clock pins (run 08). Every copy is an ICGx8DC, the strongest gate of
the kit, because it drives its registers without a buffer and the slew at
their clock pins must stay within 60 ps at TT. A gate whose registers still
see more than 67 ps at SS on the routed extraction is halved once more in
the ECO (section 8.1), which took three gates in run 14.

The ungated registers on the mclk root are grouped in the same way, at most
24 within the same span, and each group gets a BUFx12 in its middle as its leaf
driver. The root then drives only gates and these buffers, and the tree
builder draws a single tree over them, with up to 8 of them within 40 um on
one leaf buffer. A gate's clock pin takes 6.2 fF, and a leaf of 16 gates
carried 103 fF with 127 ps of slew at SS (run 08). A gated and an ungated
register are therefore the same number of stages from the root, and differ
only by the delay of a gate against that of a BUFx12.

Left on the root, the ungated registers got a second tree of their own from
the tree builder, behind a buffer of its own that was balanced against the
gates' tree as a whole only. That tree had three levels over the strip, and
its branch to the few ungated registers at the south end ran about 170 um,
so that the builder's long-wire repair put a buffer on it. The three leaves
behind that buffer were one stage deeper than the rest, and one of them
drove seven registers over 92 um, ``g_port[0].u_port.skid_valid_q`` among
them. They arrived up to 110 ps after the earliest gated registers at SS
(run 11).

The tree is balanced in four steps after it is built.

#. Leaves more than 15 ps ahead of the mean, mostly narrow gates with a
   few registers, get the whole number of BUFx4 nearest their deficit, at
   most two, ahead of their driver. A BUFx4 adds about 40 ps at SS, so each
   padded leaf ends within about 20 ps of the mean.
#. The root is delayed until the mean arrival at the port-path registers
   reaches 340 ps at SS. The BUFx4 chain ahead of it grows in rounds, as on
   tclk (section 5.2), to at most 32 buffers. The tree is never made
   shorter, and no buffer is taken out again. The first buffer drives the
   trunk's wire and can add more than the gap: in run 22 one BUFx4 took
   the port-path registers from at most 335 ps to 364.0 ps on placement
   parasitics, and the routed layout read 354.0 ps. The trim stage brings
   the mean back under the target by threshold swaps on the trunk
   (section 8.1).
#. A port-path register more than 12 ps from that mean moves to a leaf of
   its own kind within 30 um that is nearer the mean, either a copy of its
   own gate or another ungated leaf, while that leaf holds at most 26
   registers.
#. A port-path register still more than 12 ps ahead of that mean gets a
   BUFx4 of its own ahead of its clock pin, and a second one if it is still
   early, as long as each brings it nearer the mean. Its leaf was judged
   against the mean of all registers, which lies below that of the port-path
   registers, so it was not padded in the first step.

The SRAM clock pins are disconnected before the tree is built, because the
tree builder would give them a macro tree of their own, clocked well ahead
of the registers that drive them. Afterwards each SRAM gets a BUFx8 beside
its clock pin, fed from the net one stage above the nearest leaf of the
gates. Its input registers are then a gate delay later, which gives the 50
ps of hold at the SRAM inputs most of its margin without hold buffers.

The routing stage gives the trunk a rule of its own. A net of the mclk tree
is trunk when every load on it is a buffer, traced from the root mux down to
the first net with another load, and the rule doubles its spacing on M4 to
M7 at the kit's minimum width. The width is not doubled, because the kit's
width tables allow one and five times the minimum and the deck bars even
multiples of it (run 08 left Rect Only, M4.W.3 and M5.W.3 markers on a
double-width trunk). The pclk and tclk trees route on the default rule.

The targets of the tree are given in the following table.

============================================ ==================================
Target                                       Value
============================================ ==================================
Skew at SS                                   At most 80 ps
Mean arrival at the port registers, SS       330 to 350 ps
Port-path registers                          Within 25 ps of the mean at every
                                             corner (sign-off allows 45 ps)
Clock-pin slew at TT                         At most 60 ps
Mean arrival at TT and FF                    Measured on the routed layout and
                                             given in the integration notes
============================================ ==================================

The insertion target has two sides. The controllers launch and capture at
about 350 ps, and the port budgets count from the block's own mean arrival,
so a shorter tree would make read data late and the block's outputs early
against their 0 ps minimum output delay.

5.2 pclk and tclk
-----------------

pclk enters at the north end, where its mux (u_pclk_mux) selects tclk in test
mode, and its small tree serves the APB side of the bridge only. tclk also
enters at the north end, and the tree builder buffers it to both muxes, which
it reaches at about the same time. In shift and capture the two trees are
balanced on tclk, so that paths between them need no hold buffers. The later
tree stays as it is, and the earlier one is delayed, the pclk tree at its
root or the mclk tree at the tclk input of its mux, which functional mode
never uses. The delay buffers go in by rounds, and each round measures the
delay of one buffer in the chain again, because the first buffer drives the
net's wire and is slower than the rest. With a single round the pclk tree
stayed 80 ps ahead of the mclk tree on tclk (run 11).

5.3 Modes in the flow
---------------------

The flow's own constraints (``constraints/flow.sdc``) create all three
clocks with test_mode and scan_en free, so that placement, the tree and
repair see functional, shift and capture paths together. tclk is logically
exclusive with mclk and pclk. The mclk and pclk crossings are bounded to one
mclk period with the clock latencies ignored, and their hold checks are
false paths, as in functional mode. The ports carry their functional budgets
on mclk or pclk and, added to them, 5 ns on tclk for shift and capture. The
scan ports are also timed on mclk at 455 ps, as in the functional mode, so
that the wires from the north end to the chains' ends are repaired.

The only other exception is a false path from test_mode, which is static in
every mode. mrst_n and prst_n carry the tclk delays of every input and
nothing more, since OpenSTA would add the tclk input delay to a maximum
delay set from the port. Their bound of one mclk period at the reset
synchronizers stands in the func constraints only. The sign-off modes
func, shift and capture hold test_mode and scan_en by case analysis. After
the tree, the constraints are read again with ``::clock_tree_built`` set, so
that the port delays count from the mean clock arrival at the registers.


5.4 Repair after the tree
-------------------------

Repair after the tree runs with propagated clocks at both corners of the
flow, the slow corner for setup and the fast one for hold. Electrical repair
comes first, before the port delays take their reference pins, because a
reference pin behind the root muxes, whose select is free in the flow's
constraints, makes each timing update very slow. The constraints are then
read again with ``::clock_tree_built`` set, and hold repair adds delay to a
margin of 10 ps with the HB delay cells, which the platform bars elsewhere.
Detailed placement then legalizes the tree, the delay buffers and the repair
cells.

Setup repair runs before hold repair, with test_mode and scan_en held at 0.
With the root muxes' select free, a reference pin behind them made each
repair move take about two minutes, and the test modes' 10 ns period needs
no setup repair.

5.5 Measurement
---------------

``scripts/clock_report.tcl`` measures the tree on a database named in
``CHECK_DB`` (by default the final one), in one session for each corner and
mode, and fails on any miss. It traces the tree from the clock ports through
the muxes, buffers and clock gates, and takes each register's arrival midway
between early and late. Skew counts every register below the mclk root, and
the port-path registers are those that the sc0, sc1 and ms ports reach or
are reached from. Parasitics come from a SPEF next to the database, from
extraction on a routed database, or else from placement with the clock wire
RC of M5. A database whose clock nets still drive more than 200 pins fails
as having no tree. In shift and capture it also takes tclk's skew over every
register of the three trees, since tclk reaches the registers of the mclk
and pclk trees through their root muxes, and holds it to the same 80 ps;
tclk must reach every register of the trees. On run 14's final database
and SPEF, at SS in shift, that figure is 64.9 ps over all 26,273 registers,
from a tracker field register to a pair-buffer register, the same as the
mclk tree's skew. On run 14's tree before the pclk tree is balanced
(``cts_tree.odb``, placement parasitics) it is 217.1 ps, from an APB
read-data register to a write-data FIFO register, and the script fails.
``make hold-report`` gives
the area of the hold buffers and delay cells by sink class against 8% of the
standard-cell area, timed on the hand-off views. The sign-off scripts
document gives both checks in full.

5.6 Results
-----------

The clock-tree stage of this revision was run on the placed database of run
11, on 4 threads in 22 minutes, and both its tree and run 11's were
measured by the clock report from placement, with clock wires as M5 and no
routing. The following table gives the figures in functional mode. The
skew and the port spread are the same in shift and capture, where tclk
drives the mclk tree. The clock report counts only the registers below the
mclk root, so the skew on tclk over both trees was read in a separate
session with the flow's constraints at SS, by the same arrival rule.

============================== ====== ============ ============ ==============
Figure                         Corner Run 11 tree  This tree    Target
============================== ====== ============ ============ ==============
Skew                           SS     111.6 ps     66.3 ps      80 ps
                               TT     99.0 ps      55.4 ps      80 ps
                               FF     91.4 ps      49.2 ps      80 ps
Port registers from the mean   SS     83.1 ps      20.3 ps      25 ps
                               TT     75.2 ps      16.9 ps      25 ps
                               FF     69.9 ps      14.8 ps      25 ps
Mean arrival, port registers   SS     363.4 ps     354.4 ps     330 to 350 ps
Clock-pin slew, worst          TT     52.6 ps      52.6 ps      60 ps
Skew on tclk, both trees       SS     164.1 ps     66.3 ps      80 ps
Setup WNS after repair         SS     -12.7 ps     -2.2 ps      ---
Hold WNS after repair          FF     +4.3 ps      +6.6 ps      ---
============================== ====== ============ ============ ==============

The latest register of run 11's tree, ``g_port[0].u_port.skid_valid_q``, now
arrives 9.7 ps after the port-register mean at SS. The earliest port-path
registers hang on copies of the response mux's read gate (-20.3 ps), the
latest on an ungated leaf of the write-data FIFO of port 0 (+18.3 ps). The
latest register of all is 36 ps after the register mean, on an ungated leaf
of 12 registers that spans 52 um in the northern half. The tree holds 235
clock buffers against run 11's 312. From placement the mean arrival reads
over 350 ps, as run 11's did, whose tree read 363.4 ps there and 349.8 ps
extracted from the routed layout. This tree has not been routed or extracted
yet, so its figures on the layout and at sign-off are still open.

On the placement of run 05 (run 07), hold repair added 8,197 delay cells,
4.55% of the standard-cell area, of which scan hops take 3.07%. Setup at SS
fell from -3.5 ps at placement to -284 ps after the tree, at the clock-gate
enables. A gate copy's clock pin is one gate delay ahead of the registers
that launch its enable, the ICGx8DC has about 100 ps of setup time at SS,
and every enable is ORed with the synchronized reset, which crosses the
strip. Setup repair with the test pins held brought it to -16.8 ps in a
trial (run 07).

======
6 Scan
======

Every flop outside the reset synchronizers is a scan flop, SDFHx1_ASAP7_75t_R,
which has QN only, so the chains invert at every stage. Synthesis maps flops
to DFFHQNx1, the twin of SDFHx1, because DFFHQx4 has no scan twin and is
barred. After the floorplan each DFFHQNx1 is rebuilt as an SDFHx1 on the same
nets, with SE on scan_en.

After a first, wirelength-driven placement the flops are stitched into 24
chains from scan_in[i] to scan_out[i]. The largest clock tree's flops are
taken first and then the others, each from west to east, and cut into 24
chains of equal length, each a column of the strip. A chain runs south along
the western half of its column and back north along the eastern half, and
the pins are placed after stitching, so that both ends of a chain lie at the
north edge beside its scan_in and scan_out. The scan ports have mclk budgets
of half the period in the functional mode, and with chains in south-to-north
bands the wires from the north edge to the southern chains' ends missed them
by up to 184 ps at placement (scan_out[3] on the floorplan of run 09). The
pclk tree's flops fall into the last chain, where they are
stitched in its middle, so that both ends of every chain, and with them the
scan ports, stay on the mclk tree. Those two hops between trees are timed on
tclk like every other. A synchronizer's first stage shifts straight into its
own second stage, so no chain ends on a first stage. The flow writes the
chains, in order, to ``build/flow/scan_chains.rpt``, one flop per line.

The tree stage stitches the chains again once the tree is built and before
timing repair (``flow/restitch.tcl``). A scan hop between two registers of
one leaf net needs no hold buffer, and a hop between the leaves of two clock
gates needed one in about a third of cases (section 9.6). Each chain keeps
its first and last element, and with them its ports and their wires. With
``restitch_penalty`` above 0, as the flow runs, each chain also keeps its
flops and takes them in nearest-neighbour order from its first element,
where a step to another leaf costs the penalty (5 um) on top of its length.
With 0 (run 21), the other flops are pooled by leaf net, the leaves are dealt to the chains from
west to east in the order of the chains' first flops, and a leaf is split
only where a chain is full. A chain then runs south through the western half
of its leaves and back north through the eastern half, each leaf in
nearest-neighbour order. Chain lengths stay within one synchronizer pair of
the scan stage's, synchronizer pairs stay whole, and buffers that placement
repair had put on a scan hop and that drive nothing after it are removed.
The stage writes the chains, in order, to ``build/flow/scan_chains_tree.rpt``,
which the scan flush simulation reads.


=========
7 Budgets
=========

A register-to-register stage at SS is derived in the following table. The
scan flop's clock to output and setup, the uncertainty and 5% derating leave
about 700 ps of logic within one region. A path that crosses the strip also
loses skew and clock derating, and a clock-gate enable path the gate's longer
setup.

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

Placed timing at SS with ideal clocks, scan flops, clock gates, derating and
the 27 ps uncertainty in must come within 45 ps of the period before the flow
goes on to the clock tree.

The port budgets count from the mean clock arrival at the port registers.
Inputs are driven by BUFx2_ASAP7_75t_R and outputs drive 5 fF. The following
table gives them with what remains inside the block.

=============== ============= ============= ============ ======================
Ports           Input, max    Output, max   Minimum      Left inside the block
=============== ============= ============= ============ ======================
sc0_*, sc1_*    365 ps        365 ps        20 ps in,    544 ps
                                            0 ps out
ms_*            455 ps        455 ps        20 ps in,    454 ps
                                            0 ps out
apb_*           5 ns          5 ns          20 ps in,    5 ns on pclk
                                            0 ps out
scan_in,        455 ps        455 ps        0 ps in,     454 ps
scan_out                                    0 ps out
Every port,     50% of tclk   50% of tclk   0 ps         5 ns on tclk
shift and
capture
=============== ============= ============= ============ ======================


==================
8 Flow and checks
==================

8.1 Stages
----------

Each stage reads the database of the one before it and writes its own in
``build/flow``. make reruns a stage only when the content of one of its
inputs changes, scripts and constraints included, so an edit reruns the flow
from the stage that it touches.

============ ========================= ==================== ======================
Stage        Script                    Database             What it does
============ ========================= ==================== ======================
synth        flow/synth.tcl            synth.v              Yosys with slang, flat,
                                                            RVT at SS, cell count
floorplan    flow/floorplan.tcl        floorplan.odb        Outline, scan flops,
                                                            SRAMs, taps, pins, grid
scan         flow/scan.tcl             scan.odb             First placement, pin
                                                            order, chains
global       flow/global_place.tcl     global.odb           Port buffers, timed
                                                            placement, repair
placed       flow/detail_place.tcl     placed.odb           Legal placement,
                                                            placed timing
cts          flow/cts.tcl,             cts_repaired.odb,    Clock trees, repair
             cts_mirror.tcl            cts.odb              after the tree;
                                                            mirroring in a
                                                            session of its own
                                                            (8.2.2)
route_global flow/route.tcl,           route_global.odb     Global route, repair
             swap.tcl                                       on its parasitics,
                                                            swaps (8.2)
routed       flow/detail_route.tcl     routed.odb           Detailed route in a
                                                            process of its own
                                                            (8.2.2)
extract      flow/extract.tcl          routed.spef          Parasitics of the
                                                            routed database
eco          flow/eco.tcl              eco.odb              Slow clock leaves
                                                            halved, buffers at
                                                            far output ports,
                                                            repair on extracted
                                                            timing, rerouting
                                                            with V1 keep-outs
                                                            (8.5)
eco_extract  flow/extract.tcl          eco.spef             Parasitics of the
                                                            ECO's database
trim         flow/trim.tcl,            trim.odb             Threshold swaps on
             swap.tcl                                       extracted timing
final        flow/finish.tcl           final.odb, .def, .v  Fillers, checks,
                                                            extracted report
                                                            (parasitics before
                                                            constraints)
gds          scripts/gds_stream.py     final.gds            KLayout stream-out
views        flow/views.tcl,           views/               LEF, SPEF, stand-alone
             view_sdc.tcl,                                  SDC and Liberty of each
             view_liberty.tcl                               mode and corner
============ ========================= ==================== ======================

A synthesized netlist whose logic cells lie more than 10% from the plan is
deleted, which stops the flow there (sign-off scripts document, section 2).

Repair at global route and in the ECO holds test_mode and scan_en at 0 for
setup, as after the tree, and frees them for hold. Electrical repair at global
route holds only test_mode, because a net held constant is not repaired: with
scan_en held, its nets to the clock gates' test enables kept up to 428 ps of
slew in run 09, against the limit of 320 ps. The ECO's setup repair only
resizes cells and swaps pins, because a routed database read from disk has no
global routes to build new buffer trees on (RSZ-0074), and a threshold swap on
the extracted database of run 09 crashed OpenROAD (signal 11 in replaceCell).
Extraction gives the cut layers the kit's via resistances from its RC table,
since the technology LEF has none. Without them the flow read +59 ps of setup
slack on the layout of run 08, where sign-off read -76 ps. The GDS is streamed
from the final DEF with the technology and cell LEFs loaded, so that a flipped
cell is placed by its outline.

Every stage runs under glibc's allocator and passes only if its program
exits 0. The crashes that earlier flows accepted after write_db came with
jemalloc preloaded (section 8.2.2). Each log ends with the stage's time and
peak memory, which ``make stage-times`` lists.

In the ECO's legalization
each new or resized cell keeps one free site on each side. Routed on the kept
wires of the routing stage, run 10's ECO stopped three times on DRT-1231 (a
pin without access point) at scan inputs of flops that repair had not
touched: once as it was, once with the nets of the changed cells' row
neighbours rerouted too, and once with the padding, where rerouting the failing
cell's nets moved the stop to two other flops. The ECO therefore removes every
signal net's wires after the incremental global route and routes them all
again on their guides, as the routing stage did; that costs the pin access
and a full detailed route, about 40 minutes at 12 threads in run 17 and
108 minutes for the whole ECO of run 22.

Before its repair the ECO also mends slew, on the routed extraction. A
pin within 8% of the 320 ps slew limit at SS (294 ps) has its net's driver
replaced by the next larger drive of the same function and flavour (BUFx5
by BUFx6f, NAND2xp5 by NAND2x1), in up to four rounds, where the driver's
own output is at least half that figure (147 ps) and its hold slack at
least 15 ps. A driver with a fast output keeps its size, since its net's
slew builds in the wire: in run 22 five BUFx16f wire buffers of placement
repair had 28 to 47 ps at their outputs and up to 343 ps at their far
sinks, with 29 to 48 sinks spread over up to 101 um. The nets still over
294 ps then get BUFx4f buffers of the driver's flavour. A slow driver with
at most four sinks gets one beside it that takes them all, as for the scan
flops whose QN (SDFHx1, with no larger drive) ran up to 77 um to a far sink.
Every other such net has its sinks cut in halves along the longer side of
their box until each group spans at most 40 um of half perimeter, and each
group gets a buffer at its centre, so that the driver's long wire carries
only the buffers' inputs. Setup and hold repair then see the new cells, on
nets without parasitics until the trim stage reads the ECO's extraction;
the new and resized cells move and their nets are routed again with the
rest. The margin allows for the full reroute and the trim stage's
extraction, and the trim stage can change neither a size nor a net.
In run 22 the drive step made 3 drivers stronger and the split step put
32 buffers on 9 nets (4 to 7 on each of the five wire-buffer nets, one on
each of the others); after the reroute the trim stage read no pin over
320 ps at SS on the ECO's extraction (``runs/22_rtl_repairs.rst``).

The full detailed route of the ECO gives the repaired paths new wires, and
run 12 lost 29 ps of the repair's slack in it (+6.6 ps before, -22.75 ps at
sign-off). The trim stage therefore times the ECO's database on its own
extraction and swaps cells on the paths below +10 ps at SS to the next faster
threshold flavour, RVT to LVT and LVT to SLVT. The flavours of a cell have
the same footprint and pin shapes, so a swap moves no cell and no wire, and
the extraction stays valid. A cell is swapped only where its hold slack at FF
is at least 15 ps, and a swapped cell on a path that then misses hold in any
mode goes back to its old flavour. The drivers of pins within 3% of the slow
corner's slew limit of 320 ps are swapped in the same way, scan flops
included, and so are the leaf drivers of register clock pins over 67 ps at
SS, which stands for the 60 ps limit at TT (the clock pins of run 12 read
0.86 of their SS slew at TT). The hold guard reads every mode at once, with the test pins free.
On the ECO database of run 12, the stage took setup at SS from -22.7 ps to
+10.8 ps with 135 swaps on 27 paths, left hold at FF as it was (+0.3 ps),
and swapped the drivers of the two pins over the slew limit (a BUFx2 and a
scan flop's QN), which left none. Two leaf drivers took its six register
clock pins over 67 ps at SS to none. Sign-off's slack and electrical checks on
that database, finished by the final stage, read the same +10.8 ps at SS in
func, +0.27 ps of hold at FF, and no slew miss. The session calls OpenSTA's
replace_cell, which ran without the crash that a threshold swap inside
repair_timing met on the extracted database of run 09.

Ahead of those swaps, the trim stage measures the port-path registers' mean
mclk arrival at SS in func on the ECO's extraction, midway between the early
and the late arrival as the tree stage and the clock report take it. While
the mean lies above the tree stage's target of 340 ps, the cells of the
trunk, from the mclk port down to the first cell that drives more than one
load (the root mux, the spine driver, the delay buffers and the tree's first
buffer), are swapped to the next faster flavour one at a time, delay buffers
first. The trunk is common to every register of the tree, so only the port
paths move; a swap that takes a mode's hold at FF below the worse of zero
and its slack before goes back. In run 23 the mean read 354.0 ps, and the
delay buffer, the root mux and the spine driver, each LVT to SLVT, took it
to 338.6 ps, with setup at SS (+10.5 ps) and hold at FF (+2.6 ps) as before
(``runs/23_insertion.rst``).

In run 13 the stage took setup at SS from -24.2 ps to -2.1 ps with its
path swaps and stopped on six paths from the input ms_wd_data to the enables
of u_mesh_port.g_line[0].u_line_cg and its clones, whose cells were all
SLVT. A path still under the target that ends at a clock gate's enable now
gets a faster gate, because the ICGx8DC's setup time at SS is about 15 ps
shorter in SLVT than in LVT, and the rerun reached +7.9 ps in the flow and
+10.5 ps at sign-off.

In run 13 the ECO and the trim stage read the constraints before the
parasitics. Each port budget takes its reference register from the clock
arrivals at the moment the constraints are read, which were then the
unextracted ones, so the flow counted the test-mode budgets from
u_regs.rdata_q[0] while sign-off, one corner a session on its own
extraction, counted them from a register nearer the mean. The flow read
+6.2 ps of hold in shift at FF where sign-off found -5.9 ps at port inputs.
Both stages now read the parasitics first. On run 13's final database, with
sign-off's own extraction, the flow then read -5.3 ps at FF and -7.3 ps at
SS in capture, against sign-off's -5.9 and -7.8 ps. The scan flops' D-pin
checks are conditioned on SE low in the kit's libraries, so the flow's shift
mode, with scan_en held at 1, drops them and read +6.2 ps on the same
database. Sign-off reads the same slack in shift as in capture, and the
flow's capture mode stands in for both.

Hold repair in the ECO left the mesh-stop write data into
u_mesh_port.g_line[0].data_q at -6.9 ps, unchanged (RSZ-0064), on run 13's
routed database. Each endpoint still under the repair's margin afterwards
gets an HB1xp67 ahead of its pin, where its setup slack exceeds 60 ps, and
the step repeats up to six times. On that database two rounds placed 48
cells and took hold to +5.0 ps. The endpoints are listed before any slack
is read, because a new search left the path ends of the first one dangling
(signal 11).

A clock gate whose registers see more than 67 ps of clock slew at SS on the
routed extraction is halved in the ECO, before repair. The registers beyond
the middle of the longer side of their box move to a copy of the gate at
their centre, which legalization then places. In run 13 one tracker-field
gate, u_seq.u_trk_table.g_fields[18].u_fields_cg.u_icg, drove 24 registers
over 25 by 35 um with 82.7 ps at SS and 72.9 ps at TT, against sign-off's
60 ps, although its cell was SLVT after the trim stage. On run 13's routed
database seven gates were halved. The new clock nets have no parasitics
until the ECO's extraction, so their effect on hold is seen first by the
trim stage.

An output port whose driving cell stands more than 10 um from the port pin
gets a BUFx2 of its own in the ECO, placed at the port and legalized with the
other new cells, and the old driver then drives the long wire to it. Ports
within 10 um of an SRAM keep their driver, because no cell fits between the
SRAM and the die edge (scan_out[17] to scan_out[23] on the north edge). The
reason is the hand-off timing model, which carries only about half the delay
of a long wire between the last cell and the port (integration notes,
section 6.3). Global placement leaves the port buffers where their logic
pulls them, up to 107 um from the port in run 15. In run 16 the ECO placed
189 such buffers, all within 9 um of their ports after legalization (6.7 um
of largest displacement in a trial on run 15's routed database). The
buffer costs time on those outputs: flat timing of run 16's views reads
sc0_rd_ready's clock to output at 804.9 ps at SS without derates, where run
15 read 749.7 ps, 67 ps of it in the new BUFx2 at its 7 fF load. The port
still meets its budget with 38 ps to spare (derated).

The routing stage swaps flavours in the same way after its hold repair and
legalization, up to the setup margin of its repair, because in run 12 those
took the repaired +22 ps on global-route parasitics down to the entry's
+5.3 ps. Its swapped cells on hold paths under the hold slack that the
repair left go back. On the tree of run 12, with the guard read in the
functional mode only, the swaps took the entry to +24.7 ps but hold at FF
to -16.6 ps, which is why the guard now reads every mode. In run 13 the
swaps (670 cells) left the worst path, a clock-gate enable, at +5.0 ps and
took hold at FF from +5.0 to -4.2 ps with no swapped cell on the failing
path, which the ECO then repaired.

The global and placed stages stop the flow on a constraint that names nothing,
an unconstrained endpoint or unclocked register, a macro that is not fixed,
inside the core, on the grid, apart from the others and in R0, and a supply
pin off its net. The placed stage also checks each supply net in one piece.

8.2 Routing
-----------

The routing stages route globally and repair on global-route parasitics
(route_global), then route in detail in a process of their own (routed). Repair fixes slew and capacitance first, then setup at
SS with the test pins held, then hold at FF with the HB delay cells. It
legalizes and reroutes globally after the first step and after the last.
The detailed route should
be entered with setup at SS of at least +15 ps after that repair, because
routed slack has come out 20 to 40 ps below placed slack, and the ECO's full
reroute lost another 11 ps in run 11. The ECO should then only remove the last
few violations. Setup repair therefore works every endpoint below a margin
of 25 ps, in up to 20 passes, and the ECO's resize-only repair uses the same
margin.

After the repair the stage prints one line that gives the setup slack at SS
with its endpoint, the TNS and the hold slack at FF on global-route
parasitics, with the verdict against the +15 ps entry target (``route entry:
... met`` or ``MISSED``). The line is ``build/flow/route_global_summary.rpt``,
which the detailed stage copies into ``routed_summary.rpt`` above the
router's marker count. A miss does not stop the stage, so that a
long run still reaches the ECO, which then has more to remove.

The repair settings were tried on the tree database of run 11 (the RTL
before the fix of its worst path) up to the global stage, with 4 threads
beside other jobs, where run 11 had 8 threads. The following table gives the
results.

=============================== ============= ============= ===============
Figure                          Run 11        Margin 20 ps, Margin 25 ps,
                                              10 passes     20 passes
=============================== ============= ============= ===============
Setup before repair             -35.8 ps      -35.8 ps      -35.8 ps
Endpoints below the margin      437           1,465         1,876
Setup after setup repair        +0.3 ps       +17.8 ps      +19.7 ps
Cells resized, buffers added    485, 0        1,349, 76     1,228, 96
Hold buffers                    42            43            43
Setup at the detailed route     +0.35 ps      +13.9 ps      +13.9 ps
Repair time                     490 s         1,428 s       1,485 s
=============================== ============= ============= ===============

Run 11 repaired with a margin of 0 and its worst endpoint only. Hold repair
and the reroute after it took about 4 ps from the setup repair's result in
the first trial and 6 ps in the second, so both trials ended 1.1 ps short of
the entry target at the same figure. The figure also depends on the global
route itself: the second trial's database, routed globally again in a
session of its own without the pin access step, read +3.6 ps at
``u_ls_encoder.held_check[59]``. Slack on global-route parasitics is
therefore good to about 10 ps only.

The entry of runs 14 and 15 (+4.5 ps) is limited by no single structure.
Run 14's database after the repair, timed with placement parasitics, has
its 35 worst endpoints below zero (down to -12.7 ps) in five groups: the
lockstep encoder's check bits behind its stage-valid register (six XNOR
levels), the tracker table's class fields written from the mesh port's
request address, the mesh line clock gates' enables from ms_wd_valid, the
mesh write data into the line registers, and the Forney terms of the first
tagged lane. A further attempt needs to move all five, for example by
useful skew on their capture registers or by RTL retiming. Useful skew was
tried as the third attempt (section 8.2.1), which also found that on
global-route parasitics only the mesh line gates' enables lie under +25 ps.

Run 16 ran the stage from an empty build folder on the same inputs as run
14 and entered at +5.0 ps, at the same gate enable, with hold at -4.2 ps
and 670 cells swapped. Its electrical repair inserted 86 buffers on 45 nets
where run 14's inserted 91 on 48. The difference did not come from the
routing stage, which repeats from one tree database, but from the tree
stage's mirroring (section 8.2.2).

The routing stage's first pin access can crash under jemalloc with 3
threads. In the SRAM-space trial it stopped twice, once on DRT-0297 (``inst
place28296 not found in db``, an instance that the database holds) and once
on signal 11 in ``drt::io::Parser::postProcess``. The pin access was then
repeated alone, after the stage's own first steps, with the results in the
following table. Every failure at the end of pin access lies in the lookup of
an instance by name (``odb::dbHashTable<_dbInst>::find``, called from
``drt::io::Writer::updateDbAccessPoints``), while every instance of both
databases was found by name in a plain session under either allocator.

=================== ============= ======== ===================================
Tree database       Allocator     Threads  Result
=================== ============= ======== ===================================
SRAM-space trial    jemalloc      3        DRT-0297 on ``place28296`` again
SRAM-space trial,   jemalloc      3        Signal 11 in the name lookup
``place*`` renamed
SRAM-space trial    jemalloc      1, 2, 4  Passed
SRAM-space trial    glibc         3        Passed, also with freed memory
                                           filled (``MALLOC_PERTURB_``)
SRAM-space trial,   jemalloc      3        Passed
pin access only
Run 11              jemalloc      3        Signal 11 in the name lookup
Run 11              jemalloc      8        Passed (run 11 itself)
=================== ============= ======== ===================================

The fault is therefore neither the SRAM space nor the ``place*`` names. Each
row is one run, and the fault was seen only with jemalloc, 3 threads and the
session's earlier steps (constraints, the trunk rule and the layer
adjustments). Its cause inside the router is not known. The routing stage
should not be run with 3 threads. The detailed route of the trial's global-
route database passed its own pin access under jemalloc with 6 threads.
Section 8.2.2 met the same fault at 8 threads, and the flow no longer
preloads jemalloc.

8.2.1 Useful skew at the route entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt at the entry target delayed the clocks of setup-critical
capture registers once the tree was built, so that setup repair and the
routing stage start with more slack on their paths. It was tried on run 14's
placed database, with the tree stage (``make cts THREADS=4``) and the
routing stage's steps up to its entry line in a session that stopped there,
on 4 threads. Up to the new step the tree stage printed the same lines as
run 14's. The attempt missed the target, and the step is not part of the
flow.

The step ran in the tree stage after electrical repair and the second
reading of the constraints, ahead of setup repair, on placement parasitics
with clock wires as M5. Every register endpoint under +15 ps at SS, with the
test pins held as for setup repair, was a candidate. Port-path registers,
the port budgets' reference registers and the clock gates were left out,
because a gate delays all its registers and the mesh line gates drive
port-path registers. A candidate was kept where three conditions held after
the delay. Its own launched paths kept 15 ps of setup slack at SS, its hold
slack over all modes (test pins free) kept the routing stage's 5 ps hold
margin at both corners, and its clock stayed 15 ps inside the 80 ps skew
limit on mclk at SS and FF and on tclk at SS. Each leaf then got one BUFx4,
the cell of the port band, ahead of at most 12 of its kept registers,
inserted with ``insert_buffer -load_pins``. After a new estimate each moved register was
checked again with its measured delay, and one that broke a condition, or
whose clock pin saw more than 67 ps of slew at SS, went back to its leaf.

The following table gives the candidates and what became of them.

=============================================== =========
Capture registers                               Count
=============================================== =========
Under +15 ps at SS, before setup repair         2,303
On a port path, or a reference register         176
Without room on their own launched paths        182
Without room in hold                            973
Outside the skew limit                          208
Beyond a leaf's 12                              157
Moved back after the measurement                154
Delayed                                         453
=============================================== =========

A BUFx4 with its registers gave 32.9 ps at SS, where the selection had
assumed the port band's 26.6 ps, so 143 registers went back for the skew
limit and 11 for their launched paths. The 453 delayed registers hang on 68
buffers and are 32.9 ps later at SS and 18.5 ps at FF on average. Of these,
252 are the tracker table's order matrix (``older_q``) and 89 the stage
registers of subchannel port 1. Of the five groups, only the Forney terms
(13 registers), six of the encoder's check bits and four of its output
beats were delayed. Of the 60 check-bit and 61 output-beat registers under
the target, 47 and 54 were held back by the hold slack of their scan input
alone, which hold repair had not yet raised. Each of the 64 class-field
registers under the target lacked setup slack on its own launched paths.

The clock report on the trial's tree database, from placement and therefore
indicative only, read 68.0 ps of skew at SS against 67.6 ps on run 14's
tree, and every other figure the same. Both trees show there the same two
misses, a port-path register 27.0 ps from the mean and 353.3 ps of insertion
at SS, where run 14's final layout passed on its extracted parasitics.

As a control, run 14's tree database was taken through the same routing
steps on 4 threads, where run 14 had used 8. It gave run 14's figures to
the last digit, entry line included, so the differences below come from the
skew and not from the thread count. The following table compares the trial
with run 14. Slacks are at SS and hold at FF, on placement parasitics in the
tree stage and on global-route parasitics in the routing stage.

============================================= ========== ==========
Figure                                        Run 14     Trial
============================================= ========== ==========
Tree stage, setup after setup repair          +0.06 ps   +0.19 ps
Tree stage, setup at its end                  -1.11 ps   -1.11 ps
Tree stage, hold at its end                   -14.06 ps  -14.06 ps
Delay cells (HB4xp67) after the tree stage    7,001      6,995
Setup before repair                           -34.6 ps   -38.7 ps
Endpoints under the 25 ps repair margin       1,838      1,972
Setup after setup repair                      +4.7 ps    -4.4 ps
Hold endpoints before hold repair             207        608
Hold buffers from hold repair                 180        about 450
Setup after hold repair and reroute           +4.5 ps    -32.6 ps
Cells swapped                                 641        1,509
Entry setup                                   +4.5 ps    -4.7 ps
Entry TNS                                     0.0 ps     -20.8 ps
Entry hold                                    -4.4 ps    -7.3 ps
============================================= ========== ==========

The trial's hold repair printed no buffer count. Its figure follows from
the cell counts of the legalizations around the setup and hold repairs and
from the setup repair's own report.

The trial's line was::

    route entry: setup -4.7 ps at SS (u_mesh_port.g_line[0].u_line_cg.u_icg_clone20/ENA), TNS -20.8 ps, hold -7.3 ps at FF on global-route parasitics, target setup +15 ps MISSED

Each of the trial's 20 worst endpoints at the entry starts at the input
ms_wd_valid. Nineteen are enables of the mesh line gates and their copies
(line 0 from -4.6 ps, line 1 from +5.2 ps) and one is
``u_mesh_port.awaiting_q[5]`` at +10.1 ps. The twentieth lies at +15.8 ps,
and no path of the other four groups lies below it.

The control shows that this was already so without the skew. At run 14's
entry the 20 worst endpoints are all mesh line gate enables from
ms_wd_valid, from +4.6 ps to +18.9 ps, and the worst endpoint of each other
group lies above +25 ps, as the following table gives. The five groups of
section 8.2 come from placement parasitics, on which run 14's repaired
database reads +5.5 ps with clock wires as M5 (the figure of -12.7 ps was
read with the platform's clock wire resistance).

============================================ =================
Group at run 14's entry (control)            Worst setup
============================================ =================
Mesh line gate enables from ms_wd_valid      +4.6 ps
Lockstep encoder check bits                  +25.1 ps
Lockstep encoder output beats                +25.2 ps
Mesh write data into the line registers      +25.3 ps
Tracker table class fields                   +26.1 ps
Forney terms of the first tagged lane        +26.2 ps
============================================ =================

Useful skew cannot move the group that limits the entry. The enable
comes from an input port whose budget counts from the register mean, and
the gate's copies drive the line registers that capture ms_wd_data, which
must stay within 25 ps of the port-path mean. Delaying a copy would delay
them too. The entry is therefore limited by this one port path, which needs
a change to the path itself, in the mesh port's RTL or in the placement of
its gates near the east edge. Skewing other registers only took slack
from it, because repair, hold repair and legalization then ran on a
different design. Useful skew is also held back by the scan hops. Before
hold repair the scan input has the least hold slack of most capture
registers, and a register whose own launched paths are critical (the class
fields) has no room at all.

The routing stage's first pin access also crashed once in this work under
jemalloc with 4 threads, on run 14's tree database (signal 11 in
``drt::io::Parser::postProcess``, as in the table above). The same command
passed when it was run again, so 4 threads do not avoid the fault.

8.2.2 Repeatable runs and crashes
---------------------------------

A build of release 1.2's commit from an empty folder, on a machine of the
same kind, printed run 16's figures up to the tree stage, then inserted 89
buffers on 46 nets in the routing stage's electrical repair (run 16: 86 on
45), entered the detailed route at +3.8 ps (run 16: +5.0 ps) and crashed
with signal 11 inside ``write_db`` of ``route_global.odb``, under jemalloc.
The runs in the following table found where builds part and what the
crashes need. Each printed the digest lines of ``flow/digest.tcl`` after
every step: every instance's name, master, place and orientation, the
global router's guides and the worst slack at SS and FF to 0.1 fs. The
runs of one row group started from one database, with 8 threads (12 in the
detailed route), several side by side.

======= ================================ ==================== ===================================
Run     Start and steps                  Environment          Result
======= ================================ ==================== ===================================
A       Routing stage's global part,     jemalloc             Signal 11 in pin access
        from run 16's ``cts.odb``                             (``frRegionQuery::Impl::init``)
                                                              after 78 s
B       The same                         jemalloc             Every digest equal to C's, entry
                                                              +5.0 ps; signal 11 at exit in
                                                              ``~TritonRoute`` (``operator
                                                              delete`` of jemalloc), after
                                                              ``write_db``
C, D    The same                         glibc                Every digest equal, entry +5.0 ps
                                                              at run 16's endpoint; exit 0,
                                                              2,711 s, 5.6 GB each
E, F    The same                         glibc, address       First four digests equal; stopped
                                         randomization off    to free the cores
H       The same                         glibc, FMA and AVX2  Every digest equal to C's; exit 0
                                         masked
G       Detailed route of B's            glibc, 12 threads    Exit 0, 2,329 s, 23.3 GB
        ``route_global.odb`` in a
        process of its own
early   ``make cts`` in a clean clone    glibc                ``synth.v``, ``floorplan.odb`` to
        of release 1.2's commit                               ``placed.odb`` and the tree stage's
                                                              three intermediate databases byte
                                                              for byte as run 16's; ``cts.odb``
                                                              differs in the orientation of 4
                                                              cells, and the log first at
                                                              DPL-0020: 42,557 cells mirrored
                                                              against run 16's 42,555
T1, T2  Tree stage from run 16's         glibc                Digests equal through the last
        ``cts_sram.odb`` to the end                           legalization; after
                                                              ``optimize_mirroring`` 42,556 and
                                                              42,557 mirrored, digests differ
T3-T5   The same, T5 from another        glibc, address       42,558, 42,559 and 42,558
        folder with a longer             randomization off    mirrored, three different digests
        environment
M1-M4   ``optimize_mirroring`` alone on  glibc, 8 threads     5,568 mirrored in each, every
        run 16's ``cts.odb`` read from   (M1, M2) and 1 (M3,  digest equal
        disk                             M4)
K1, K2  The tree stage as it is now,     glibc                Digests equal before and after
        from run 16's ``placed.odb``                          mirroring, 42,557 mirrored in each,
                                                              summaries equal; exit 0, 17.5 and
                                                              1.8 minutes, 4.9 GB
======= ================================ ==================== ===================================

The first step whose result differs is ``optimize_mirroring`` at the end of
the tree stage. From placements equal in every cell, place and orientation,
it mirrored a different set of cells in each run of the stage's session, and
every later stage then starts from a different design. Address-space
randomization is not the cause (T3 to T5), nor the thread count of the
command itself (M1 to M4): it depends on state that the session's repair
left in memory beyond the placement, inside OpenROAD, which the flow cannot
reach. Read from disk, the same command repeats. The tree stage therefore
writes ``cts_repaired.odb`` after its last legalization, and
``flow/cts_mirror.tcl`` mirrors in a session of its own, writes the stage's
reports and ``cts.odb``. The placement stage already mirrors right after
reading its database, and its database repeated byte for byte.

The routing stage repeats from one tree database under either allocator
(B to H): its digests, its route entry line and its 86 buffers equal run
16's. The databases that C and D wrote differ in 254 bytes, and K1's and
K2's in 50, although every instance, every net with its pins in order, every
port, guide and access point read back from them was equal, ids included.
The differing bytes are small ids and counts in another order, in tables
that were not identified; what they hold was not traced. They changed no
result: runs 17 and 18, two whole builds of commit 6ac425b, printed the same
digest, entry, ECO and trim lines and gave the same final DEF, netlist and
views byte for byte, and the same GDS and SPEF but for their time stamps
(``runs/17_repeat.rst``).
A host without FMA would see other results from glibc's mathematical
functions (a test program's 20 million values of exp, log, pow and sin
differed with FMA and AVX2 masked), but the routing stage's results did not
change with them masked (H), so the environment is not held against it.

Every crash of this work and of earlier runs came with jemalloc preloaded:
pin access (run A, and the table of section 8.2), the exit after
``write_db`` (run B, run 09), ``write_db`` itself (the build above) and the
ECO (run 10). None came under glibc, in runs C to H and G, or in the ECOs
since run 10. jemalloc was preloaded because glibc's allocator once took the
combined routing stage past 35 GB; in a process of its own, the detailed
route of this design peaks at 23.3 GB under glibc at 12 threads (G), against
23.4 GB for run 16's combined stage under jemalloc. The flow therefore runs
every stage under glibc, the global and detailed routes in two processes,
and a stage passes only if its program exits 0.

``scripts/repeat_check`` (``make repeat-check OTHER=...``) compares two
builds of one commit: every stage's exit, the digest lines, the route entry
line, the ECO's and trim stage's lines, the stage summaries, the views, the
final DEF, netlist and GDS byte for byte (without the writers' time stamps
in the GDS and SPEF), and sign-off's figures. Runs 17 and 18
(``runs/17_repeat.rst``) are its first use. Two builds can share the
machine only if their detailed routes, their ECOs and the checks do not
overlap: those take 23.3, 26.5 and about 20 GB.

8.3 Floorplan check
-------------------

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the flow's
settings and the placed design to the targets of this document: the frozen
outline, the utilization at the floorplan, the outline's ratio, the banks'
positions, columns, channel, stack spacing and orientation, the keep-out
around the SRAMs, the side of every pin by interface, the layers of the pins
and the grid, and the 24 chains, traced from scan_in to scan_out through any
buffers, balanced within two flops and holding every scan flop and no reset-
synchronizer flop. It exits non-zero on any miss. The database names can be
given in ``FLOORPLAN_DB`` and ``PLACED_DB``.

The outline is checked three ways. The die in the settings must lie within
the die_area_um2 goal, which the check reads from the limits file, and a
limits file without that goal is a miss. The die and core of the floorplan
database must equal the settings' figures to the database unit, and its die
area must lie within the goal. The placed database must keep the same die
and core. The utilization at the floorplan is measured over every instance
of the floorplan database, taps and SRAMs included, in the fixed core.

The check was seen to fail on a deliberately spoiled copy of the placed
database of run 02, in which one SRAM of bank 0 was turned to MY, pin
``sc0_rd_data[5]`` was moved to the north edge and the SI pin of one scan flop
was disconnected. It reported eight misses and exited with 1: the SRAM's
orientation, a third column and 2,823 cells inside bank 0's keep-out (both
from the mirrored SRAM), the sc0 pin off its edge, chain 18 broken after 805
flops, the chain count, the chain balance and 301 scan flops off the chains.
On the unspoiled database every target passed.

The outline checks were seen to fail on a copy of run 11's floorplan
database whose die and core were made one site wider and 0.27 um taller
(three misses: the die, the core and the die area of 44,191.5 um2), and on
a copy of the limits file in which the goal was renamed (three misses: the
missing goal and both die areas). Both runs exited with 1, and the unspoiled
floorplan database of run 11 passed. The stack spacing was seen to fail on
the databases of run 11, which have no space (four misses, one for each
column), and to pass on those of the SRAM-space trial.

8.4 Continuous integration
--------------------------

``make ci`` runs five steps and ends with a line that counts the passed and
failed ones: sign-off's lock, design, bench, mutant and coverage checks, the
LANES check, the flow to legal placement in ``build/ci``, ``signoff run
--early`` on that database, and the floorplan check on it. The flow there
places by wirelength and repairs no setup, because none of its checks
depends on slack, and it stops on the same gates as the full flow. The cell
count is checked there too, as part of synthesis. ``.ci/run`` sets up an
empty HOME, installs make, Python and git where they are missing and runs
``make ci``.

8.5 V1 corner pairs
-------------------

The kit's deck wants 23 nm between the corners of two V1 cuts whose facing
edges both have an M2 end cap longer than 5 nm (V1.S.2). The technology LEF
gives V1 only its 18 nm cut spacing, so the router does not see this rule.
Sign-off of run 12 found two such pairs in the 93 of the die's 462 windows
that its deck ran on.

Every pair found is a clock net's VIA12 on the M1 part of an
ICGx8DC_ASAP7_75t_L clock pin, beside a cut of the same pin. The pin has an
M2 bar from x = 0.235 to 2.358 um in the cell, with its own V1 cuts at both
ends (x = 0.248 and 2.332 um). Where pin access takes the M1 stub on the next
M2 track up (y = 0.189 um) at x = 0.279 or 2.313 um, the new cut stands
18 nm above the pin's end cut and 4 or 10 nm beside it. The clock net comes
down from M3 onto a short M2 stub that runs past the new cut towards the
pin's cut, so both facing edges have end caps. Both cuts are on one net and
at the LEF's 18 nm, so the router accepts them. Routed cuts on neighbouring
M2 tracks elsewhere are aligned or at least 18 nm apart in x, because they
follow the M3 tracks, while the cell's cuts and these access points lie off
that grid.

``openroad -no_init -exit scripts/v1_pairs.tcl`` counts the pairs over the
whole die. It takes every V1 cut of the database (routed vias, the grid's via
arrays, and the pins and obstructions of the cells), with M2 from the same
sources and the router's patches, and fails when it finds a pair. On run 12's
final database it gave the three pairs in the following table, in 555 s and
3.9 GB. On run 11's it found none.

======================= ============================================== ========== ==============
Left cut, corner (um)   Clock gate                                     Distance   Sign-off
======================= ============================================== ========== ==============
(93.848, 311.202)       u_seq.u_trk_table.g_fields[5].u_fields_cg      18.4 nm    Marker
                        .u_icg_clone2
(17.658, 372.258)       g_port[1].u_port.u_tag_fifo.g_entry[30]        20.6 nm    Marker
                        .u_entry_cg.u_icg
(83.912, 169.722)       u_ls_codec.g_part[1].u_part_gate.u_icg_clone6  18.4 nm    Window not run
======================= ============================================== ========== ==============

Of the 1,371 clock gates of run 12, 26 have their clock pin reached by a VIA12
on M1 and the others on the M2 bar. Four of the 26 are at the two places
above, and one of them has no end cap on the routed cut. The kit's deck,
run on flat 3 x 3 um clips of the final GDS around each of the 26, gave
V1.S.2 at exactly the three pairs of the table.

Rerouting the three nets alone is not cheap on this block. A detailed route
of run 12's ECO database with their wires removed and V1 blockages over the
three cell cuts rerouted the whole die, with 19 minutes of pin access and 15
minutes for its first pass at 3 threads, grew to 23 GB under glibc's
allocator, and was stopped in its second pass with 7 markers left.

The ECO stage routes every signal net again in any case (section 8.1), so
the fix stands there, at the cause. Before its detailed route, each own V1
cut of a clock gate's CLK pin gets a V1 obstruction grown by 5 nm, the
difference between the deck's 23 nm corner spacing and the LEF's 18 nm cut
spacing, so that the router keeps its cuts 23 nm from the cell's. The
obstructions are removed once the route is done, so no view holds them.
Runs 13 and 14 still had one pair each, since their ECOs routed without
them. Run 15 restarted at the ECO from run 14's routed database with 8,262
keep-outs over the 1,377 gates: the router's passes ran as in run 14 (26,261
markers after the first pass against 26,251, none after the sixth), and the
script counted no pair on the ECO's database (4,340,115 V1 cuts). Only the
clock pins of clock gates are covered, because every pair found was there;
the script still counts the whole die on each final database.

8.6 Markers that sign-off does not judge
----------------------------------------

Sign-off's drc item runs the kit's deck on sampled windows and does not judge
the markers of rules that stock blocks break too. Run 15 had 49,267 such
markers in 15 rules, and run 16 had 49,499 in 16 (``runs/16_reports.txt``).
The new rule is M1.S.4-5 (31 nm between two M1 edges that are both at most
24 nm long), with one marker, read from ``violations.txt`` of run 16's drc
item, at (57.618, 302.786) to (57.637, 302.813) um.

It lies inside ``_168836_``, an AO31x2_ASAP7_75t_L at (57.294, 302.670) um,
flipped. The final GDS there holds the M1 landing of a VIA12 that the router
dropped on the cell's A2 pin (net ``net18086``, M1 from 57.636 to 57.654 um
in x and 302.812 to 302.834 um in y), and the cell's own M1 shape 18.5 nm to
its west; the marker spans that gap. The edge of 18 nm that the via's
landing adds is what brings the rule in. The design's routing therefore
causes this marker, not the kit's stock layout alone: the other nine
AO31x2 cells of run 16, with the same layout in every flavour, have none.
The technology LEF gives the router no such rule, as with V1.S.2 in
section 8.5. One marker was left as it is; a rule that the router is not
given can come and go with each route. Run 17, routed anew, has none: its
drc item found 49,516 markers in the 15 rules of run 15.


============
9 Area plan
============

The outline was frozen at 52% for run 11's netlist. The RTL changes after the
freeze (specification, section 14.1) grew the netlist, and the floorplan
database of run 17 measures 55.29% of the frozen core, taps included (54.91%
before taps in its floorplan log). The target is at most 52.0%, so about
1,380 um2 of standard cells and scan flops must come off at the floorplan,
with the die and the 4:1 outline unchanged.

The following table gives run 17's synthesized netlist by unit
(``scripts/cell_count --units``, which counts each unnamed logic cell with
the registers that it feeds). Flops take 7,662 um2 of the 15,478 um2 of
standard cells, and scan adds 1,915 um2 to them at the floorplan. Synthesis
buffers add 7,935 cells and 581.5 um2 outside the units.

================ ============ ======== ========== ==========
Unit             Logic cells  Flops    Area, um2  Flops, um2
================ ============ ======== ========== ==========
Subchannel ports 33,060       11,773   5,693.3    3,433.0
RS(10,8) codecs  5,320        1,256    908.1      366.2
Lockstep codec   18,840       5,523    3,115.7    1,610.5
Pair buffer      5,238        1,610    821.9      469.5
Mesh port        11,823       2,070    1,456.4    603.6
Sequencer        17,727       3,556    2,560.7    1,036.9
Registers        1,801        439      261.2      128.0
Wrappers and top 634          46       79.1       13.8
Total            94,443       26,273   14,896.4   7,661.6
================ ============ ======== ========== ==========

9.1 Cells
---------

The kit flow's platform bars every xp and x1p cell, with the note that this
eases congestion, and the flow kept that list until run 17. The block now
uses its own list, given in the following table with the reason for each
class.

================ ======== ==================================================
Cells            Use      Reason
================ ======== ==================================================
xp5, xp67        allowed  Logic cells such as NAND2xp5, XNOR2xp5, AOI21xp5
                          and OAI22xp5 take two thirds to four fifths of the
                          area of the x1 and x2 cells that synthesis chose
                          before (0.058 against 0.087 um2 for NAND2). Drive,
                          pin access and markers were checked on this
                          design, as given below.
xp33             barred   The same area as the xp5 or xp67 cell of the same
                          function, with less drive.
xp25, xp2        barred   The weakest drive of the kit (NOR4xp25, NAND5xp2,
                          A2O1A1O1Ixp25 and others), worth 79 um2 at
                          synthesis (section 9.3).
x1p              barred   Larger than the x1 cell, so no area gain.
HB*xp67          barred   Delay cells, counted in the hold share. Hold
                          repair frees them for itself.
SDF, ICG         barred   Placed only by the flow's scan and clock-gate
                          steps.
DFFHQx4, DFFLQx4 barred   No scan twin.
================ ======== ==================================================

Drive is judged at global placement, where electrical repair first sees
wires (section 9.3). Pin access was judged on the placed databases with the
detailed router's own pin access step, run alone in OpenROAD (``read_db``,
``set_routing_layers -signal M2-M7``, ``pin_access``), which finds the
access points of every pin of each distinct placed cell pattern. Run 17's
placed database has 521 patterns, S2's 620 and S4's 559, and in each of them
every one of about 400,000 cell pins has an access point (``#stdCellPinNoAp =
0``), as in run 17's own detailed route. Router markers can only be judged
on a routed design, and are given with the full run that takes this list.

9.2 Mapping
-----------

The kit flow's speed script maps for delay at the full clock target (909
ps) and then recovers area on every path that is not critical. With the
small cells allowed, that recovery puts them wherever a path has time, and
repair at global placement (RVT and LVT) speeds up the paths that placement
shows to need it. The kit flow's area script, which maps for area first,
gave more cells and more area on this design (S3 in section 9.3), so the
block keeps the speed script's mapping.

The speed script ends by buffering high-fanout nets. Global placement
removes every synthesis buffer before it buffers the ports (RSZ-0026: 7,935
removed in run 17) and then buffers the nets again on placed wires, so
those buffers only counted at the floorplan. The block's own copy of the
script (``flow/abc_map.script``) leaves the buffering step out and is
otherwise the same.

9.3 Judging the candidates
--------------------------

Each candidate was synthesized from the same RTL in a clean clone of run
17's commit, with 4 threads, and the ones that promised the target were
taken through placement. The following table gives them. The floorplan
figure is the utilization that the floorplan check measures (every
instance of the floorplan database, scan flops and taps included, in the
frozen core, computed for S1 and S3 from their synthesis area with run
17's scan, SRAM and tap area), and the placed area is every standard cell of the placed
database, taps included. Placed setup is the worst and total slack of mclk
at SS after placement's repair (``placed_summary.rpt``).

=== ========================== =========== ============== ========= =========== ================
Run Change                     Logic cells Synthesis, um2 Floorplan Placed, um2 Placed setup, ps
=== ========================== =========== ============== ========= =========== ================
S0  Run 17: the platform's     94,443      15,478.0       55.29%    18,115      -4.7 / -42.7
    list, the kit flow's speed
    script
S1  S0 without the script's    94,443      14,896.3       53.93%    not placed  not placed
    buffering step
S2  S1 with xp5, xp67, xp25    91,115      13,357.1       50.23%    16,739      -6.1 / -34.4
    and xp2 allowed
S3  S2's list with the kit     98,843      13,532.5       50.64%    not placed  not placed
    flow's area script,
    unbuffered
S4  S2 with xp25 and xp2       93,215      13,436.4       50.41%    16,739      -4.4 / -17.1
    barred (chosen)
=== ========================== =========== ============== ========= =========== ================

S4 meets the target at the floorplan with 1.6 points to spare and places
with better setup than run 17. Placement's electrical repair, given in the
following table from the global placement logs, shows what the weaker
drive costs. Its first pass finds more slew misses with the small cells and
resizes more instances, and the buffers that it inserts are about as many
as before.

==== =========== ========== ======== ========
Run  Slew misses Cap misses Resized  Buffers
==== =========== ========== ======== ========
S0   1,030       178        316      6,602
S2   1,704       141        777      8,013
S4   1,453       141        703      6,791
==== =========== ========== ======== ========

S2 and S4 differ in 79 um2 at synthesis and not at all once placed, while S4
has the better timing, so the weakest cells gain nothing here.

9.4 Storage
-----------

Flops are 7,662 um2 of the netlist, and 9,576 um2 once they are scan flops,
so the RTL's storage was listed before any change to it was considered.
``scripts/cell_count --registers`` counts the flops of a netlist by
register, and the following table groups the largest registers of run 17's
netlist (22,976 of its 26,273 flops are in registers of 100 flops or more)
with the section of the specification that asks for each.

======================================== ====== ==============================
Storage                                  Flops  Specification, section
======================================== ====== ==============================
Expected-tag FIFOs, 64 entries of 18     2,366  5.1, 6.3: reads in flight at
bits (kind, half, mesh tag, slot) per           one line a cycle over a round
port                                            trip of about 100 cycles
Write-data FIFOs, four 320-bit entries   2,560  14.1 (T3): direct writes at
per port                                        the DRAM's line rate
Read-line slots, two 512-bit slots per   2,048  5.1, 14.1 (T2)
port
Migration hold and spare, 512 bits each  2,048  14.1 (T2, F1): old-format read
per port                                        latency of 6 cycles with
                                                migration traffic
Main, skid and stage registers, 320 bits 1,920  4, 5.1: the link beat
each per port                                   register, its skid buffer and
                                                the encode stage
RS(10,8) decoder syndrome and output     1,232  5.1: syndromes in one stage,
stages                                          correction in the next
Gather half registers, 640 bits per port 1,280  5.2: frees a port once its
                                                half is taken (R6)
Lockstep lanes, five 128-bit stages per  2,304  5.2: at most seven stages a
lane, and the line parts                        lane
Lockstep encoder row pair and output     1,152  5.3
beats
Pair buffer write rows, staging rows and 1,536  4, 14.1: a staging row per
read-modify-write line                          bank, bank write data from
                                                flops
Mesh port write lines, park row and      1,792  5.1, 5.3: ms_wd in write
ms_rd register                                  order, one line a cycle on
                                                ms_rd
Tracker pair fields and age matrix       1,488  6.2: requests to one pair in
                                                arrival order
======================================== ====== ==============================

The groups were matched to their RTL registers by name, and the
specification's own count of run 11 (section 4.1) names the largest of them.
No storage was found that the specification does not ask for. Of these,
the migration hold and spare (2,048 flops) and the fourth write-data entry
of each port (640) were added after the freeze by the design review's
findings T2, F1 and T3, each for a throughput or latency limit that removing
them would break again. The RTL is therefore
not changed for area: the cell list and the mapping reach the target at the
floorplan alone (section 9.3), so the bench, equivalence, mutants and
coverage are judged on the unchanged RTL.

9.5 First full run
------------------

Run 19 took S4's flow from an empty build folder through the views
(``runs/19_area.rst``). It met the area target and missed hold and slew,
which sign-off's slack and electrical checks confirm on its build.

================================== =================== ===================
Figure                             Run 17              Run 19
================================== =================== ===================
Utilization at the floorplan       55.29%              50.41%
Design area at the end             25,611 um2, 61%     24,520 um2, 59%
Route entry, setup at SS           +8.1 ps             +10.6 ps
Clock gates halved by the ECO      2                   18
Setup at SS (sign-off)             +9.9 ps             +12.6 ps
Hold at FF (sign-off)              +1.9 ps             -11.4 ps (shift and
                                                       capture), -2.0 ps
                                                       (func)
Pins over the 320 ps slew limit    0                   11 at SS, 17 at FF
Power, workload at TT              87.3 mW             86.1 mW
================================== =================== ===================

The misses come from the clock gates' leaf nets. With the tree stage
unchanged, the nets from the clock gates to their registers span 28.0 um on
average after detailed routing (half perimeter, over the 700 gates with 20
registers or more) against 22.9 um in run 17, and their register clock pins
see more slew. On the tree
stage's own estimate, 431 register clock pins are over 55 ps and 4 over 67
ps (run 17: 24 and none); after detailed routing, 216 are over 67 ps at SS
(run 17: 17). The ECO halves every gate with a register clock pin over 67
ps, and halved 18 (run 17: 2). Each half gate adds a test-enable pin to a
scan_en net that was already near the limit, which gives the 11 pins over
320 ps, all at clock-gate SE pins. The halves also move the clock arrival of
their registers, and the full detailed route of the ECO then leaves scan
hops into them short of hold: the worst is scan_in[19] to a tracker pair
field register behind a halved gate of ``g_fields[24]`` (-11.4 ps at FF).
Hold buffers and delay cells also took more area: 954.7 um2, 5.09% of the
standard-cell area (run 17: 742.0 um2, 3.74%), of which 661.8 um2 are on
scan hops, against the 749.7 um2 that the area recovery may not exceed.
The SLVT share was 2.25% of cells (run 17: 1.54%).

The fix belongs in the tree stage, which must bring the leaf nets back to
run 17's slew before the ECO is judged again. The tree stage halves a
group whose registers span more than a set half perimeter, which was 60 um.
Run again from run 19's placed database with 40 um, the tree stage left 4
register clock pins over 55 ps on its own estimate, all of them over 67
ps (run 19: 431 and 4, run 17: 24 and none), with 680 more instances, and setup -5.4 ps and hold -39.3 ps before
routing (run 19: -1.7 and +2.9 ps; hold is repaired at global route). The
flow now uses 40 um. Taken on through the global routing stage, the trial
met the entry target for the first time: setup +24.9 ps at SS and hold
+3.3 ps at FF on global-route parasitics (run 19: +10.6 and -6.4 ps, run
17: +8.1 and -7.4 ps), with no overflow. Detailed routing, the ECO, the
hold-cell area and sign-off on it are not yet run.

9.6 Scan hops and hold cells
----------------------------

Run 20 is a clean build of the flow with the 40 um group span (0d33d7d). At
its tree stage, hold repair put 9,069 cells (925.6 um2) into the design, of
which 6,540 drive a scan input, against the 749.7 um2 that release 1.2's
hold cells took and the area recovery may not exceed. The cause was read
with ``scripts/scan_hops`` on the tree stage's database before repair
(``cts_sram.odb``, placement parasitics, both corners, 10 ps repair margin):

========================================= ======== =========== ============
Scan hops of run 20, before repair        Hops     Under 10 ps Under 0 ps
========================================= ======== =========== ============
Both flops on one leaf net                5,711    0           0
Leaves of one clock gate's clones         937      230         (in below)
Leaves of different gates or leaf buffers 19,593   6,310       1,390 (all
                                                               leaf
                                                               crossings)
========================================= ======== =========== ============

A hop on one leaf net shares its whole clock path, so common-path pessimism
removal takes back the derating, and its worst hold slack was +19.8 ps. A
hop between leaves sees the skew between their arrivals (the leaves' mean
late arrival on tclk at SS spreads from 573 to 652 ps, 603 to 631 ps
between the 5th and 95th percentiles) and the 5% derating of the clock path
below the point where the two branches part. The worst hop,
``g_slot[0].second_q[124]`` into ``g_slot[1].second_q[124]``, had -31.6 ps
at FF: its capturing gate clone drives a long leaf wire and its register's
clock came 47 ps after the launching one. Hold repair fixes each hop with
one HB4xp67, the kit's delay cell with the most delay per area (HB1xp67 to
HB4xp67 at SS, RVT, 10 ps input slew and 0.72 fF: 28, 42, 58 and 75 ps for
0.058, 0.073, 0.087 and 0.102 um2), so every leaf crossing under the margin
costs 0.102 um2. The scan stage stitched by location before there was a
tree, and the gate groups lie mixed together in the strip, so three in four
hops crossed leaves.

Two other orders were tried at the scan stage only, before there is a tree,
where the clock gates stand for the leaves. Stitching each gate's flops
together as one group left 333 hops between gates, but the scan wire grew
from 30,548 to 170,835 um at the scan stage's first placement and chain
ends lay up to 324.6 um from the north edge (110.6 um before), far from the
scan ports. Keeping the columns and ordering by gate within tiles along
each chain, worked out on the flop locations without a run, left 9,948
gate changes for 57,348 um of wire with 10 um tiles and 4,659 for 170,173
um with 80 um tiles (18,720 for 29,369 um as stitched): the gates' flops
lie mixed together, so an order by gate must span them. After the tree, a
leaf is a compact group of at most 40 um half perimeter, and an order by
leaf spans far less.

The tree stage now stitches the chains again leaf by leaf (section 6). On
run 20's placed database (trial at 4 threads):

========================================= ================ ================
Figure                                    Run 20           Stitched by leaf
========================================= ================ ================
Hops between leaves                       20,529           2,194
Leaf crossings under 10 ps, before repair 6,540            286
Hold cells after the tree stage           9,069, 925.6 um2 2,843, 290.2 um2
Hold cells on scan inputs                 6,540            296
Instances after the tree stage            123,744          117,550
Setup at SS after the tree stage          -5.4 ps          -9.2 ps
Scan wire (flop origins, Manhattan)       61,934 um        111,052 um
========================================= ================ ================

The price is 49,100 um of scan wire, about 5% of the 960,000 um of
half-perimeter wire that the tree stage's legalization reported, on the QN
nets that also carry data.

Run 21 took the change through the whole flow on run 20's placement
(``runs/20_scan_hops.rst``). Global routing had no overflow and 1,389,154
um of wire (run 20: 1,324,487 um), with M2 at 44.0% and M3 at 52.0% of
their tracks (42.8% and 50.1%). The route entry fell to +7.9 ps at a mesh
line clock-gate enable fed by ms_wd_valid, the path of the pending route
entry row (run 20: +24.9 ps), and detailed routing and the ECO's reroute
took longer (62.6 and 90.2 minutes against 46.6 and 51.3 in run 19). The
final database holds 3,106 hold cells of 316.5 um2, 299 of them on scan
inputs, against 954.7 um2 in run 19 and the 749.7 um2 limit; the final
stage reads +11.36 ps of setup at SS and +3.20 ps of hold. The ECO halved
2 clock gates (run 19: 18). The trim stage left 22 pins over the 320 ps
slew limit at SS: 18 inputs of logic cells, the six that were traced on two
functional nets of 27 and 30 sinks that placement repair buffered, and 4
clock-gate SE pins. The trim stage swaps thresholds only, so the ECO now
gives such drivers a larger size before its reroute (section 8.1).

Run 21's power in the TT workload was 90.0 mW, against 86.1 mW in run 19
and the 87.3 mW of release 1.2 that the recovery may not exceed. With
OpenSTA's default activity on the two global-route databases of one
placement, run 21 draws 3.8% more than run 20, about the same share: the
49,100 um of scan wire hang on QN nets that switch with the data. Whole
leaves therefore buy more hold area than the limit needs at a power that
it does not allow. A nearest-neighbour order inside each chain, with a
penalty for a step to another leaf, trades the two (worked out on run 20's
hop table, ``runs/20_scan_hops.rst``): 5 um halves the leaf crossings for
3,800 um of wire, and 10 um takes them to 8,509 for 17,700 um. The flow
now uses 5 um. Its tree stage on run 20's placed database (8 threads):

========================================= ================ ================
Figure                                    Whole leaves     Penalty 5 um
========================================= ================ ================
Hops between leaves                       2,194            10,460
Scan wire (flop origins, Manhattan)       111,052 um       66,013 um
Hold cells after the tree stage           2,843, 290.2 um2 5,974, 609.7 um2
Hold cells on scan inputs                 296              3,437
Setup at SS after the tree stage          -9.2 ps          -9.0 ps
========================================= ================ ================

against 9,069 cells and 925.6 um2 for the chains as the scan stage left
them. Runs 19 and 21 added 28 and 26 um2 of hold cells after the tree
stage, so about 640 um2 is expected at the end, under the 749.7 um2 limit,
with 4,100 um of scan wire over the scan stage's order instead of 49,100
um. Its global route had no overflow, but the route entry fell to -0.1 ps
(whole leaves +7.9 ps, run 20 +24.9 ps), and with default activity it drew
107 mW against run 20's 104 and run 21's 108 mW: sequential power follows
the scan wire, but most of the rise is combinational, in the setup repair
of the route stage. The power cost of restitching is therefore not
settled, and the mesh line clock-gate enables from ms_wd_valid (the route
entry pending row) limit both orders. Detailed routing and sign-off on
the penalty order have not been run.
