##################
19 Area recovery
##################

Run 19 is the first build with the block's own cell list and mapping
(physical design document, section 9), chosen from five candidates judged
at synthesis and placement. The RTL and the bench are those of release 1.3.

Candidates
==========

Each candidate was synthesized in a clean clone of 11acb67 with only the
cell list of ``flow/settings.tcl`` and the ABC script changed, on 4 threads
beside the release run of run 17, and S2 and S4 ran on through ``make
place``. Their floorplan logs read::

    S0  outline: utilization 54.91% of the fixed core, starting target 52%
    S2  outline: utilization 49.85% of the fixed core, starting target 52%
    S4  outline: utilization 50.04% of the fixed core, starting target 52%

With the taps, as the floorplan check counts them, these are 55.29%,
50.23% and 50.41%. The placed summaries read::

    S0  mclk setup -4.7 ps at u_regs.cursor_value_q[1]$_SDFFE_PN0P_/D, target -45 ps met
    S2  mclk setup -6.1 ps at u_seq.u_mig_engine.cut_value_q[6]$_SDFFE_PN0P_/D, target -45 ps met
    S4  mclk setup -4.4 ps at u_seq.u_mig_engine.mr_ones_q[1]$_SDFFE_PN0P_/D, target -45 ps met

with a total negative slack of -42.7, -34.4 and -17.1 ps. S1 (no buffering
step alone) and S3 (the kit flow's area script) were judged at synthesis
only: S1 stays at 53.9%, and S3 gave 98,843 logic cells and 13,532.5 um2
against S2's 91,115 and 13,357.1 um2 with the same cell list. S4, which
bars the xp25 and xp2 cells again, was chosen. The physical design
document, section 9.3, gives the full table, and section 9.1 the pin
access of the three placed databases.

Build
=====

Run 19 is ``make signoff-build THREADS=8 ROUTE_THREADS=12`` from an empty
build folder in a clean clone of 4d55bac, with an empty HOME, from 23:55 to
03:25 beside the release run of run 17, its CI dry run and the diagnosis
sessions below. Every stage exited 0. Its synthesis, floorplan and placed
summary equal S4's. The stage lines read::

    digest: tree stage, 123064 instances, cells 7e880dc2db59, routes none, setup -1.6950 ps, hold 2.8505 ps
    route entry: setup 10.6 ps at SS (u_mesh_port.g_line[1].u_line_cg.u_icg/ENA), TNS 0.0 ps, hold -6.4 ps at FF on global-route parasitics, target setup +15 ps MISSED
    eco: before, setup -30.4 ps, hold -9.9 ps
    eco: 425 outputs driven from more than 10.0 um
    eco: 18 clock gates with register clock pins over 67 ps at SS
    eco: 6 delay cells ahead of endpoints, hold now 5.0 ps
    trim: before, setup -20.2 ps, TNS -429.7 ps at SS in func, hold at FF func -2.0 ps, shift 4.5 ps, capture -11.2 ps, 43 pins over 320 ps slew at SS, 12 clock pins over 67 ps at SS
    trim: after, setup 12.6 ps, TNS 0.0 ps at SS in func, hold at FF func -2.0 ps, shift 4.5 ps, capture -11.2 ps, 11 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 194 cells swapped

Global routing had no overflow and 1,313,557 um of wire (run 17:
1,392,890 um), and the detailed route ended with 0 markers after 46.6
minutes at 22.9 GB (run 17: 34.6 minutes, 23.3 GB). Its iterations started
from 48,598 violations against run 17's 40,458. The ECO took 51.3 minutes
at 26.0 GB.

Sign-off items
==============

The trim line showed hold and slew misses, so the whole sign-off was not
run. ``signoff run --only slack,electrical,power,size`` on the build, with
its own output folder, gave::

    FAIL  electrical   10 of 19 items passed, 1153 s
            fail slew/func/SS: 11 pins over; worst g_port[0].u_port.u_spare_cg.u_icg_clone18/SE 0.3446 ns (at most 0.32), ...
            fail slew/func/FF: 17 pins over; worst g_port[0].u_port.u_spare_cg.u_icg_clone18/SE 0.3508 ns (at most 0.32), ...
    FAIL  slack        62 of 69 items passed, 1157 s
            fail hold/func/FF: -0.001999 ns (at least 0), u_seq.u_trk_table.g_fields[0].mtag_field_q[6]$_DFF_P_/QN to u_seq.u_trk_table.g_fields[24].mtag_field_q[6]$_DFF_P_/SI; 6 of 54594 endpoints miss, by 0.007369 ns in all
            fail hold/shift/FF: -0.01141 ns (at least 0), scan_in[19] to u_seq.u_trk_table.g_fields[24].pair_field_q[12]$_DFF_P_/SI; 8 of 54596 endpoints miss, by 0.01936 ns in all
    PASS  power        5 of 5 items passed, 1225 s
    figures: synth_cells=93217 power_mw=86.139 period_ns=0.909 setup_slack_ns=0.012634 hold_slack_ns=-0.01141

Shift and capture miss hold at SS and TT too (-10.9 and -9.3 ps, one
endpoint each). Setup is met at every corner (+12.6 ps at SS in func).
The views were built but not committed, and the other checks were not run.

``make hold-report`` and ``make signoff-vt`` on the build read::

    Scan hops                               6487       661.8    3.53%    3.14%  shift SS           -102.7  over budget
    Total                                   9358       954.7    5.09%    8.00%
    PASS  hold buffers and delay cells 5.09% of standard-cell area, limit 8%, worst hold slack of their endpoints 4.9 ps
    PASS  SLVT share 2.25% of cells, limit 35%

The hold cells pass the specification's 8% but exceed the 749.7 um2 that
the area recovery may spend on them (run 17: 742.0 um2, 3.74%).

Cause
=====

Every slew miss is at the SE pin of a clock gate, and every hold miss ends
at the scan input of a register behind a gate that the ECO halved (the
tracker fields ``g_fields[17]``, ``[20]`` and ``[24]``). The ECO halves each
gate with a register clock pin over 67 ps at SS, 18 here against 2 in run
17. The physical design document, section 9.5, traces this to the clock
gates' leaf nets, which span more in this placement. The fix belongs in
the tree stage and was not made in this run.

Tree stage trial
================

The tree stage halves a group of a clock gate's registers while it spans
more than a set half perimeter. It was run again, alone and on 8 threads,
from run 19's ``placed.odb`` with 40 um in place of 60, and the register
clock pins were counted on the stage's own estimate (``cts.odb``, the clock
wires' RC from M5, parasitics from placement) with the same script for run
17, run 19 and the trial::

    run 17     clkslew: 26273 register clock pins; over: 55 ps 24, 60 ps 18, 63 ps 0, 65 ps 0, 67 ps 0, 70 ps 0, 75 ps 0
    run 19     clkslew: 26273 register clock pins; over: 55 ps 431, 60 ps 127, 63 ps 26, 65 ps 4, 67 ps 4, 70 ps 2, 75 ps 0
    40 um      clkslew: 26273 register clock pins; over: 55 ps 4, 60 ps 4, 63 ps 4, 65 ps 4, 67 ps 4, 70 ps 2, 75 ps 0

The trial's tree stage ended with 123,744 instances (run 19: 123,064),
setup -5.4 ps and hold -39.3 ps. The flow takes 40 um from f5abad9. The
trial then ran the global routing stage (``flow/route.tcl`` on 8 threads,
36 minutes, 5.5 GB), with no overflow and 1,324,487 um of wire::

    route entry: setup 24.9 ps at SS (u_mesh_port.awaiting_q[3]$_SDFF_PN0_/D), TNS 0.0 ps, hold 3.3 ps at FF on global-route parasitics, target setup +15 ps met

Run 19's entry was +10.6 ps and -6.4 ps, and run 17's +8.1 ps and -7.4 ps.
Hold repair at the entry found 137 endpoints under its margin (run 19: 181,
run 17: 218). The trial was not routed in detail, so its effect on the
ECO's halving, on the final hold and on the hold-cell area is not known
yet.

