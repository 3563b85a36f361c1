############################################################
14 make signoff with extracted port budgets and split leaves
############################################################

Run 14 is ``make signoff THREADS=8 ROUTE_THREADS=12 RECORD=1`` from a clean
clone of commit b5227ef, with an empty build folder and an empty HOME,
started at 21:19 UTC. Its flow inputs up to the routed database are those
of run 13. Against run 13 it brought three changes to the ECO stage and one
to the trim stage:

- The ECO and the trim stage read the parasitics before the constraints, so
  that the port budgets' reference register is picked on extracted clock
  arrivals.
- The ECO halves a clock gate whose registers see more than 67 ps of clock
  slew at SS on the routed extraction, before its repair.
- Endpoints that the ECO's hold repair leaves under its 5 ps margin get an
  HB1xp67 of their own ahead of the pin, one a round, where setup has more
  than 60 ps of room.

Commits were pulled into the clone while it ran, each before the first
stage whose inputs it changed, as follows.

============ ================ ================================================
Pulled at    Commit           Change
============ ================ ================================================
22:35        0547870          ECO and trim stages: the three changes above
00:27        a21ec38          Physical design document, committed views of
                              this run, pending rows (no flow input)
============ ================ ================================================

The changes were tried first on run 13's routed database, whose ECO they
took from the -6.9 ps that its hold repair left to +5.0 ps with 48 delay
cells. That trial was stopped in its detailed route once the run had
reached the ECO with the same scripts.

The lines of the reports::

    build/flow/synth_stat.json: cells 102388, logic_cells 94443, buffers 7935, ties 2, flops 26273, srams 8, cell_area_um2 15478.0
    outline: utilization 54.91% of the fixed core, starting target 52%
    mclk setup -4.7 ps at u_regs.cursor_value_q[1]$_SDFFE_PN0P_/D, target -45 ps met
    port-path band: 179 delay buffers of 26.6 ps, worst register +21.6 ps from the mean, 59 early and 150 late by more than 12 ps
    route entry: setup 4.5 ps at SS (u_mesh_port.g_line[0].u_line_cg.u_icg/ENA), TNS 0.0 ps, hold -4.4 ps at FF on global-route parasitics, target setup +15 ps MISSED
    router markers 0
    eco: before, setup -19.7 ps, hold -10.9 ps
    eco: 3 clock gates with register clock pins over 67 ps at SS
    eco: u_seq.u_trk_table.g_fields\[18\].u_fields_cg.u_icg halved, 12 of 24 registers on u_seq.u_trk_table.g_fields\[18\].u_fields_cg.u_icg_half
    eco: hold round 1, 33 endpoints under 5 ps got a delay cell
    eco: hold round 2, 9 endpoints under 5 ps got a delay cell
    eco: 42 delay cells ahead of endpoints, hold now 5.0 ps
    trim: before, setup -28.6 ps, TNS -301.7 ps at SS in func, hold at FF func 1.1 ps, shift 6.7 ps, capture 1.1 ps, 1 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS
    trim: after, setup 10.4 ps, TNS 0.0 ps at SS in func, hold at FF func 1.1 ps, shift 6.7 ps, capture 1.1 ps, 0 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 287 cells swapped

Stages
======

Minutes are from the stages' logs and the make output.

============ ========== ===============================================================
Stage        Minutes    Result
============ ========== ===============================================================
synth        5          94,443 logic cells, 26,273 flops
floorplan,   10         55% of the frozen core, 24 chains
scan, global
placed       2          setup -4.7 ps, hold -6.5 ps (placement estimate)
cts          16         setup -1.1 ps, hold -14.1 ps (placement estimate), 179
                        port-path pads
routed       47         setup repair at global route to +4.5 ps, entry swaps (641
                        cells) left it there and took hold to -4.4 ps; 0 markers;
                        23.4 GB
extract      1          routed.spef
eco          37         3 clock gates halved; repair from -19.7 ps (294 cells sized
                        up, 200 pin swaps), 166 hold buffers and 42 delay cells
                        (-10.9 to +5.0 ps), full detailed route with 0 markers;
                        26.5 GB
eco_extract  1          eco.spef
trim         9          -28.6 to +10.4 ps with 287 swaps, hold at FF +1.1 ps
final, gds   6
views        9
============ ========== ===============================================================

Hold
====

With the parasitics read first, the ECO's own timing saw the test-mode
port-input misses that run 13's sign-off found: hold at -10.9 ps before
repair, where run 13's ECO read -3.1 ps. Hold repair inserted 166 buffers
and stopped with RSZ-0064 at -6.9 ps on the mesh-stop write data into
u_mesh_port.g_line[0].data_q, an endpoint that it had not changed. The
delay-cell step then gave 33 endpoints an HB1xp67 in its first round and 9
in its second, and left no endpoint under the margin.

The ECO's full detailed route took hold at FF from +5.0 to +1.1 ps, on an
internal scan hop (u_ls_codec.g_lane[0].g_tagged.u_lane.out_data[100]/SI)
and on u_ls_codec.g_lane[1].g_plain.u_lane.s2_data[24]/D. A session on the
trim database with the sign-off's capture constraints, one corner at a
time on eco.spef, read +1.05 ps at FF, +8.2 ps at TT and +13.3 ps at SS.
A variant of the ECO that repairs hold to 10 ps was started beside the
checks, as a fallback, and stopped once sign-off's slack had passed.

Clock leaves
============

The ECO halved three clock gates: the tracker-field gate of run 13's
clocks miss, u_seq.u_trk_table.g_fields[18].u_fields_cg.u_icg (12 of 24
registers moved), g_port[0].u_port.u_main_cg.u_icg_clone10 (13 of 26) and
g_port[0].u_port.u_tag_fifo.g_entry[9].u_entry_cg.u_icg (9 of 18). The trim
stage found no register clock pin over 67 ps at SS afterwards, where run
13's found 13. The project's clock report gives 58.2 ps of clock-pin slew
at TT (limit 60) and a port-path spread of 24.0 ps at SS (limit 25), which
had missed in runs 11 to 13.

Views and checks
================

The views took 9 minutes. The top make was then held while this run's
views were committed and the pending rows of slack, clocks, clock_report
and hold_report were removed, since ``signoff run --only slack,clocks`` on
the same build had found nothing failing under them; it went on at 00:27
with a21ec38. The checks took 67 minutes. The excerpts of the reports are
in ``runs/14_reports.txt``, and ``runs/signoff.csv`` holds the figures that
``--record`` wrote.

The verdict::

    SIGNOFF PASS dorab_ddc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The sign-off's figures against run 13's are given in the following table.

================================ ================= =================
Figure                           Run 13            Run 14
================================ ================= =================
Setup at SS, func                +10.5 ps          +10.2 ps
Worst hold, every mode           -7.8 ps (shift    +1.1 ps (FF)
                                 SS)
Clock-pin slew at TT             72.9 ps           58.2 ps
Port-path spread at SS           25.7 ps           24.0 ps
mclk skew at SS                  67.6 ps           64.9 ps
Hold cells, share of area        3.72%             3.78%
SLVT share of cells              1.45%             1.56%
Standard-cell area               19,817 um2        19,834 um2
Power, workload at TT            87.3 mW           87.3 mW
Verdict                          FAIL, 26 passed   PASS, 28 passed
================================ ================= =================

The project's own scripts passed except the whole-die V1 pair count, which
found the one pair of run 13 again, at (69.64, 314.66) um beside the CLK pin
of u_seq.u_trk_table.g_fields[25].u_fields_cg.u_icg_clone4. It lies outside
the sign-off's sampled DRC windows and stays in the pending list. The final
stage's own extracted report (final_summary.rpt) gives -77.4 ps of hold,
because that stage reads its constraints before extraction and so counts
the port budgets from a reference register picked on unextracted arrivals;
it is not a sign-off figure, and the stage was not changed in this run.

``make views-check``, run on the same build after the checks, failed on
one figure: the func model's latest clock to output, at sc0_rd_ready, read
747.69 ps against 749.72 ps in flat timing (tolerance 1 ps). The slack of
every mode and every other model figure agreed within 0.35 ps.

The verdict was followed by ``signoff run signoff/dorab_ddc.toml --release
-j 8`` on the same build, with its own output folder, from 01:44 to 02:45
UTC. Its record check compared the figures with the committed
runs/signoff.csv (20 of 20 within 2%), and its verdict was::

    SIGNOFF PASS dorab_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock item is not applicable in the clone, which lies outside the
project's own checkout; ``signoff lock`` in the checkout gave LOCK PASS.
