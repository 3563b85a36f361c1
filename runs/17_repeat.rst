#########################################
17 and 18 Two clean builds of one commit
#########################################

Runs 17 and 18 are two builds of commit 6ac425b, each from an empty build
folder in a clean clone of its own, with an empty HOME and the same command
line, ``make signoff-build THREADS=8 ROUTE_THREADS=12``, the first half of
``make signoff``. Against run 16 the flow brings the changes of the physical
design document, section 8.2.2: the tree stage mirrors in a session of its
own, the global and detailed routes run in two processes, every stage runs
under glibc's allocator and must exit 0, and each step prints a digest
line.

The two builds shared the machine, and their largest stages were kept
apart so that they would not exceed its memory: run 18 was stopped
(SIGSTOP) when its detailed route started, from 18:25 to 19:34, until run
17's ECO had ended, and run 17 was held after its views until run 18's ECO
had ended. The held time is counted in run 18's routed stage (104 minutes
in its log, about 35 of them running).

Run 17 then ran ``make signoff-checks RECORD=1`` on its build, after its
views had been committed (776dc4a) and pulled into its clone; the commits
pulled change views and documents, and no flow input. Run 18 stopped at its
views, so its checks would have added nothing to the comparison that the
final DEF, GDS, netlist, SPEF and views do not already give.

Comparison
==========

``make repeat-check`` (``scripts/repeat_check`` on the two build folders,
with ``--no-figures`` since run 18 has no checks) passed::

    same  lines cts.log: 1 lines
    same  lines cts_mirror.log: 4 lines
    same  lines route_global.log: 20 lines
    same  lines routed.log: 2 lines
    same  lines eco.log: 19 lines
    same  lines trim.log: 8 lines
    files compared byte for byte, without the writers' time stamps: 28
    SKIPPED figures: --no-figures was given, so sign-off's figures were not compared
    PASS repeat: 114 items equal (/var/cache/dorab/r1/build/flow against /var/cache/dorab/r2/build/flow)

Every one of the 37 stage logs of each build ends with its time line, and
none says that its program was killed or exited non-zero. The six stage
summaries are equal, and so are ``synth.v``, ``placed.def``, the final DEF
and netlist, the LEF abstract and the 18 Liberty and SDC views, byte for
byte. The first run of the comparison failed on the GDS and the three
SPEFs alone, which differed only in the writers' time stamps: the SPEF's
``*DATE`` line (5 bytes) and the GDS's creation and modification times
(1,260 bytes, in the library's and each cell's header). The comparison now
leaves those fields out and compares the rest byte for byte; a copy of run
17's GDS with one bit flipped in its body still differs from it.

The comparison was seen to fail on a pair of builds that differ: run 17's
build against a copy of it that holds run 16's Liberty and SDC views and,
as ``route_global.log``, the log of a global stage that crashed under
jemalloc (run B of section 8.2.2)::

    DIFF  exits b route_global: Command terminated by signal 11
    DIFF  lines route_global.log: line 1:
            global route: 0 congested tiles in build/flow/route_congestion.rpt
            global route: 0 congested tiles in /var/cache/dorab/rep/B/route_congestion.rpt
    DIFF  file views/dorab_ddc_func_SS.lib: contents differ (2176602 and 2176527 bytes)
    DIFF  file views/dorab_ddc_func_SS.sdc: contents differ (5363 and 5365 bytes)
    ... (the other 16 Liberty and SDC views likewise)
    SKIPPED figures: --no-figures was given, so sign-off's figures were not compared
    FAIL repeat: 20 items differ or could not be compared, 94 equal

The LEF abstracts of runs 16 and 17 are equal, byte for byte.

Lines of run 17
===============

::

    route entry: setup 8.1 ps at SS (u_mesh_port.g_line[0].u_line_cg.u_icg_clone21/ENA), TNS 0.0 ps, hold -7.4 ps at FF on global-route parasitics, target setup +15 ps MISSED
    detailed route: 0 markers
    eco: before, setup -26.5 ps, hold -7.0 ps
    eco: 189 outputs driven from more than 10.0 um
    eco: 2 clock gates with register clock pins over 67 ps at SS
    eco: 189 output buffers placed at their ports
    eco: 25 delay cells ahead of endpoints, hold now 5.0 ps
    eco: every signal net routed again on its guides (117284 nets lost their wires)
    eco: 8256 V1 keep-outs of 5 database units around the CLK cuts of 1376 clock gates
    trim: after, setup 10.2 ps, TNS 0.0 ps at SS in func, hold at FF func 1.9 ps, shift 6.5 ps, capture 1.9 ps, 0 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 249 cells swapped
    final_summary.rpt: worst slack max 10.16, worst slack min 1.88, router markers 0
    v1 pairs: 0 in build/flow/final.odb (4340222 V1 cuts)
    SIGNOFF PASS dorab_ddc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff took 65 minutes
    every step passed

Sign-off's figures of run 17: setup +9.9 ps at SS in func; hold +26.3,
+14.0 and +1.9 ps in func at SS, TT and FF, +8.6, +11.0 and +1.9 ps in
shift and capture; skew 64.2 ps at SS; power 87.3 mW; IR drop 0.54%;
49,516 unjudged DRC markers in 15 rules (run 16: 49,499 in 16, section 8.6
of the physical design document). The project's scripts: hold cells 3.74%
of the standard-cell area, SLVT 1.54% of cells, 24 chains flushed,
four-state clean, floorplan met, no V1 pair; ``make views-check`` passed,
every figure within 0.88 ps (sc0_rd_ready clock to output in each mode).
``runs/signoff.csv`` now holds run 17's figures from ``--record``.

Run 17 differs from run 16 from the tree stage's mirroring on (42,557
cells mirrored against 42,555), as any build of the new flow does. Its
entry rose from +5.0 to +8.1 ps, its ECO halved 2 clock gates (run 16: 7)
and gave 25 endpoints a delay cell (run 16: 44), and the trim stage ended
at +10.2 ps of setup and +1.9 ps of hold at FF (run 16: +10.6 and +0.6).

Stages
======

Minutes and peak memory are the time lines of run 17's stage logs, as
``make stage-times`` lists them. Run 18 shared the machine with run 17 for
most of its stages, so both ran slower than alone; the views run four at a
time on two threads each.

============ ========== ======== ===============================================
Stage        Minutes    Peak GB  Result
============ ========== ======== ===============================================
synth        4.8        6.0      94,443 logic cells, as run 16
floorplan,   11.3       2.2      as run 16, byte for byte to ``placed.def``
scan, global
placed       2.1        3.3      setup -4.7 ps, hold -6.5 ps (placement estimate)
cts          18.2       4.9      tree and repair, ``cts_repaired.odb``
cts_mirror   1.9        3.3      42,557 mirrored; setup -1.1 ps, hold -14.1 ps
route_global 27.6       5.6      85 buffers on 45 nets, entry +8.1 ps, hold -7.4
routed       34.6       23.3     0 markers
extract      1.0        1.2
eco          39.3       26.5     repair from -26.5 ps, 103 hold buffers and 25
                                 delay cells, full detailed route
eco_extract  1.1        1.2
trim         7.1        4.2      -30.0 to +10.2 ps with 249 swaps
final, gds   7.0        6.4      setup +10.16 ps, hold +1.88 ps
views        about 9    2.5      four sessions at a time
============ ========== ======== ===============================================

The build took 2 hours 45 minutes from 17:13 to 19:58 beside run 18 and the
CI dry run; the stages sum to 156 minutes without the views.

Release
=======

``signoff run signoff/dorab_ddc.toml --release -j 8`` ran on run 17's build
from 23:14 to 00:35, with an empty HOME, after its clone was brought to
11acb67, whose flow inputs are those of 6ac425b, so that nothing was built
again. Synthesis and placement trials of the area plan ran beside it. It
ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dorab_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The 29 checks are run 17's 28 and the record check, which compared the
run's figures with ``runs/signoff.csv`` as run 17 wrote it. The lock check
reads no lock from the clone's place on the machine and is not applicable
there; ``signoff lock`` in the project's checkout passes. Run 17 is release
1.3.

