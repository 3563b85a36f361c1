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
nets of 21 to 37 sinks and one OAI221xp5 net (no larger size). Such nets
need their sinks split between two drivers, as the ECO already does for
slow clock gates, or buffering where the route stage still has its global
routes; that is the next fix. The ECO, trim, final and view stages and
sign-off had not finished when this record was written, so the run is not
signed off.
