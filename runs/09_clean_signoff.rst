####################################################
09 make signoff from a clean checkout
####################################################

Run 09 is the first ``make signoff`` from a clean clone, started on commit
443da42 with an empty build folder and an empty HOME, on 8 threads (12 for
detailed routing). It rebuilt everything from synthesis and reached GDS,
the hand-off views, the sign-off command and the project's six scripts.
Two stages stopped on OpenROAD crashes on the way, and the run was taken on
by make from the databases already built, without rebuilding them:

- After detailed routing had written ``routed.odb`` (4 markers), OpenROAD
  crashed while it tore the router down at exit, and make gave up. Commit
  12b2bb8 keeps a routing stage's database when its log holds the line that
  the script prints after write_db. The run went on from there with
  ``make gds``, ``make views`` and ``make signoff-checks``, which is the rest
  of ``make signoff``, on that commit.
- The ECO stage crashed in its first threshold swap, so the run was
  finished with ``ECO=0`` from the routed database.

The lines of the reports::

    build/flow/synth_stat.json: cells 97893, logic_cells 90549, buffers 7342, ties 2, flops 23266, srams 8
    [INFO DRT-0199]   Number of violations = 4.
    time: routed at 3144 s
    Signal 11 received
     7# drt::TritonRoute::~TritonRoute() in /usr/local/bin/openroad.bin
    eco: before, setup -37.8 ps, hold -6.4 ps
     6# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
     7# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
    gds: 195 cells, 1285594 shapes in dorab_ddc
    SIGNOFF FAIL dorab_ddc (not signed off): 19 passed; failed: lvs, sdc; open: rtl, routing, drc, slack, clocks, electrical, record

Every check ran in every mode and corner, and the excerpts of all reports
are in ``runs/09_reports.txt``. The layout picture ``runs/layout.png`` is
the final design of this run.

Stages
======

The stages took the following times, with the figures that each one reported.

============ ========== ===============================================================
Stage        Minutes    Result
============ ========== ===============================================================
synth        4          90,549 logic cells, 23,266 flops
floorplan    2          52.1% utilization, core 102.2 x 410.4 um
scan, global 11         24 chains of 969 or 970 flops
placed       2          setup -2.7 ps, TNS -19 ps (placement estimate)
cts          20         setup -4.1 ps, hold -0.01 ps (placement estimate)
routed       54         global route without overflow (M2 45%, M3 52%, M4 34%,
                        M5 39%); repair at global route -55.6 to -2.7 ps; 4 markers
extract      13         routed.spef with the via resistances
eco          4          crashed (signal 11 in a threshold swap), not used
final, gds   10         flow's extracted setup +44.5 ps, hold -76.6 ps with the test
                        pins free and the scan budgets of this commit
views        18         12 timing models, 3 SPEF, LEF
signoff      76         the command and the six scripts side by side
============ ========== ===============================================================

Results
=======

The sign-off items that failed or stayed open are given in the following
table, against run 08 (the stage scripts on the older tree, no ECO).

=============== ======================================== ==========================================
Check           Run 08                                   Run 09
=============== ======================================== ==========================================
slack           setup -76 ps between registers, -181 ps  setup -37.8 ps (204 endpoints), hold
                at scan_out; hold -47 ps                 -6.4 ps at FF (7 endpoints at SRAM wd_in)
clocks          311 pins over 60 ps at TT, port          6 pins, worst 75.5 ps; port registers
                registers 79 ps from the mean            67.5 ps from the mean (6 of 3,726)
electrical      53 pins over the slew limit              49 pins, worst 428 ps at the test enable
                                                         of the trk_table field gate clones
routing         13 markers                               4 Metal Spacing on M4 at SRAM pins
drc             cells flipped in the GDS, not judged     1 V1.S.2 marker on 93 of 462 windows
lvs             not traced                               passes; only the stale pending row failed
rtl             4,614 registers not proved               4,613 registers differ
sdc             passes                                   scan ports at 0 ps in func (fails)
record          no row                                   no row
=============== ======================================== ==========================================

Setup, hold, clock slew and the routing markers all improved, mostly from the
clock-gate grouping (leaves of 8 registers within 60 um), repair at global
route with the test pins held, the trunk rule of double spacing and the
corrected stream-out. The worst setup path is the fanout of
``u_pair_buf.rmw_row_q`` to the bank write data through three RVT buffers
(0.37 ns), which the ECO would have sized. The hold misses are SRAM write
data from the bank registers, 6.4 ps at FF.

The project's scripts gave a hold-buffer share of 3.52% (limit 8%), an SLVT
share of 3.34% (limit 35%), every chain flushed and the four-state
simulation clean, and the floorplan check passed. The clock report failed
on 21 misses: skew 110.6 ps at SS against 80, the register
``g_port[0].u_port.skid_valid_q`` 71.3 ps from the port-register mean, and 12
clock pins over 60 ps at TT. Insertion at SS was 349.5 ps, inside 330 to 350.
``skid_valid_q`` sits on a leaf of the free-register tree whose last two
stages take 88 and 117 ps at SS, against about 50 ps elsewhere.

Causes and fixes
================

- sdc: commit a26d279 had set the scan ports' func-mode budgets to 0, and the
  specification's limits want half the period on every port. The CI dry run
  of 443da42 showed the same failure while this run was routing. Commit
  89505ce sets them back to 455 ps and stitches each chain in a column that
  starts and ends at the north edge, which took the worst scan port at
  placement from -184.3 ps to +93.7 ps on this run's floorplan. A clock tree
  on that commit (``make cts``, 3 threads) read setup -0.4 ps and hold
  +6.5 ps from placement.
- rtl: Yosys's memory passes packed the register arrays into wide words and
  copied registers into read ports. Commit b6ac5cb maps the arrays to flops
  before synthesis, and the rtl check then passed on the synthesized netlist,
  the scan database and the timed global placement (22,778 of 23,295
  registers proved, the rest held by the random runs). It has not yet run on
  a final database.
- ECO: commit 70bf268 leaves threshold swaps out of the ECO's setup repair.
  Run on this run's routed database and constraints, its repair then ran
  through: flow setup from -37.8 ps to -16.7 ps (4 endpoints left) with 135
  cells sized up and 38 pin swaps, and hold from -6.4 ps to +5.1 ps with 42
  hold buffers, after which 351 nets were rerouted. Its detailed route
  ended at the same 4 markers (27 minutes on 12 threads, 22.7 GB), and the
  finished database, judged by ``signoff run --only slack,electrical,clocks``
  with the constraints of this run, read::

      fail setup/func/SS: -0.02759 ns (at least 0), u_mesh_port.state_q[0][0]$_SDFFCE_PP0P_/QN to u_pair_buf.g_bank[1].wdata_q[200]$_DFF_P_/D; 79 of 48282 endpoints miss, by 0.5541 ns in all
      OPEN  slack        68 of 69 items passed, 689 s
      fail slew/func/SS: 51 pins over; worst u_seq.u_trk_table.g_fields[1].u_fields_cg.u_icg_clone2/SE 0.4294 ns (at most 0.32)

  so the ECO cleared hold in every mode and corner and took setup from
  -37.8 ps (204 endpoints) to -27.6 ps (79 endpoints). This database is a
  trial beside run 09, not part of it.
- lvs: the row is removed.

Not done
========

The ECO trial's database did not go through the whole sign-off, and the
run was not repeated with
``--record``, so ``runs/signoff.csv`` has no row. The DRC deck ran on 93 of
the die's 462 windows, as the command samples them. The skew of the
free-register tree, the slow leaf of ``skid_valid_q``, the test-enable slew
at the clock-gate clones and the SRAM pin spacing markers have no fix yet.
