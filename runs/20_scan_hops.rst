#################################
20 and 21 Scan hops by clock leaf
#################################

Run 20 is a clean build of 0d33d7d, the area plan's flow with the tree
stage's 40 um group span (physical design document, section 9.5). Run 21
is the same flow with the scan chains stitched again along the clock
leaves at the tree stage (a41036c, ``flow/restitch.tcl``; physical design
document, sections 6 and 9.6). Both ran ``THREADS=8 ROUTE_THREADS=12``.

Run 20
======

``make signoff-build THREADS=8 ROUTE_THREADS=12`` in a clean clone of
0d33d7d. Synthesis, floorplan and placement gave what candidate S4 gave
(``runs/19_area.rst``)::

    build/flow/synth_stat.json: cells 93225, logic_cells 93215, buffers 0, ties 2, flops 26273, srams 8, cell_area_um2 13436.4
    outline: utilization 50.04% of the fixed core, starting target 52%
    mclk setup -4.4 ps at u_seq.u_mig_engine.mr_ones_q[1]$_SDFFE_PN0P_/D, target -45 ps met

At the tree stage, hold repair found 9,362 endpoints under its 10 ps
margin, and the tree stage's database held 9,069 hold cells of 925.6 um2,
6,540 of them driving a scan input (counted by master and name on
``cts.odb``). The global routing stage gave the line of the trial in
section 9.5, with no overflow::

    route entry: setup 24.9 ps at SS (u_mesh_port.awaiting_q[3]$_SDFF_PN0_/D), TNS 0.0 ps, hold 3.3 ps at FF on global-route parasitics, target setup +15 ps met
    [INFO GRT-0018] Total wirelength: 1324487 um

Run 20 was stopped in detailed routing once the scan hop report had shown
where its hold cells come from, because its hold cells alone were over the
749.7 um2 that the area recovery may spend, and the cores went to run 21.

Scan hop report
---------------

``scripts/scan_hops/scan_hops.tcl`` on run 20's ``cts_sram.odb`` (the tree
built, before repair; placement parasitics; both corners) and
``summary.py`` with the tree stage's 10 ps margin::

    same leaf  hops   5711 under 10.0 ps      0  slack q0/5/50/95 [19.8, 21.0, 25.2, 52.8]
    diff gate  hops  19593 under 10.0 ps   6310  slack q0/5/50/95 [-31.6, -1.8, 14.4, 39.0]
    same gate  hops    937 under 10.0 ps    230  slack q0/5/50/95 [-14.7, -0.1, 18.8, 49.2]
    leaf late mean at SS: n 2153 min 573.1 p5 602.6 median 618.8 p95 630.9 max 651.8

Of the 20,530 hops between leaves, 6,540 lay under the margin and 1,390
under 0 ps. Each got one HB4xp67 at the tree stage. The worst,
``g_port[0].u_port.g_slot[0].second_q[124]`` into ``g_slot[1]``'s, read
-31.6 ps at FF in both clocks: the capturing gate clone
(``g_slot[1].u_row1_cg.u_icg_clone49``) drives a 28 fF leaf, and its
register's clock came 47 ps after the launching register's on mclk.

Run 21
======

a41036c in a clean clone, with run 20's synthesis, floorplan, scan,
global and placed stages copied in (their inputs are unchanged, so the
stamps held them), then ``make gds THREADS=8 ROUTE_THREADS=12`` and the
views. Its tree stage gave the same digests as the 4-thread trial of the
same commit on the same placement::

    restitch: 29 buffers removed that drove only moved scan inputs
    restitch: 26265 flops in 24 chains, 2151 leaves, hops between leaves 20529 before and 2194 after, scan wire 61934 um before and 111052 um after (flop origins)
    [INFO RSZ-0046] Found 2997 endpoints with hold violations.
    digest: tree stage, 117550 instances, cells abf45211346c, routes none, setup -9.2077 ps, hold -39.4095 ps

against run 20's 9,362 endpoints and ``digest: tree stage, 123744
instances, cells 206411e3cb0f, routes none, setup -5.4404 ps, hold
-39.2641 ps``. Its ``cts.odb`` holds 2,843 hold cells of 290.2 um2, 296 of
them on scan inputs. The scan hop report on ``cts_restitched.odb`` of the
trial: 2,196 hops between leaves, 286 under the 10 ps margin and 52 under
0 ps.

Global routing, with no overflow and no congested tile::

    M2              627520        276088           44.00%             0 /  0 /  0
    M3             1229847        639090           51.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1389154 um

against run 20's 42.81% on M2, 50.08% on M3 and 1,324,487 um.

The route stage's setup repair reached +6.9 ps (run 20: +24.8 ps), and hold
repair left one endpoint, the ms_req_write input into
``u_mesh_port.req_write_q`` on tclk, whose budget reference register's
early arrival lay 56 ps before the capturing register's late one::

    route entry: setup 7.9 ps at SS (u_mesh_port.g_line[1].u_line_cg.u_icg_clone6/ENA), TNS 0.0 ps, hold -43.9 ps at FF on global-route parasitics, target setup +15 ps MISSED

Detailed routing ended with 0 markers after 62.6 minutes at 23.5 GB (run
19: 46.6 minutes, 22.9 GB), on 1,389,154 um of global route against run
20's 1,324,487 um. The ECO fixed the port hold with its own repair and
halved 2 clock gates (run 19: 18), and its full reroute took 90.2 minutes
at 26.7 GB (run 19: 51.3 minutes)::

    eco: before, setup -25.1 ps, hold -38.0 ps
    eco: 2 clock gates with register clock pins over 67 ps at SS
    eco: 0 delay cells ahead of endpoints, hold now 5.0 ps
    trim: after, setup 11.4 ps, TNS 0.0 ps at SS in func, hold at FF func 4.8 ps, shift 7.7 ps, capture 4.1 ps, 22 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 131 cells swapped

The final stage read +11.36 ps of setup and +3.20 ps of hold, 0 markers
and 0 antenna violations, with a design area of 24,316 um2, 58%. Its
database holds 3,106 hold cells of 316.5 um2, 299 of them on scan inputs
(run 19: 954.7 um2 by the hold report).

Slew
----

The trim stage leaves 22 pins over 320 ps at SS (38 before it; run 19:
11). Read on the trim database with the ECO's extraction, 18 are inputs
of logic cells (326.6 to 336.2 ps, and one at 320.96 ps) and 4 are SE pins
of clock gates in ``g_port[1].u_port.g_slot[0..1]`` (322.6 to 323.4 ps).
The six logic pins whose nets were read lie on two functional nets that
placement repair buffered, ``net27467`` (BUFx5, 30 sinks over 35.9 by
25.9 um, worst 336.2 ps) and ``net27254`` (BUFx3, 27 sinks over 42.1 by
19.2 um), whose drivers the trim stage had already swapped to SLVT; the
other twelve were not traced. The trim stage swaps thresholds only and cannot upsize a driver.
This is open.

``runs/21_final.png`` is the final layout (``make picture-final``: M5 to M7
and the SRAMs). ``make signoff-vt`` on the final database::

    SLVT           2516    2.23%        283.0    1.53%
    Total        113008               18539.5
    PASS  SLVT share 2.23% of cells, limit 35%

so the hold cells take 1.71% of the 18,539.5 um2 of standard cells.

Sign-off items
==============

The trim line showed slew misses, so the whole sign-off was not run.
``signoff run --only slack,electrical,power,size`` on run 21's build, with
its own output folder, gave::

    PASS  size         2 of 2 items passed, 44 s
    FAIL  electrical   10 of 19 items passed, 1636 s
            fail slew/func/SS: 22 pins over; worst _134960_/A1 0.3362 ns (at most 0.32), _134446_/A1 0.3354 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst g_port[1].u_port.g_slot[1].u_row0_cg.u_icg_clone1/SE 0.3229 ns (at most 0.32), ...
            fail slew/func/FF: 7 pins over; worst g_port[1].u_port.g_slot[1].u_row0_cg.u_icg_clone1/SE 0.3308 ns (at most 0.32), ...
    PASS  slack        69 of 69 items passed, 1642 s
    PASS  power        5 of 5 items passed, 1754 s
    figures: synth_cells=93217 power_mw=90 period_ns=0.909 setup_slack_ns=0.011355 hold_slack_ns=0.004521

Shift and capture read the same slew misses as func. Hold is met in every
mode and corner, the worst +4.5 ps at FF in shift and capture (ms_req_write
into ``u_mesh_port.awaiting_q[0]``) and +4.8 ps in func. The report gives
89.9997 mW in the TT workload: 49.2 mW in the SRAMs, 18.3 mW in the clock
network, 12.4 mW sequential and 10.1 mW combinational; 44.9 mW internal,
20.0 mW switching, 1.1 mW leakage. That is 3.9 mW over run 19 and 2.7 mW
over the 87.3 mW of release 1.2, which the area recovery may not exceed.
Run 19's split was not kept, so where the increase lies is not yet shown.

Power of the restitched chains
==============================

``report_power -corner slow`` with OpenSTA's default activity, test pins at
their functional values, on the global routing stage's databases of runs
20 and 21 (same placement; not the sign-off workload)::

    run 20  Sequential 2.50e-02  Combinational 5.61e-02  Clock 1.15e-02  Total 1.04e-01
    run 21  Sequential 2.62e-02  Combinational 5.86e-02  Clock 1.16e-02  Total 1.08e-01

Run 21 draws 3.8% more, about what sign-off's workload shows against run
19 (90.0 against 86.1 mW). The chains stitched by whole leaves add 49,100
um of scan wire on QN nets, which switch with the data.

A penalty between the two orders
--------------------------------

Worked out on run 20's scan hop table (flop locations and leaves of
``cts_sram.odb``), with each chain keeping its flops, ends and ports and
taking them in nearest-neighbour order, where a step to another leaf costs
a penalty on top of its length; hold cells are estimated from the share of
leaf crossings under the margin by leaf arrival difference in run 20
(which gives 6,468 for the chains as stitched, against 6,540 counted)::

    as stitched: wire 61934, crossings 20530, est. cells 6468
    P=5 all: wire 65751, crossings 10450, est. cells 3311
    P=10 all: wire 79666, crossings 8509, est. cells 2695
    P=20 rate: wire 96902, crossings 8399, est. cells 2178

A 5 um penalty halves the crossings for 3,800 um of wire. Weighting the
penalty by the crossing's hold risk from the leaves' arrival difference
gave no better trade (``P=5 rate``: 11,943 crossings, 66,566 um), because
most leaf means lie within 10 ps of each other and the misses come from
the derated uncommon clock path. ``flow/restitch.tcl`` in the flow then
gave 10,460 crossings and 66,013 um on the tree database of the 4-thread
trial, whose digests equal run 21's. The tree stage with it, run directly
(``flow/cts.tcl`` and ``flow/cts_mirror.tcl`` at 8 threads) in a copy of
run 20's placed stages, gave::

    restitch: 26265 flops in 24 chains, 2151 leaves, hops between leaves 20529 before and 10460 after, scan wire 61934 um before and 66013 um after (flop origins)
    [INFO RSZ-0046] Found 6211 endpoints with hold violations.
    digest: tree stage, 120783 instances, cells 5b280e4c6d07, routes none, setup -9.0430 ps, hold -39.0736 ps

and its ``cts.odb`` holds 5,974 hold cells of 609.7 um2, 3,437 of them on
scan inputs. Its global routing stage (``flow/route.tcl`` run directly at
8 and 12 threads) had no overflow and 1,347,248 um of wire, but::

    route entry: setup -0.1 ps at SS (u_mesh_port.g_line[0].u_line_cg.u_icg_clone5/ENA), TNS -0.1 ps, hold -45.5 ps at FF on global-route parasitics, target setup +15 ps MISSED

and the same power report on its database::

    penalty Sequential 2.56e-02  Combinational 5.79e-02  Clock 1.15e-02  Total 1.07e-01

Sequential power follows the scan wire (run 20 4.56, penalty 4.90, run 21
5.42 mW of switching), but most of the increase over run 20 is
combinational (56.1, 57.9 and 58.6 mW), where the route stage's setup
repair works harder as the entry slack falls (+24.9, -0.1 and +7.9 ps).
So the scan wire is not the whole cause of run 21's power, and the
penalty order does not restore run 20's entry. Detailed routing was not
run on it.
