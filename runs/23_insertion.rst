##########################
23 Port-register insertion
##########################

Run 22 laid out the repaired RTL, and the project's clock check read the
mean mclk arrival at its port-path registers as 354.0 ps at SS in func,
over the specification's 330 to 350 ps. The tree stage's first delay buffer
at the root drives the trunk's wire and added more than the gap that it
closed, and no later stage takes a delay out (physical design document,
section 5.1). Run 23 is run 22's ECO database finished again with a trim
stage that swaps the trunk's cells to a faster flavour while that mean lies
above the tree stage's target of 340 ps (section 8.1). The RTL, the
netlist, the placement, the tree, the routing and the ECO are run 22's.

Commands
========

In run 22's build folder, after ``git checkout`` of 87d4e54, which changes
``flow/trim.tcl`` and sets the sign-off command's ``patience`` to 6 and
touches no other stage's input::

    make trim THREADS=8
    make gds THREADS=8 ROUTE_THREADS=12
    make -j 4 views THREADS=2
    make hold-report THREADS=2
    make views-commit

Every stage up to the ECO's extraction kept its input hash, so make ran the
trim stage and the ones after it only.

Trim stage
==========

The stage's lines (``build/flow/trim_summary.rpt``) against run 22's:

=============================== ====================== ======================
Figure                          Run 22                 Run 23
=============================== ====================== ======================
Setup at SS in func, before     -16.6 ps               -16.6 ps
Setup at SS in func, after      +10.5 ps               +10.5 ps
Hold at FF after (func, shift,  +2.6, +6.3, +2.6 ps    +2.6, +6.3, +2.6 ps
capture)
Pins over 320 ps at SS          0                      0
Cells swapped                   101                    104
Port-path registers' mean       not measured           354.0 ps before,
mclk arrival at SS                                     338.6 ps after
=============================== ====================== ======================

The trunk holds four cells, the root mux ``u_mclk_mux.u_mux``, the spine
driver, the delay buffer ``clk_delay31333`` and the tree's first buffer.
The stage swapped the delay buffer (347.2 ps after it), the root mux
(341.9 ps) and the spine driver (338.6 ps), each from LVT to SLVT, and
stopped at the target; no swap was taken back for hold. The stage took
17.8 minutes at 4.3 GB.

Final stage and views
=====================

The final stage (10.4 minutes, 6.6 GB) read setup +10.52 ps at SS and hold
+2.55 ps at FF, 25,181 um2 of design area (60%), 0 router markers and 0
antenna violations, as in run 22. The layout picture
(``make picture-final``) is byte for byte run 22's: a flavour swap moves
no cell and no wire. ``make -j 4 views THREADS=2`` and ``make hold-report
THREADS=2`` rebuilt the views, and ``make views-commit`` copied them
(d70e424). The hold report reads 687.8 um2 of hold buffers and delay cells
in 6,741 cells, 3.54% of the standard-cell area (limit 8%), as in run 22.

Sign-off
========

``make signoff-checks THREADS=8 ROUTE_THREADS=12 RECORD=1`` on d70e424,
with the machine otherwise idle: ``SIGNOFF PASS``, 28 checks passed, in 169
minutes (runs/23_reports.txt). The constraint audits of shift and capture
at SS ran side by side for about 70 minutes, and the audit of func at SS
then ran alone for about 75 minutes, within the time-out that
``patience = 6`` gives; clocks, sdc, constrained and exceptions passed
(18, 34, 26 and 3 items). The figures:

=============================== ==========================================
Figure                          Run 23
=============================== ==========================================
Setup at SS                     +10.5 ps in func
Hold                            +1.6 ps at FF in func, shift and capture;
                                +13.6 ps at TT, +14.5 ps at SS (shift and
                                capture)
Electrical                      19 of 19
Power, workload at TT           91.67 mW
Static IR drop                  0.65% (VSS)
Coverage                        97.46% of lines, 98.56% of branches
Mutants                         28 of 30 (the two survivors of run 22)
=============================== ==========================================

The record (``--record``) wrote runs/signoff.csv. Every project script
that ``make signoff-checks`` runs passed. The clock check reads a mean mclk
arrival of 338.6 ps at the port-path registers at SS in func (330 to
350 ps), skew 70.8, 59.9 and 55.6 ps at SS, TT and FF, port-path
registers within 24.5 ps of their mean and clock-pin slew 55.2 ps at TT.
``make views-check THREADS=8`` on the finished report passed: the worst
difference between the views and the flat timing is 0.40 ps, at
sc0_cmd_valid's clock to output in shift and capture at SS.

Hold at SS reads +14.5 ps in shift and capture, where run 22's sign-off
read +22.5 ps as the worst of the three modes at SS. The root mux also
passes tclk, so its swap brings tclk to the registers earlier as well,
which is the likely cause; the two runs' hold paths at SS were not
compared.
