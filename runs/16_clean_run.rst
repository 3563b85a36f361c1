#################################################
16 Clean run with output buffers at their ports
#################################################

Run 16 is ``make signoff THREADS=8 ROUTE_THREADS=12 RECORD=1`` from an
empty build folder, in a clean clone of commit 11faf50 with an empty HOME.
Against run 15 it brings one change, in the ECO: every output port whose
driving cell stands more than 10 um from the port pin gets a BUFx2 placed at
the port (physical design document, section 8.1). The hand-off timing model
carries only about half the delay of such a wire, and ``make views-check``
failed on runs 14 and 15 at sc0_rd_ready, whose port buffer stood 35 um
away (integration notes, section 6.3).

The clone ran ``make signoff-build`` and was held after the views. Its
views were copied into the checkout and committed (a6c059f), and that
commit was pulled into the clone before ``make signoff-checks``. The commits
pulled with it change the bench (the APB read-data rule and the clock-gate
checks of ``tb/run.sh``), the CI steps and documents, and no flow input, so
the checks judged the bench of that commit.

The lines of the reports::

    route entry: setup 5.0 ps at SS (u_mesh_port.g_line[0].u_line_cg.u_icg/ENA), TNS 0.0 ps, hold -4.2 ps at FF on global-route parasitics, target setup +15 ps MISSED
    eco: before, setup -22.6 ps, hold -10.6 ps
    eco: 189 outputs driven from more than 10.0 um
    eco: 7 clock gates with register clock pins over 67 ps at SS
    eco: 189 output buffers placed at their ports
    eco: 44 delay cells ahead of endpoints, hold now 5.0 ps
    eco: every signal net routed again on its guides (116963 nets lost their wires)
    eco: 8286 V1 keep-outs of 5 database units around the CLK cuts of 1381 clock gates
    trim: after, setup 10.6 ps, TNS 0.0 ps at SS in func, hold at FF func 0.6 ps, shift 6.6 ps, capture 0.6 ps, 0 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 348 cells swapped
    v1 pairs: 0 in build/flow/final.odb (4340422 V1 cuts)
    SIGNOFF PASS dorab_ddc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Stages
======

Minutes are from the stages' logs and their files' times.

============ ========== ===============================================================
Stage        Minutes    Result
============ ========== ===============================================================
synth        5          94,443 logic cells, 26,273 flops
floorplan,   10         55% of the frozen core, 24 chains
scan, global
placed       2          setup -4.7 ps, hold -6.5 ps (placement estimate), as run 14
cts          17         setup -1.1 ps, hold -14.1 ps (placement estimate), as run 14
routed       53         entry +5.0 ps at SS with 670 swaps, hold -4.2 ps; 0 markers;
                        23.4 GB
extract      1          routed.spef
eco          44         7 clock gates halved, 189 port buffers; repair from -22.6 ps
                        (267 cells sized up, 150 pin swaps), 163 hold buffers and 44
                        delay cells; detailed route with 0 markers; 26.2 GB
eco_extract  1          eco.spef
trim         7          -27.1 to +10.6 ps with 348 swaps, hold at FF +0.6 ps
final, gds   7          final_summary.rpt: setup +10.50 ps, hold +0.58 ps
views        8
checks       71
============ ========== ===============================================================

Every stage up to the clock tree printed run 14's figures. The routing
stage did not: its electrical repair inserted 86 buffers on 45 nets where
run 14's inserted 91 on 48, and the entry came out at +5.0 ps with 670
swaps, where run 14 read +4.5 ps with 641. The later stages therefore
differ from run 15's, with seven clock gates halved in the ECO where run 15
halved three.

Checks
======

The verdict::

    SIGNOFF PASS dorab_ddc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every one of the project's scripts passed. The sign-off's figures against
run 15's are given in the following table.

================================ ================= =================
Figure                           Run 15            Run 16
================================ ================= =================
Setup at SS, func                +10.2 ps          +9.5 ps
Hold at SS, worst mode           +10.5 ps (shift)  +17.8 ps (shift)
Hold at TT, worst mode           +9.8 ps (shift)   +12.6 ps
Hold at FF, worst mode           +1.1 ps           +0.6 ps
mclk skew at SS                  64.8 ps           68.0 ps
tclk skew over all trees, SS     64.8 ps           68.0 ps
Port-path spread at SS           24.0 ps           24.5 ps
Clock-pin slew at TT             58.2 ps           55.0 ps
Hold cells, share of area        3.78%             3.78%
SLVT share of cells              1.56%             1.45%
IR drop, worst rail              0.54%             0.54%
Power, workload at TT            87.3 mW           87.3 mW
V1 corner pairs, whole die       0                 0
Verdict                          PASS, 28 passed   PASS, 28 passed
================================ ================= =================

The worst hold path at FF runs between two entries of port 0's tag FIFO
(g_entry[42] to g_entry[16]) in every mode. The mutants check caught 29
of 30, with the RS(10,8) gate-enable mutant the one survivor, which
``tb/run.sh`` catches (verification document, section 8). The DRC item
sampled 93 of the 462 windows, as before, and gave 49,499 markers in 16
rules that stock blocks break too and that it does not judge (run 15:
49,267 in 15 rules). Which rule is new was not looked at.

The excerpts of the reports are in ``runs/16_reports.txt``, and
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Release
=======

The verdict was followed by ``signoff run signoff/dorab_ddc.toml --release
-j 8`` on the same build, with its own output folder, from 11:41 to 12:57
UTC, after commit 5327e66 (this record) was pulled into the clone. That
commit adds the discard and write-data checks of ``tb/run.sh`` to the bench
and no flow input, so the release's bench, gate-level runs and mutants ran
with them. A CI dry run ran beside it for its first 38 minutes. Its record
check compared the figures with the committed runs/signoff.csv (20 of 20
within 2%), and its verdict was::

    SIGNOFF PASS dorab_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock item is not applicable in the clone; ``signoff lock`` in the
project's checkout gave LOCK PASS.

Views
=====

``make views-check`` on the clone's build passed every figure of the three
modes (integration notes, section 6.3). The func model's clock to output at
sc0_rd_ready now lies 0.82 ps from flat timing, where run 15's lay 2.03 ps.
The new buffer costs that port 55 ps: flat timing without derates reads
804.88 ps at SS against run 15's 749.71 ps, of which 67 ps lie in the
BUFx2 at the port, and the port keeps 38 ps of its budget.

Not closed in this run
======================

The route entry stays at +5.0 ps against the flow's +15 ps. A third
attempt, useful skew on the capture registers after the tree, read -4.7 ps
on run 14's tree (physical design document, section 8.2.1), and was not
adopted.

Hold at FF is met by +0.6 ps, less than run 15's +1.1 ps, on a path
between two entries of port 0's tag FIFO. A hold repair after the ECO's
detailed route is still not written.
