##########################
Dorab-DDC sign-off scripts
##########################

``dorab_ddc`` is signed off by the installed ``signoff`` command together
with checks of the project's own. They measure the targets of the
specification that the command does not: the synthesized size and the LANES
refusal, the floorplan and scan targets, mclk skew and insertion, the
arrival at the port-path registers, clock-tree slew, the hold-buffer share,
the SLVT share, the scan flush through every chain, the four-state reset
simulation and the hand-off views. Each check prints a short report, writes
it to a file and exits non-zero when a limit is missed or the check cannot
be made. A missing database, view, report or simulation result, a crash or
a time-out is a failure, never a pass.


========
1 Checks
========

The checks, the command that runs each and what makes it fail are given in
the following table. Every limit is the specification's.

=============================== ============================ =================================== ==================================
Check                           Command                      Measures                            Fails on
=============================== ============================ =================================== ==================================
scripts/cell_count              make synth, after every      Logic cells of the synthesized      A count outside 81,270 to 99,330
                                synthesis                    netlist against the plan of 90,300  (90,300 within 10%), or a
                                                                                                 statistics file that cannot be
                                                                                                 read
tests/unit/lanes/run.sh         make check-lanes             Elaboration at LANES = 2 and 3 in   LANES = 2 refused, LANES = 3
                                                             Yosys and Verilator                 accepted or refused without a
                                                                                                 message naming LANES, a missing
                                                                                                 tool
scripts/check_floorplan.tcl     make check-floorplan         Settings, floorplan and placed      Any miss of the targets in
                                                             database against the floorplan and  section 5
                                                             scan targets
scripts/clock_report.tcl        make signoff-clock           mclk skew, insertion, port-register Skew over 80 ps (mclk tree; tclk
                                                             spread, clock slew, nine corners    over all trees in shift and
                                                             and modes; tclk skew over the       capture), insertion outside 330 to
                                                             registers of all trees              350 ps at SS in func, a port-path
                                                                                                 register more than 25 ps from the
                                                                                                 mean, a clock pin over 60 ps at
                                                                                                 TT, a tree pin over the SDC's
                                                                                                 limit, tclk missing a register,
                                                                                                 no tree
scripts/hold_report.tcl         make hold-report             Hold buffers and delay cells by     More than 8% of standard-cell
                                                             class, on the hand-off views in     area, negative hold slack at an
                                                             nine modes and corners              endpoint of a class, no tree,
                                                                                                 missing views, a failed session
scripts/vt_share.tcl            make signoff-vt              SLVT share of the logic cells       More than 35% of cells, a cell of
                                                                                                 no known flavour
scripts/scan_flush/             make signoff-scan            Shift of every one of the 24        A chain whose output is not its
                                                             chains in the netlist               input delayed by its length, a
                                                                                                 chain report that does not fit
scripts/fourstate/run.sh        make signoff-fourstate       Control outputs after reset in a    An unknown control output at any
                                                             four-state simulation               mclk edge, no result
scripts/view_timing.tcl         make views-check             Hand-off views against sign-off's   A figure more than 1 ps off, a
                                                             worst slack and against flat        missing view or sign-off figure
                                                             timing
scripts/v1_pairs.tcl            make signoff-v1              V1 corner pairs with M2 end caps    Any pair under 23 nm, an
                                                             (V1.S.2) over the whole die of the  orientation that it does not
                                                             final database (physical design     handle, a database that cannot be
                                                             document, section 8.5)              read
scripts/repeat_check            make repeat-check            Two builds of one commit: every     Any item that differs, a missing
                                OTHER=...                    stage's exit, the digest, route     log, line, report, file or figure,
                                                             entry, ECO and trim lines, stage    a log without its time line, a
                                                             summaries, views, final DEF,        stage killed by a signal or
                                                             netlist and GDS byte for byte,      exiting non-zero; figures left out
                                                             sign-off's figures (physical design only with FIGURES=0, which it
                                                             document, section 8.2.2)            prints
=============================== ============================ =================================== ==================================


=========
2 Running
=========

The checks run from the root of the checkout. ``make signoff`` rebuilds the
flow, builds the views and then runs the command beside the clock report,
the hold report, the SLVT share, the scan flush, the four-state simulation
and the floorplan check, and it fails if any of them failed. The cell count
runs inside synthesis, and the LANES check in CI. ``make views-check`` is
not part of ``make signoff``, because it reads the command's
``build/signoff/dorab_ddc/report.json``, and it is run after it.

The OpenROAD scripts read the settings and the Liberty files of each corner
through the flow's settings file. Without settings of their own they read
``build/flow/final.odb`` and write their reports in ``build/scripts``. The
hold report writes ``hold_report.rpt`` into the views folder,
``build/flow/views``, whose copy is committed as a hand-off view. The
environment variables in the following table change the defaults.

================= ================================= ===================================
Variable          Default                           Use
================= ================================= ===================================
CHECK_DB          build/flow/final.odb              Database that the OpenROAD scripts
                                                    read
CHECK_OUT         build/scripts                     Folder of the reports and work
                                                    files (build/flow/views for make
                                                    hold-report)
CHECK_SDC_DIR     constraints                       Folder of func.sdc, shift.sdc and
                                                    capture.sdc (clock report)
CHECK_SPEF        A SPEF beside the database        Parasitics, with %c standing for
                                                    the corner (SS, TT, FF); make
                                                    signoff gives the views' SPEFs
CHECK_VIEWS       build/flow/views                  Views that the hold report times
CLOCK_CORNERS     SS TT FF                          Corners of the clock report
CLOCK_MODES       func shift capture                Modes of the clock report
CLOCK_TIMEOUT     1800 s                            Limit of one clock-report session
HOLD_TIMEOUT      1800 s                            Limit of one hold-report session
SCAN_CHAINS       scan_chains_tree.rpt beside the   Chain lengths that the flow
                  database                          stitched at the tree stage
SCAN_TIMEOUT      3600 s                            Limit of the flush simulation
FLOORPLAN_DB      build/flow/floorplan.odb          Floorplan database of the
                                                    floorplan check
PLACED_DB         build/flow/placed.odb             Placed database of the floorplan
                                                    check
LANES_BUILD       build/lanes                       Logs of the LANES check
FOURSTATE_RTL     rtl                               RTL of the four-state simulation
FOURSTATE_BUILD   build/fourstate                   Work folder of the four-state
                                                    simulation
================= ================================= ===================================


============
3 Cell count
============

``scripts/cell_count`` reads the statistics that Yosys writes after
synthesis (``synth_stat.json``). Logic cells are every cell of the netlist
except buffers, tie cells and the SRAMs, flops included. The count must lie
within 10% of the planned 90,300 cells, so from 81,270 to 99,330. The
Makefile runs it after every synthesis and deletes the netlist when it
fails, which stops the flow there, in CI too. With ``--units`` and a
netlist it also splits the logic cells, their area (from the kit's LEF)
and the flops by unit, as in the specification, section 4.1. With
``--registers`` and a netlist it counts the flops by register. Both are
reported only.


=============
4 LANES check
=============

``dorab_ddc`` must refuse any LANES other than 2 at elaboration.
``tests/unit/lanes/run.sh`` elaborates the RTL at LANES = 2 and LANES = 3,
once with Yosys as synthesis reads it (``read_slang`` with the kit's
Liberty) and once with a Verilator lint without ``-Wno-fatal``. It passes
when both tools accept LANES = 2 and both stop at LANES = 3 with an error
line that names LANES. ``make lanes`` makes the same test through the
synthesis target, and also gives the cell count at LANES = 2.


=================
5 Floorplan check
=================

``scripts/check_floorplan.tcl`` holds the flow's settings, the floorplan
database and the placed database to the targets of the physical design
document. The targets are:

* The settings give 52% utilization, a 4:1 ratio, 24 chains and routing on
  M2 to M7.
* The die in the settings lies within the die_area_um2 goal of the limits
  file, and a limits file without that goal is a miss. The die and core of
  both databases equal the settings to the database unit.
* The utilization at the floorplan, every instance and the taps included,
  lies between 52% x 0.90 (46.8%) and 52.0%, and the core's ratio within
  0.05 of 4. The outline is frozen, so the netlist may not fill it past the
  52% that it was drawn at. The floor is the shrink that the cell-count
  check allows under the planned size. The check misses on run 17's
  floorplan database, which holds the netlist of runs 16 and 17 (55.29%,
  exit 1). Before the area recovery of the physical design document,
  section 9, the band ran from 50.5% to 57.2%.
* Every SRAM is in R0, four in each bank, bank 0 in the south half on the
  core's south edge and bank 1 in the north half on its north edge.
* Each bank stands in two columns, the east one flush with the core's east
  edge, with a channel of 5 um (within 0.5 um) between them and exactly
  2.16 um between the two SRAMs of every column.
* No standard cell lies inside a bank or its 2 um halo.
* Every pin is on the side of its interface, signal pins on M2 to M7,
  supply pins on M7, and no grid layer is above M7.
* The 24 chains, traced from scan_in to scan_out through any buffers, are
  balanced within two flops and hold every scan flop and no
  reset-synchronizer flop.

It prints one line for each target and exits with 1 on any miss. CI runs it
on its own placed database.


==============
6 Clock report
==============

6.1 Method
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
fall, and compared with the limit of its tightest clock. The current SDCs
set no such limit. The slew at every register and SRAM clock pin is read in
every session as well, and more than 60 ps at TT (signoff's clock_slew_ps
for ASAP7) is a miss.

6.2 Special cases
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

6.3 Weakness
------------

The skew is measured over the registers below the mclk root only. In shift
and capture tclk drives the pclk tree too, and the skew on tclk across both
trees, which the flow balances so that paths between them need no hold
buffers, is not measured by the report and fails nothing. It was read once
in a separate session (physical design document, section 5.6).


=============
7 Hold report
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

The classes are then timed on the hand-off views, in one OpenROAD session
for each of the nine modes and corners. A session reads the database with
the view Liberty of its corner, the views' SPEF of that corner and the
stand-alone SDC of the mode and corner. It takes the worst hold slack of
each class's endpoints as built, and again with the delay of every hold cell
annotated to zero. The mode and corner where a class fails by the most
without its cells is the one that needs it, and the report gives it. The
cells' input load and slew stay in place, so the figure without them is
close, not exact.

The report fails when the total is over 8%, when an endpoint of any class
has negative hold slack as built in any mode and corner, or when a view is
missing, a session fails or times out, or no endpoint of a hold chain was
timed. The class budgets are the specification's estimates, and a class
above its budget is marked in the report without failing it.


============
8 SLVT share
============

The SLVT share counts standard cells by the flavour suffix of their master
(_R, _L, _SL). SRAMs and cells without signal pins are left out, so that the
share is one of the cells that carry logic. A cell of no known flavour makes
the check fail. Area shares are reported alongside.


============
9 Scan flush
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


========================
10 Four-state simulation
========================

``scripts/fourstate/run.sh`` elaborates the RTL with the synthesis front end
of Yosys and writes it out flat after process conversion, before any
optimisation, because Icarus cannot parse parts of the RTL. If and case
statements then become multiplexers, which pass an unknown select on as X,
so the simulation is no more optimistic than the netlist. Icarus runs it
with the kit's RVT cell models and the testbench's SRAM model.

The testbench holds mrst_n and prst_n low for 40 ns with every clock
running, test_mode and scan_en at 0 and the inputs idle, then releases both
and runs 400 ns more. From 20 ns on, every mclk edge at which one of the 15
handshake and status outputs or one of the 24 scan_out bits is unknown is a
failure. The script fails when the RTL does not elaborate, when Icarus
cannot build it, when the simulation prints no result, and on any failure
line. It checks a release of both resets together with idle inputs only,
and the reset cases of each domain alone are left to the testbench.


=================
11 Hand-off views
=================

``make views-check`` runs ``scripts/view_timing.tcl`` in OpenSTA six times,
two checks for each of func, shift and capture at SS, each on the views
alone: the netlist, the SPEF of the corner, the stand-alone SDC of the mode
and corner, and the view Liberty. Each check writes
``build/scripts/view_timing_<mode>_SS_<check>.rpt``, and the target fails
when any of the six fails.

* The slack check holds the worst setup and hold slack of the views to the
  figures of the same mode at SS in sign-off's ``report.json`` within 1 ps.
* The model check holds the mode's timing model to flat timing read as the
  model was written (no driving cell, derates unset): the earliest and the
  latest clock arrival at a register of each clock, the setup of the input
  with the largest setup in the model, and the clock to output of the output
  with the latest one, at the 5 fF load plus the pin's capacitance, each
  within 1 ps.

A missing view, a missing sign-off report or figure, or a model without a
clock tree path, setup arc or clock-to-output arc fails the check. The TT
and FF views are not checked.


========================
12 Failure on bad inputs
========================

Every check was seen to fail on a bad input made for the purpose, as the
following table gives.

=========================== ======================================= ===========================================
Check                       Bad input                               Result
=========================== ======================================= ===========================================
scripts/cell_count          Run 11's synthesis statistics with      99,392 logic cells, FAIL, exit 1. Run 11's
                            9,100 cells added to one logic cell     own statistics pass with 90,292
                            type
tests/unit/lanes/run.sh     The RTL before the refusal was added    FAIL, LANES = 3 still elaborated
scripts/check_floorplan.tcl Run 02's placed database with an SRAM   Eight misses, exit 1 (physical design
                            turned to MY, a pin moved to the north  document, section 8.3)
                            edge and one SI pin disconnected
\                           Run 11's floorplan made one site wider  Three misses, exit 1
                            and 0.27 um taller, and a limits file
                            with the goal renamed
\                           Run 17's floorplan database, 55.29% of  One miss (the utilization), exit 1
                            the frozen core, after the top of the
                            band was set to 52.0%
\                           Run 11's databases, whose SRAMs abut    Four misses, one for each column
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
\                           Run 14's tree before the pclk tree is   tclk skew over all trees 217.1 ps at SS in
                            balanced (cts_tree.odb), shift at SS    shift, from u_apb_bridge.prdata_q[9] to a
                                                                    write-data FIFO register, FAIL
scripts/hold_report.tcl     A views folder that does not exist      FAIL, no hand-off constraints
\                           Before it timed the views: the flow's   FAIL, no clock tree
                            scan database
\                           Before it timed the views: every hold   12.66% of standard-cell area against 8%,
                            buffer of a trial repair resized to     FAIL
                            BUFx12f
scripts/vt_share.tcl        40% of the logic cells swapped to       SLVT share 40.00% of cells against 35%,
                            their SLVT twins                        FAIL
\                           No database                             FAIL, no database
scripts/scan_flush/         The scan inputs of two flops in chains  Chains 5 and 6 FAIL with 136 of 256 bits
                            5 and 6 swapped                         wrong, as each carries the other's pattern
\                           Chain report giving chain 3 one flop    Chains 3 and 4 FAIL, with the data of each
                            fewer and chain 4 one more              fitting length 886
scripts/fourstate/run.sh    RTL in which the interrupt enable,      apb_irq unknown at 396 mclk edges from
                            status and output flops of ddc_regs     20 ns on, FAIL, exit 1
                            keep their value in reset
scripts/view_timing.tcl     Run 11's func SDC at SS with the west   Setup -53.17 ps against sign-off's
                            outputs' maximum delay 62.3 ps larger   -29.02 ps, FAIL; hold within 0.04 ps
scripts/repeat_check        Run 17's build against a copy of it     FAIL, 20 items differ: the crashed log's
                            with run 16's Liberty and SDC views and exit (signal 11), its lines, and each of
                            a global-stage log that crashed under   the 18 views
                            jemalloc
\                           Run 17's GDS with one bit of its body   The digest differs from run 17's; the GDS
                            flipped                                 of runs 17 and 18, which differ only in
                                                                    their time stamps, give equal digests
=========================== ======================================= ===========================================

The first run of the clock report in shift mode failed on its own, with
20,869 of 21,176 registers below the mclk root without a clock. This is the
clock-gate case of section 6.2, and the scan_en case is lifted since. The
hold report's tree and area failures were seen before it timed the views,
and those two tests were not repeated on the current script, whose tree
and area checks are unchanged.


=======
13 Runs
=======

The scripts have run on the flow's own scan, placed and clock-tree
databases. The clock and hold reports have also run on databases
of an early flow run, taken before the sequencer RTL was complete, with a
clock tree and a hold repair built for these tests alone. Figures from those
databases test the scripts and are not results of the design. The runs are
given in the following table.

================= ================================================ ===================================
Check             Database                                         Result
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
hold_report.tcl   Final database and hand-off views of run 11,     3.48% of standard-cell area, worst
                  nine modes and corners                           hold slack of the classes' endpoints
                                                                   3.3 ps, every class needed most in
                                                                   shift, pass
view_timing.tcl   Hand-off views of run 11, func, shift and        func setup -29.02 ps against
                  capture at SS                                    -29.02 ps and hold 17.76 against
                                                                   17.72 ps, shift and capture hold
                                                                   15.03 against 15.07 ps, every model
                                                                   figure within 0.74 ps, pass
cell_count        Synthesis statistics of run 11                   90,292 logic cells, pass
fourstate/run.sh  RTL with the changes after the freeze            FOURSTATE PASS, no unknown control
                  (specification, section 14.1)                    output
lanes/run.sh      RTL with the refusal (section 14.1 of the        Yosys and Verilator accept LANES =
                  specification)                                   2 and stop at LANES = 3 with the
                                                                   refusal's message, pass
All seven scripts Final database of run 16 (``make                 Every script passes: skew 68.0 ps
                  signoff-checks``), the SPEF of each corner       at SS (tclk over all trees alike),
                                                                   port spread 24.5 ps, clock-pin
                                                                   slew 55.0 ps at TT, hold cells
                                                                   3.78%, SLVT 1.45%, 24 chains
                                                                   flushed, four-state clean,
                                                                   floorplan met, no V1 pair
view_timing.tcl   Hand-off views of run 16, func, shift and        Slack within 0.04 ps of sign-off;
                  capture at SS                                    models within 0.82 ps of flat
                                                                   timing (sc0_rd_ready), pass
All seven scripts Final database of run 17 (``make                 Every script passes: skew 64.2 ps
                  signoff-checks``), the SPEF of each corner       at SS, port spread 22.0 ps,
                                                                   clock-pin slew 54.0 ps at TT,
                                                                   hold cells 3.74%, SLVT 1.54%, 24
                                                                   chains flushed, four-state clean,
                                                                   floorplan met, no V1 pair
view_timing.tcl   Hand-off views of run 17, func, shift and        Slack within 0.05 ps of sign-off;
                  capture at SS                                    models within 0.88 ps of flat
                                                                   timing (sc0_rd_ready), pass
repeat_check      Builds of runs 17 and 18 (two clean clones of    114 items equal, PASS; before the
                  6ac425b)                                         writers' time stamps were left
                                                                   out, FAIL on the GDS and the
                                                                   three SPEFs alone
================= ================================================ ===================================

Runs 09 to 14 ran the scripts on their final databases too, and their
figures are in their records. Run 14 was the first whose clock report
passed, and run 15 the first in which every script of a database passed.
Run 16 is the first whose views also passed ``make views-check``; runs 14
and 15 failed it at sc0_rd_ready, 2.03 ps off.
