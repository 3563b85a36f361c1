####################################
22 Port and lockstep decoder repairs
####################################

Three faults were found at the subchannel ports and in the lockstep decoder:
a burst taken as a read's data before the read's command had transferred, a
FAIL_DEV write that reached a lockstep codeword's decode stages at different
times, and corrections counted for decodes whose result was not used. The
repairs are the last three rows of the specification's section 14.1, and
the testbench parts that check them are described in the verification
document, section 5.3. Run 22 is the layout of the repaired RTL.

Tests before and after
======================

``tb/run.sh`` on the RTL of 1fba6d9, from before the repairs, and on 7508565,
which holds them (its RTL is that of 411d970). Only test=tag and test=lockstep hold the new parts, and
every error that they print on 1fba6d9 comes from those parts:

========================= ============================================ =========
Part                      1fba6d9                                      7508565
========================= ============================================ =========
stray_burst (test=tag)    35 errors: "sc0 mesh read of line 0x2468:    passes
                          1 mesh reads answered while the read of
                          pair 0x1234 still waited on sc0_cmd", the
                          same on sc1, PROTO_ERR not set, MIG_RUN not
                          cleared, "migration of pair 20502 changed
                          the data of line 41004"
fail_dev_change           41 errors, lines with status 0 and wrong     passes
(test=lockstep)           data, e.g. "read of line 2147484286 ...
                          returned wrong data"
corr_count, failed reads  CORR_COUNT 24, expected 0                    passes
corr_count, 120 and 120   CORR_COUNT 280 once drained, expected 24     passes
corr_count, 30 and 200    CORR_COUNT 440 once drained, expected 24     passes
corr_count, 200 and 30    CORR_COUNT 104 once drained, expected 24     passes
========================= ============================================ =========

A first version of the counting repair (e634e3f) counted a migration half
when the migration engine took it. The 30 and 200 cycle case still read 360
for 24 with it, because halves of pairs that a lower pair's failure later
discarded had already been counted. The repair now counts a pair's
corrections when its write-back starts (e62e677), which costs a table of
4 bits per half and slot in the migration engine (512 flops).

On 7508565 all twelve runs of ``tb/run.sh`` pass with the figures of
release 1.3: 1.000 old-format lines a cycle, 4.000 cycles per lockstep
codeword, old-format read latency 5 (6 with held returns), lockstep read
latency 11, and 0.500 old-format writes a cycle. The whole bench took 61.1 s
on a machine that was also running the layout.

Synthesis
=========

========================= ============ ============ ============
Figure                    1fba6d9      411d970      Change
========================= ============ ============ ============
Logic cells               93,215       96,064       +2,849
========================= ============ ============ ============

The 411d970 column is run 22's synthesis.
Synthesized one at a time, the lane repair added 692 logic cells to
1fba6d9, the port repair with the first counting version 826, and the
count table 2,447 more on top of that; flat mapping moves the rest.

Run 22
======

``make signoff-build THREADS=8 ROUTE_THREADS=12`` in a clean clone of
411d970, the head's flow (penalty order of the tree stage's scan chains,
physical design document, section 9.6; the ECO's drive step, section 8.1)
on the repaired RTL. Its stages so far::

    build/flow/synth_stat.json: cells 96074, logic_cells 96064, buffers 0, ties 2, flops 26984, srams 8, cell_area_um2 13827.9
    outline: utilization 51.09% of the fixed core, starting target 52%
    mclk setup -10.0 ps at scan_out[23], target -45 ps met
    restitch: 26976 flops in 24 chains, 2165 leaves, hops between leaves 20625 before and 10442 after, scan wire 63310 um before and 66765 um after (flop origins)
    route entry: setup 15.2 ps at SS (u_mesh_port.awaiting_q[3]$_SDFF_PN0_/D), TNS 0.0 ps, hold -16.1 ps at FF on global-route parasitics, target setup +15 ps met
    [INFO GRT-0018] Total wirelength: 1365627 um

The floorplan check (``make check-floorplan`` on the placed database)
passes every target, with 51.47% of the frozen core at the floorplan, taps
included, against the 52.0% at its top. The tree stage ended at -0.01 ps
of setup and -4.86 ps of hold, with 6,224 hold cells of 635.2 um2 (3,486
of them on scan inputs), counted by master and name on ``cts.odb``. Global
routing had no overflow, with M2 at 45.2% and M3 at 51.7% of their tracks.

============================ ============ ============ ============
Figure                       Run 20       Run 21       Run 22
============================ ============ ============ ============
Logic cells at synthesis     93,215       93,215       96,064
Utilization at floorplan     50.41%       50.41%       51.47%
Hold cells after the tree    9,069        2,843        6,224
Route entry, setup at SS     +24.9 ps     +7.9 ps      +15.2 ps
Global-route wire            1,324,487 um 1,389,154 um 1,365,627 um
============================ ============ ============ ============

Run 21 took its placement from run 20, so its first two rows are run 20's.

Detailed routing ended with 0 router markers after 91.1 minutes at a peak
of 24.0 GB (run 21: 62.6 minutes, 23.5 GB), beside bench builds for part
of the time. The ECO's first part, before its reroute, gave::

    eco: before, setup -27.5 ps, hold -3.3 ps
    eco: 410 outputs driven from more than 10.0 um
    eco: 92 pins within 8% of the 320 ps slew limit at SS
    eco: drive round 1, 74 pins over 294 ps at SS, 7 drivers made stronger
    eco: drive round 2, 42 pins over 294 ps at SS, 0 drivers made stronger
    eco: 7 drive steps, 10 pins over 320 ps at SS

The drive step therefore does not clear the slew misses. On the routed
database with its extraction, the 93 pins over 294 ps at SS hang on 12
nets. Five are driven by BUFx16f wire buffers of placement repair with 30
to 49 sinks, whose output slew is only 28 to 47 ps: the slew builds up in
the wire, so a stronger driver does not help, and BUFx24 is the largest.
Three are scan-flop QN nets (SDFHx1, with no larger size), three BUFx5
nets of 21 to 37 sinks and one OAI221xp5 net (no larger size). That ECO
stopped with the session, before its reroute.

The ECO with the split step
===========================

Commit 3b50dcf gives the ECO a split step and runs drive and split ahead of
repair (physical design document, section 8.1): a driver is made stronger
only where its own output is slow, and a net still over 294 ps gets BUFx4f
buffers, one beside a slow driver of at most four sinks, else one at the
centre of each group of sinks cut in halves to 40 um of half perimeter.

Run 22's folder was brought to 3b50dcf. The RTL of 3b50dcf differs from
411d970's only in one comment of ``sc_port``; ``make synth THREADS=4`` of
3b50dcf in a clean clone gave a netlist equal byte for byte to run 22's
(sha256 ba61acf4...), which was copied into the folder with its stamp and
logs. The input hashes of every stage up to the extraction then equalled
run 22's, and ``make gds THREADS=8 ROUTE_THREADS=12`` in the folder started
at the ECO. A clean build of 3b50dcf would run the same stages on the same
inputs; no such build was run. The ECO gave::

    eco: before, setup -27.5 ps, hold -3.3 ps
    eco: 410 outputs driven from more than 10.0 um
    eco: 0 clock gates with register clock pins over 67 ps at SS
    eco: 92 pins within 8% of the 320 ps slew limit at SS
    eco: 410 output buffers placed at their ports
    eco: drive round 1, 92 pins over 294 ps at SS, 3 drivers made stronger
    eco: drive round 2, 54 pins over 294 ps at SS, 0 drivers made stronger
    eco: 3 drive steps, 54 pins left over 294 ps at SS
    eco: u_pair_buf.g_bank[0].wdata_q[114]$_DFF_P_/QN, 2 sinks on 1 buffers
    eco: wire31813/Y, 29 sinks on 4 buffers
    eco: _119594_/Y, 1 sinks on 1 buffers
    eco: wire31868/Y, 48 sinks on 4 buffers
    eco: wire31812/Y, 36 sinks on 6 buffers
    eco: wire31871/Y, 42 sinks on 7 buffers
    eco: wire31796/Y, 30 sinks on 7 buffers
    eco: g_port[0].u_port.spare_low_q[6]$_DFF_P_/QN, 2 sinks on 1 buffers
    eco: u_pair_buf.g_bank[0].wdata_q[185]$_DFF_P_/QN, 2 sinks on 1 buffers
    eco: 9 nets split over 32 buffers, 2 pins over 320 ps at SS on the old wires
    eco: 0 delay cells ahead of endpoints, hold now 5.0 ps
    eco: 735 new or resized cells to legalize

The three drivers made stronger were those of the three BUFx5 nets. The
two pins "on the old wires" are read with the split nets' old parasitics,
which the new cells' nets lack until the reroute; which two they were was
not printed. The ECO's detailed route ended with 0 markers, and the whole
stage took 107.7 minutes at a peak of 26.9 GB. The trim stage, on the
ECO's own extraction::

    trim: before, setup -16.6 ps, TNS -49.4 ps at SS in func, hold at FF func 2.6 ps, shift 6.3 ps, capture 2.6 ps, 0 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS
    swap: round 1, 17 paths under +10 ps, 101 cells swapped, setup now 10.5 ps
    trim: after, setup 10.5 ps, TNS 0.0 ps at SS in func, hold at FF func 2.6 ps, shift 6.3 ps, capture 2.6 ps, 0 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 101 cells swapped

``runs/22_final.png`` is the final layout (``make picture-final``), which
``runs/layout.png`` repeats for the README. The final stage read::

    Design area 25181 um^2 60% utilization.
    antenna violations 0
    router markers     0
    worst slack max 10.51
    worst slack min 2.55

Views and sign-off
==================

``make -j 4 views THREADS=2`` and ``make hold-report`` in the same folder,
then ``make views-commit``; 99ca127 holds those views on top of 3b50dcf.
``make signoff-checks THREADS=8 ROUTE_THREADS=12 RECORD=1`` then ran on
99ca127 in the folder (the lock item is not applicable there, outside the
project's own checkout). Its own scripts gave::

    MISS  SS func: insertion 354.0 ps outside 330 to 350 ps
    FAIL  1 misses
    PASS  hold buffers and delay cells 3.54% of standard-cell area, limit 8%, worst hold slack of their endpoints 4.0 ps
    PASS  SLVT share 1.99% of cells, limit 35%
    PASS  24 chains, 26976 scan flops
    check_floorplan: all targets met
    v1 pairs: 0 in build/flow/final.odb (4372662 V1 cuts)

The clock report's figures::

    Corner Mode     Clock  Registers     Skew  Port regs  Insertion   Port dev   Clock slew  Test skew
    SS     func     mclk       26888     70.8       3714      354.0       24.5         66.9        ---
    TT     func     mclk       26888     59.9       3714      272.8       22.4         55.2        ---
    FF     func     mclk       26888     55.6       3714      226.8       21.5         51.0        ---

(shift and capture read the same skew, port spread and slew, with a test
skew equal to the skew). The insertion at SS misses the specification's 330
to 350 ps by 4.0 ps. The tree stage's log gives the cause::

    port-path registers -24.0 ps short of 340 ps

The root's delay chain adds buffers only where the gap is at least 5 ps, so
the port-path registers read at most 335 ps before its first BUFx4, and
364.0 ps after it: that buffer drives the trunk's wire from beside the spine
driver, and its delay there (37.1 ps at SS on the final layout, with 41.2 ps
of output slew into the first trunk buffer) exceeds the gap. No step takes
it out again. On the final database with the views' SS and FF parasitics,
an OpenSTA trial replaced that buffer (``clk_delay31333``) and read the
mean late arrival at the 3,714 port-path registers' clock pins, 385.3 ps
as built: 378.1 ps with BUFx4 of SLVT, 368.9 ps with BUFx4f of SLVT and
367.8 ps with BUFx6f of LVT, worst setup and hold unchanged (+10.5 ps,
+2.55 ps on the flow's constraints). The clock report takes the mean of
the early and late arrivals, so these shifts are indicative only. None of
them is a flow stage yet.

The sign-off command's run in the same ``make signoff-checks`` gave
``SIGNOFF FAIL``: 24 checks passed, and clocks, sdc, constrained and
exceptions ended in errors, because its constraint audit of func at SS had
not finished after 60 minutes, the time-out at the default patience of 3.
Its audits of capture and shift at SS ran longer than 45 minutes each as
well. They ran single-threaded beside the other checks at ``-j 8``, the
project's scripts, and two OpenSTA sessions of two threads for the
insertion trial above. The checks that finished gave setup +10.5 ps at SS
in func, hold +1.6 ps at FF (func, shift and capture alike; +13.8 ps at TT,
+22.5 ps at SS), 19 of 19 electrical items, 91.66 mW in the TT workload,
0.65% of static IR drop (VSS), 97.46% of lines and 98.56% of branches
covered, and 28 of 30 mutants caught (the two survivors of ``make
ci-bench``). The run therefore is not signed off. ``--record`` rewrote
``runs/signoff.csv`` in the run's folder; that file was not taken into the
repository, which keeps run 17's. ``runs/22_reports.txt`` holds the
command's output.
