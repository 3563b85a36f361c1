##########################
Dorab-DDC sign-off scripts
##########################

``dorab_ddc`` is signed off by the installed ``signoff`` command together
with scripts of the project's own. The four in this document measure the
targets of the specification that the command does not: mclk skew and
insertion, the arrival at the port-path registers, clock-tree slew where the
SDC limits it, the hold-buffer share, the SLVT share and the scan flush
through every chain. Each script reads a database that the flow wrote,
prints a short report, writes it to ``build/scripts`` and exits non-zero
when a limit is missed or the check cannot be made. A missing database,
report or simulation result, a crash or a time-out is a failure, never a
pass.


=========
1 Scripts
=========

The scripts and their limits are given in the following table. Every limit
is the specification's.

=========================== =============================== ======================== =============================
Script                      Measures                        Limit                    Reads
=========================== =============================== ======================== =============================
scripts/clock_report.tcl    mclk skew over every register   80 ps                    Database with a clock tree,
                            below the mclk root                                      the SDC of each sign-off mode
\                           Mean arrival at the port-path   330 to 350 ps at SS in
                            registers (insertion)           func, TT and FF reported
\                           Arrival of each port-path       Within 25 ps of the mean
                            register                        at every corner and mode
\                           Slew at every pin of the clock  The SDC's clock-path
                            trees                           limit, where it sets one
scripts/hold_report.tcl     Hold buffers and delay cells,   8% of standard-cell area Database after hold repair
                            by sink class
scripts/vt_share.tcl        SLVT cells, with LVT and RVT    35% of cells             Any placed database
                            for reference
scripts/scan_flush/         Length and data of each of the  Every chain as long as   Database after scan
                            24 scan chains in shift mode    the flow reports, with   stitching, the flow's chain
                                                            the pattern intact       report
=========================== =============================== ======================== =============================


=========
2 Running
=========

The scripts run from the root of the checkout, for example
``openroad -no_init -exit scripts/vt_share.tcl``, and the scan flush as
``openroad -no_init -exit scripts/scan_flush/scan_flush.tcl``. They read the
settings and the Liberty files of each corner through the flow's settings
file. Without settings of their own they read ``build/flow/final.odb`` and
write ``clock_report.rpt``, ``hold_report.rpt``, ``vt_share.rpt`` and
``scan_flush.rpt`` in ``build/scripts``. The environment variables in the
following table change this.

================= ================================= ===================================
Variable          Default                           Use
================= ================================= ===================================
CHECK_DB          build/flow/final.odb              Database that every script reads
CHECK_OUT         build/scripts                     Folder of the reports and work files
CHECK_SDC_DIR     constraints                       Folder of func.sdc, shift.sdc and
                                                    capture.sdc (clock report)
CHECK_SPEF        A SPEF beside the database        Parasitics, with %c standing for
                                                    the corner (SS, TT, FF)
CLOCK_CORNERS     SS TT FF                          Corners of the clock report
CLOCK_MODES       func shift capture                Modes of the clock report
CLOCK_TIMEOUT     1800 s                            Limit of one corner and mode
SCAN_CHAINS       scan_chains.rpt beside the        Chain lengths that the flow
                  database                          stitched
SCAN_TIMEOUT      3600 s                            Limit of the flush simulation
================= ================================= ===================================


==============
3 Clock report
==============

3.1 Method
----------

The clock report runs one OpenROAD session for each of the nine corners and
modes, because each mode's SDC creates its own clocks. A session reads the
kit's Liberty files of its corner in all three flavours and the SRAM's
typical view, then the SDC with ``clock_tree_built`` set, so that every
clock is propagated. Parasitics come from a SPEF if there is one, are
extracted with the platform's rules from a routed database, and are
otherwise estimated from the placement. The report names the source.

The trees are traced from the mclk, pclk and tclk ports through buffers,
inverters, clock gates and the root muxes down to the clock pins of the
registers and SRAMs. The registers below the mclk root are judged in every
mode, on mclk in func and on tclk, through the root mux, in shift and
capture. The arrival of a register is the latency of its active edge from
the clock port, midway between the early and the late arrival under the
SDC's 5% derating. SRAM clock pins are not counted in the skew.

The port-path registers are the registers that an input path of sc0_*,
sc1_* or ms_* reaches and the registers that launch an output path to those
ports. They are found through every timing arc, case analysis aside, so
that the same registers are judged in every mode. Insertion is their mean
arrival. The insertion window applies at SS in func, where it matches the
controllers' clock, and the TT and FF figures are reported for the
integration notes. In shift and capture the figures count from the tclk port
and are reported only.

Where the SDC sets ``set_max_transition -clock_path`` (or a limit without
``-clock_path`` on a clock, which binds clock paths too), the limit is
recorded as the SDC is read. The slew of every pin of the traced trees that
carries a limited clock in that mode is then read, the larger of rise and
fall, and compared with the limit of its tightest clock. The current SDCs set no such
limit. The slew at every register and SRAM clock pin is read in every
session as well, and more than 60 ps at TT (signoff's clock_slew_ps for
ASAP7) is a miss.

3.2 Special cases
-----------------

A database without a clock tree fails. The tree counts as built when no net
of it drives more than 200 clock pins, since before the tree the root and
each clock gate drive their registers directly. Every register below the
mclk root must get a clock in every mode, and one that gets none is a
failure.

OpenSTA passes no clock edge through a clock gate whose SE pin is held at
1, so with shift.sdc as written only the registers outside clock gates had a
clock. In the shift session the case analysis on scan_en is therefore
lifted after the SDC is read. The clock path through a gate is the same with
SE free, so the figures are those of the shift mode.


=============
4 Hold report
=============

Hold cells are recognised by name and by cell. OpenROAD's hold repair names
each buffer that it inserts ``hold<N>``, whatever cell it chooses, and the
HB delay cells are placed by nothing but hold repair. The share is the area
of these cells over the standard-cell area, which leaves out the SRAMs and
the cells without signal pins (taps, fillers, decaps). A database without a
clock tree fails, because hold repair runs only after the tree.

Cells in series form a chain, and a chain takes the class of the paths that
it delays. The classes are tried in the order of the following table. Each
class has the budget of the specification's hold table, restated as a share
of standard-cell area, since that table divides 8% of a planned 7,000 um2.

==================================== ========================================== ========
Class                                Chain                                      Budget
==================================== ========================================== ========
SRAM inputs                          Reaches an SRAM pin                        0.86%
Scan hops                            Reaches only SI and SE pins or scan_out    3.14%
West inputs                          Starts at a sc0_* or sc1_* input port      1.29%
Capture crossings and configuration  Joins the pclk and mclk trees, or starts   1.14%
                                     at a configuration register of ddc_regs
Other functional                     Any other                                  1.57%
Total                                                                           8.00%
==================================== ========================================== ========

Only the total is a limit. The class budgets are the specification's
estimates, and a class above its budget is marked in the report without
failing it.


=============
5 SLVT share
=============

The SLVT share counts standard cells by the flavour suffix of their master
(_R, _L, _SL). SRAMs and cells without signal pins are left out, so that the
share is one of the cells that carry logic. A cell of no known flavour makes
the check fail. Area shares are reported alongside.


============
6 Scan flush
============

The scan flush writes the netlist of the database with ``write_verilog``, so
that it simulates exactly the chains and buffers that the layout holds.
The kit's Liberty functions of all three flavours are turned into cell
models by Yosys. Liberty leaves out the latch of the clock gate, so its
model is written by the script, and cells without signal pins get empty
modules. The SRAMs take the testbench's model. A cell without a model stops
the check. The chain lengths come from the flow's chain report, which must
list 24 chains whose lengths add up to the scan flops of the netlist.

The testbench runs the netlist in Icarus in shift mode (test_mode and
scan_en at 1, mclk and pclk stopped, resets released, tclk at 100 MHz). It
shifts an independent pseudo-random pattern into each scan_in for the
longest chain plus 256 cycles and records every scan_out. Every scan flop
drives only QN, so a chain of n flops must return the pattern delayed by n
cycles, and inverted when n is odd. A chain passes when every bit after its
first n cycles, 256 or more, is as expected. Otherwise the bench searches
for the delay and inversion that fit the data and reports them, or reports
that none fits. The separate patterns also show two chains that are
crossed.


=======================
7 Failure on bad inputs
=======================

Every script was seen to fail on a bad input made for the purpose, as the
following table gives.

=========================== ======================================= ===========================================
Script                      Bad input                               Result
=========================== ======================================= ===========================================
scripts/clock_report.tcl    The flow's scan database, before the    FAIL in all nine sessions, no clock tree,
                            clock tree                              the mclk root mux driving 2,632 clock pins
\                           Database with a stock trial tree,       Skew of 217.2 ps at SS in func, a port-path
                            all nine corners and modes              register 152.8 ps from the mean, insertion
                                                                    584.0 ps, FAIL with 19 misses
\                           func.sdc with ``set_max_transition      22,880 clock-tree pins over the limit, the
                            -clock_path 20`` on mclk                worst 348.0 ps at a leaf buffer input
\                           Tree of run 02 with one register of     Skew 379.3 ps, the register 315.9 ps from
                            a write-data FIFO moved onto the root   the mean, insertion 387.6 ps, FAIL
                            net
scripts/hold_report.tcl     The flow's scan database, before the    FAIL, no clock tree, so hold repair has not
                            clock tree                              run
\                           Trial hold repair with every hold       12.66% of standard-cell area against 8%,
                            buffer resized to BUFx12f               FAIL
scripts/vt_share.tcl        40% of the logic cells swapped to       SLVT share 40.00% of cells against 35%,
                            their SLVT twins                        FAIL
\                           No database                             FAIL, no database
scripts/scan_flush/         The scan inputs of two flops in chains  Chains 5 and 6 FAIL with 136 of 256 bits
                            5 and 6 swapped                         wrong, as each carries the other's pattern
\                           Chain report giving chain 3 one flop    Chains 3 and 4 FAIL, with the data of each
                            fewer and chain 4 one more              fitting length 886
=========================== ======================================= ===========================================

The first run of the clock report in shift mode failed on its own, with
20,869 of 21,176 registers below the mclk root without a clock. This is the
clock-gate case of section 3.2, and the scan_en case is lifted since.


======
8 Runs
======

The scripts have run on the flow's own scan, placed and clock-tree
databases. The clock and hold reports have also run on databases
of an early flow run, taken before the sequencer RTL was complete, with a
clock tree and a hold repair built for these tests alone. Figures from those
databases test the scripts and are not results of the design. The runs are
given in the following table.

================= ================================================ ===================================
Script            Database                                         Result
================= ================================================ ===================================
scan_flush/       Flow's scan and placed databases, 24 chains of   Every chain passes, 26,468 scan
                  1,102 and 1,103 flops                            flops
vt_share.tcl      Flow's placed database, 131,704 cells            SLVT 0.00%, LVT 1.58%, pass
clock_report.tcl  Flow's scan and placed databases                 FAIL, no clock tree
hold_report.tcl   Flow's scan and placed databases                 FAIL, no clock tree
clock_report.tcl  Early run with a trial clock tree and placement  Skew 217.2 ps at SS in func, FAIL
                  parasitics, nine corners and modes
hold_report.tcl   Early run with a trial hold repair of 8,629      5.34% of standard-cell area, pass
                  cells
clock_report.tcl  Flow's tree on the placement of run 05 (run      Insertion 333.7 ps at SS, skew
                  07), func at SS, TT and FF, placement            107.8 ps, port spread 66.1 ps, 156
                  parasitics                                       pins over 60 ps at TT, FAIL
hold_report.tcl   The same database                                4.55% of standard-cell area, pass
All six scripts   Final database of run 11 (``make signoff`` from  Clock report FAIL on 18 misses
                  a clean checkout), the SPEF of each corner       (skew 112.2 ps at SS, one port
                                                                   register 82.8 ps from the mean;
                                                                   insertion 349.8 ps and clock-pin
                                                                   slew 54.7 ps at TT pass); hold
                                                                   cells 3.48%, SLVT 3.04%, 24
                                                                   chains flushed, four-state clean,
                                                                   floorplan check passes
================= ================================================ ===================================

The clock report has not yet been seen to pass, since no tree built so far
meets its skew and port-register targets. Runs 09 and 10 ran the six
scripts on their final databases too; their figures are in their records.
