##################################################
11 make signoff from a clean checkout, run through
##################################################

Run 11 is the third ``make signoff`` from a clean clone, started on commit
bd9142d with an empty build folder and an empty HOME, as ``make signoff
THREADS=8 ROUTE_THREADS=12 RECORD=1``. It ran from synthesis through the
ECO, the final database, GDS, the views, the sign-off command and the
project's six scripts without a stop, in 225 minutes (03:09 to 06:55 UTC).
``RECORD=1`` passed ``--record`` to the sign-off command, which wrote
``runs/signoff.csv``.

Against run 10 it brought two changes of the flow:

- Electrical repair at global route holds only test_mode, so the scan_en
  nets are repaired too, at 20% under the slew limit (87e57e0).
- The ECO removes every signal net's wires after its repair and the
  incremental global route, and routes them all again on their guides
  (bd9142d). On the kept wires its router had stopped on DRT-1231 at scan
  inputs of untouched flops three times on run 10's database.

Before the run, the new ECO was started on run 10's routed database on 6
threads beside it. It passed the third pass of the detailed router, where
the incremental routes had met DRT-1231, with 4,828 violations left and no
error, and was then stopped to keep memory for the run's own routing.

The lines of the reports::

    build/flow/synth_stat.json: cells 97636, logic_cells 90300, buffers 7334, ties 2, flops 23253, srams 8, cell_area_um2 14373.8
    mclk setup -3.4 ps at u_seq.u_mig_engine.cut_value_q[8]$_SDFFE_PN0P_/D, target -45 ps met
    router markers 4
    eco: before, setup -47.2 ps, hold -0.7 ps
    eco: every signal net routed again on its guides (113145 nets lost their wires)
    eco: database written
    gds: 213 cells, 1277700 shapes in dorab_ddc
    SIGNOFF FAIL dorab_ddc (not signed off): 23 passed; failed: electrical, record; open: routing, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check ran in every mode and corner, and the excerpts of the reports
are in ``runs/11_reports.txt``. The layout picture ``runs/layout.png`` is
the final design of this run.

Stages
======

Minutes are from the stages' stamps and logs.

============ ========== ===============================================================
Stage        Minutes    Result
============ ========== ===============================================================
synth        6          90,300 logic cells, 23,253 flops
floorplan    2          52.1% utilization
scan, global 11         24 chains of 968 or 969 flops
placed       2          setup -3.4 ps (placement estimate)
cts          17         832 gate clones, setup -12.7 ps, hold +4.3 ps (placement
                        estimate)
routed       55         global route without overflow; electrical repair found 30 slew
                        violations and added 51 buffers on 28 nets (run 10: 2);
                        setup repair -35.8 to +0.3 ps, 42 hold buffers; 4 markers, at
                        the same four SRAM pins as in runs 09 and 10; 22.6 GB
extract      1          routed.spef
eco          51         before: setup -47.2 ps, hold -0.7 ps; repair: 195 cells
                        resized, 53 pin swaps, setup -17.6 ps (9 endpoints left), 3
                        hold buffers, hold +5.0 ps; 207 cells legalized; full detailed
                        route of 113,145 nets, 4 markers; 25.4 GB under glibc
final, gds   6          final database, DEF, GDS
views        7          12 timing models, 3 SPEF, LEF
signoff      66         the command and the six scripts side by side
============ ========== ===============================================================

Results
=======

The sign-off items that failed or stayed open, against run 10:

=============== ========================================== ==========================================
Check           Run 10 (no ECO)                            Run 11
=============== ========================================== ==========================================
slack           setup -55.4 ps (532 endpoints), hold       setup -29.0 ps (126 endpoints, 1.056 ns in
                -13.2 ps at FF (4 endpoints)               all, u_mesh_port.state_q[0][1] to bank 0
                                                           wdata_q[88]); hold met in every mode and
                                                           corner, +2.8 ps at FF in shift
clocks          port registers 86.8 ps from the mean (7),  port registers 82.6 ps from the mean at
                18 clock pins over 60 ps at TT, worst 73.0 SS (7 of 3,753, skid_valid_q); clock-pin
                                                           slew at TT passes, worst 54.7 ps
electrical      168 pins over the slew limit at SS         passes: no pin over, worst 315.4 ps at
                                                           bank 1 wdata_q[8]/D against 320; fails
                                                           only on its stale pending row
routing         4 Metal Spacing on M4 at SRAM pins         the same 4
record          no row                                     17 figures written to runs/signoff.csv;
                                                           fails only on its stale pending row
=============== ========================================== ==========================================

Passing: size, structure, placement, design, equiv, coverage, bench, grid,
crossings, lvs, gatesim, macros, power (82.7 mW), parasitics, corners, rtl
(525 of 71,736 compare points on 20,000 random cycles), drc (none on the 93
sampled windows), mutants, ir (0.59% on VSS, 0.55% on VDD), exceptions,
constrained, sdc (34 of 34) and goals. Cell area is 18,362 um2; with the
SRAMs the design fills 58% of the core (24,139 um2 in the final stage's
report).

The project's scripts gave a hold-buffer share of 3.48% (limit 8%), an SLVT
share of 3.04% (limit 35%), every chain flushed, the four-state simulation
clean and the floorplan check passing. The clock report failed on 18
misses: skew 112.2 ps at SS against 80 (100.1 at TT, 93.0 at FF), from a
trk_table register to ``g_port[0].u_port.skid_valid_q``, and that register
82.8 ps from the port-register mean. Insertion at SS was 349.8 ps, inside
330 to 350, and the clock-pin slew at TT 54.7 ps, under 60.

Causes and fixes
================

- ECO: the full detailed route from the guides ran clean of DRT-1231 and
  ended with the routing stage's 4 markers. It costs the pin access and a
  full route: 51 minutes for the stage, against 15 to 20 for one incremental
  attempt. Setup read -17.6 ps after the ECO's repair on the old wires and
  -29.0 ps at sign-off on the new ones, so the new routes cost about 11 ps
  on the worst path. Hold, -0.7 ps before the ECO, was met after it.
- electrical: repairing the scan_en nets at global route cleared all 168
  pins of run 10. The worst pin now lies 4.6 ps under the limit, at a bank
  write-data register. The pending row is removed.
- record: ``make signoff RECORD=1`` wrote ``runs/signoff.csv``, which is
  committed as the sign-off command wrote it. The pending row is removed,
  and the next run's figures are compared with this file.
- slack: the worst paths end at the bank write data again, now from the
  mesh port's state register, which fans out to both banks' write data.
  The ECO's setup repair only resizes cells and swaps pins.
- clocks: the one late port register, ``skid_valid_q``, hangs on a leaf of
  the free-register tree that a long-wire buffer feeds (run 10's record);
  no fix has run.
- routing: the four markers lie where the lower SRAM's M4 obstruction meets
  the upper SRAM's lowest pin (48 nm above its edge). A 2.16 um space
  between the two SRAMs of a column (the height step that keeps the pins on
  the M4 tracks) was tried beside the run on 3 threads, to the clock tree:
  placement read -16.8 ps and the tree -21.8 ps, against -3.4 and
  -12.7 ps for the same flow without the space on 3 threads (the same
  figures as this run's on 8). After the run, its routing stage (3
  threads, 10 for routing, jemalloc) stopped twice at the router's first
  pin access: on DRT-0297 right after it (``inst place28296 not found in
  db``, an instance that the database holds), and on signal 11 inside it
  (``drt::io::Parser::postProcess``). Under glibc's allocator (12 threads
  for routing) the same stage passed pin access
  and global route without overflow, and its repair there took setup from
  -52.5 to -6.5 ps; its detailed route did not finish within the session,
  so the markers are not yet judged. The space is not in the flow.

Not done
========

The DRC deck ran on 93 of the die's 462 windows, as the command samples
them. The skew of the free-register tree, the late leaf of ``skid_valid_q``
and the setup paths into the bank write data have no fix that has run. The
SRAM space has not been routed to the end.
