####################################################
10 make signoff from a clean checkout, second run
####################################################

Run 10 is the second ``make signoff`` from a clean clone, started on commit
eb0eac5 with an empty build folder and an empty HOME, on 8 threads (12 for
detailed routing). It rebuilt everything from synthesis through extraction
without a stop, with the fixes that run 09 called for (scan-port budgets,
chains ending at the north edge, register arrays mapped before synthesis,
ECO without threshold swaps). The ECO stage then stopped four times, and the
run was finished without it (``ECO=0``) from the databases already built,
with ``make gds``, ``make views`` and ``make signoff-checks``, which are the
rest of ``make signoff``:

======= ======= ======================================================================
Attempt Commit  How the ECO stage ended
======= ======= ======================================================================
1       eb0eac5 signal 11 in ``dpl::Grid::markBlocked``, in detailed placement after
                its repair, with jemalloc preloaded
2       5e40c07 without jemalloc: placement passed, 774 nets were rerouted, and the
                router stopped on DRT-1231 (a pin without an access point) at
                ``u_seq.u_trk_table.g_fields[30].pair_field_q[28]/SI``, a flop that
                the ECO had not touched
3       08801ff the new retry loop gave the router its arguments in braces, and it
                stopped on STA-0574 (``'$route_end_iteration' is not a positive
                integer``)
4       30b6929 with the neighbours' nets rerouted too (2,031 nets), the router met
                DRT-1231 on the same pin again, and the stage was stopped
======= ======= ======================================================================

The checkout at 30b6929 differs from eb0eac5 only in the ECO stage's rule in
the Makefile and in ``flow/eco.tcl``, which ``ECO=0`` does not run, so every
database and check of the run comes from the flow of eb0eac5.

The ECO with jemalloc, repeated beside the run on the same database, crashed
at another point (``odb::dbTechLayer::getName`` in the router's
``Parser::updateNetRouting``). Two trials beside this run under jemalloc also
crashed: a global route on this run's clock-tree database stopped on
``GRT-0085 Routing layer 10 not found``, and a global route on a trial
floorplan crashed in ``write_db`` while it wrote a technology layer's
corner-spacing rule. The routing stage of the run itself, under jemalloc, was
clean. The faults point at corrupted technology data in OpenROAD rather than
at the allocator, which only changes where they show.

The lines of the reports::

    build/flow/synth_stat.json: cells 97636, logic_cells 90300, buffers 7334, ties 2, flops 23253, srams 8, cell_area_um2 14373.8
    mclk setup -3.4 ps at u_seq.u_mig_engine.cut_value_q[8]$_SDFFE_PN0P_/D, target -45 ps met
    time: routed at 3420 s
    [INFO DRT-0199]   Number of violations = 4.
    eco: before, setup -55.4 ps, hold -13.2 ps
    [ERROR DRT-1231] Pin u_seq.u_trk_table.g_fields\[30\].pair_field_q\[28\]$_DFF_P_/SI does not have access point
    gds: 203 cells, 1276671 shapes in dorab_ddc
    SIGNOFF FAIL dorab_ddc (not signed off): 21 passed; failed: rtl, drc; open: routing, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check ran in every mode and corner, and the excerpts of the reports
are in ``runs/10_reports.txt``. The layout picture ``runs/layout.png`` is
the final design of this run.

Stages
======

============ ========== ===============================================================
Stage        Minutes    Result
============ ========== ===============================================================
synth        5          90,300 logic cells, 23,253 flops
floorplan    2          52.1% utilization
scan, global 12         24 chains of 968 or 969 flops
placed       2          setup -3.4 ps (placement estimate)
cts          20         832 gate clones, setup -12.7 ps, hold +4.3 ps (placement
                        estimate)
routed       58         global route without overflow; repair there -41.4 to -0.4 ps;
                        4 markers, at the same four SRAM pins as in run 09; 22.5 GB
extract      2          routed.spef
eco          4 tries    repair from -55.4 to -17.4 ps setup (9 endpoints left) and
                        -13.2 to +3.3 ps hold (65 buffers), then stopped in routing
final, gds   6          the routed database (``ECO=0``)
views        5          12 timing models, 3 SPEF, LEF
signoff      73         the command and the six scripts side by side
============ ========== ===============================================================

Results
=======

The sign-off items that failed or stayed open, against run 09:

=============== ========================================== ==========================================
Check           Run 09                                     Run 10
=============== ========================================== ==========================================
slack           setup -37.8 ps (204 endpoints), hold       setup -55.4 ps (532 endpoints,
                -6.4 ps at FF (7 endpoints)                g_port[1].u_port.head_q to bank 1
                                                           wdata_q[135]), hold -13.2 ps at FF (4
                                                           endpoints, scan-in of bank 0 addr_q)
clocks          port registers 67.5 ps from the mean (6),  port registers 86.8 ps from the mean (7
                6 clock pins over 60 ps at TT, worst 75.5  of 3,753, skid_valid_q), 18 clock pins
                                                           over 60 ps at TT, worst 73.0
electrical      49 pins over the slew limit at SS, worst   168 pins at SS, worst 363 ps at
                428 ps at the trk_table gate clones' test  bank 1 wdata_q[13]/D and 361 ps at a
                enables                                    trk_table gate clone's test enable
routing         4 Metal Spacing on M4 at SRAM pins         the same 4
drc             1 V1.S.2 marker                            none on the 93 sampled windows; fails
                                                           only on its stale pending row
rtl             4,613 registers differ                     passes (531 of 71,736 compare points on
                                                           20,000 random cycles); fails only on its
                                                           stale pending row
sdc             scan ports at 0 ps in func (fails)         passes, 34 of 34
record          no row                                     no row
=============== ========================================== ==========================================

Passing: size, structure, design, placement, equiv, bench, coverage (97.3% of
lines, 98.4% of branches), crossings, grid, lvs, parasitics, corners, power
(82.7 mW), macros, gatesim, mutants, ir (0.59%), exceptions, constrained,
sdc and goals. Cell area is 18,337 um2, 57.5% of the core with the SRAMs.

The project's scripts gave a hold-buffer share of 3.46% (limit 8%), an SLVT
share of 3.07% (limit 35%), every chain flushed, the four-state simulation
clean and the floorplan check passing. The clock report failed on 21 misses:
skew 117.5 ps at SS against 80, ``g_port[0].u_port.skid_valid_q`` 86.9 ps
from the port-register mean, and 36 clock pins over 60 ps at TT (worst
73.0 ps). Insertion at SS was 350.0 ps, inside 330 to 350.

Setup is worse than in run 09 because this run's routed database had no ECO
and its tree read -12.7 ps after repair (run 09: -4.1 ps); the repair at
global route reached -0.4 ps, and extraction then read -55.4 ps. The worst
paths end at the bank write data again, now from ``g_port[1].u_port.head_q``.
The ECO's own repair, before it stopped in routing, took setup to -17.4 ps
and cleared hold.

Causes and fixes
================

- rtl: synthesis that maps register arrays to flops first (b6ac5cb) passes
  the rtl check on the final database. The row is removed.
- sdc: the scan-port budgets of 89505ce pass. There was no row.
- drc: the V1.S.2 marker of run 09 is gone on the windows that the deck
  sampled. The row is removed.
- electrical: all of run 09's pins and 164 of this run's 168 are test-enable
  pins on scan_en nets, which repair at global route held constant and so did not repair.
  Commit 87e57e0 holds only test_mode there and aims 20% under the limit. On
  this run's clock-tree database, stopped after that repair, it found 31 slew
  violations and buffered 29 nets with 55 buffers, where this run found 2.
  It has not yet been judged after extraction.
- ECO: commits 5e40c07 (no jemalloc), 08801ff and 30b6929 (neighbours'
  nets rerouted, a retry on DRT-1231) and 3dcc73f (a free site beside each
  new or resized cell, and a stop when a pin repeats). On this run's routed
  database, after the run, the ECO of 3dcc73f (8 threads, 12 for routing,
  glibc) legalized its 355 new and resized cells with the padding, rerouted
  1,904 nets and stopped again on DRT-1231 at the same pin, about 15 minutes
  into its routing. Its retry, with that cell's nets rerouted, met DRT-1231
  at another flop's scan-in pin
  (``u_ls_codec.u_gather.g_port[1].g_slot[1].slot_data[76]/SI``), and the
  trial was stopped. The padding therefore did not cure it. Both pins are
  scan inputs, where the ECO's hold repair adds buffers to the scan hops, so
  the next attempt looks there, or reroutes every net on the kept global
  routes. The ECO stays open.

Trials beside the run, not landed
=================================

- SRAM spacing markers: the upper SRAM of each column was mirrored (MX), so
  that its lowest pin (``rd_out[0]``, 48 nm above its edge) no longer lies
  against the lower SRAM's obstruction, where all four markers sit. The
  floorplan check, extended to require R0 below MX, passed on that floorplan
  and failed on run 09's, and signoff's early run passed on it. Its
  detailed route was not reached: the trial's global route crashed in
  ``write_db`` (above). The placement on that floorplan read -22.4 ps at
  ``scan_out[23]`` against -3.4 ps in this run, and its clock trees read -35
  to -47 ps after repair against -12.7 ps, for a reason not yet found, so the
  change stays out of the flow.
- Clock-gate span: gate groups whose registers spread over more than 40 um
  (not 60) were split, because in run 09 every group within 40 um kept its
  clock pins within 61 ps of slew at SS, and the two wider ones made the six
  pins over the limit. On the mirrored floorplan, with electrical repair after
  the tree aiming 20% under the slew limit in all three trees, it added 367
  clones; with a wider search for a port register's leaf as well, the tree
  read -40.7 ps after repair, and -34.7 ps without it, against -47.5 ps with
  neither. Not landed, since the floorplan's own effect was not separated.
- Setup margin at global route (25 ps, a fifth of the endpoints): the repair
  took 24 minutes on 3 threads and reached -12.9 ps from -60.8 ps on the
  mirrored floorplan. Not landed.

Not done
========

``runs/signoff.csv`` has no row, because the run was not repeated with
``--record``. The DRC deck ran on 93 of the die's 462 windows, as the command
samples them. The skew of the free-register tree, the late leaf of
``skid_valid_q`` and the clock-pin slew have no fix that has run.
