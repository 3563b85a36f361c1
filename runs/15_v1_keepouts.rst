####################################################
15 ECO with V1 keep-outs at the clock gates' pins
####################################################

Run 15 repeats the ECO and every later stage of run 14 with one change, V1
keep-outs around the clock gates' own CLK cuts during the ECO's full
detailed route (physical design document, section 8.5). Runs 13 and 14 each
left one V1.S.2 corner pair beside such a cut, which the whole-die count
failed on.

It ran in a clean clone of commit 19a5be0 with an empty HOME. The stages up
to the routed database and its extraction were copied from run 14's build
folder, whose inputs are unchanged at this commit, so make's content stamps
kept them and the flow restarted at the ECO. The commands were ``make gds
THREADS=8 ROUTE_THREADS=12``, ``make -j 4 views THREADS=2`` and ``make
signoff-checks THREADS=8 ROUTE_THREADS=12 RECORD=1``, which are the steps of
``make signoff`` after its first, the emptying of the build folder. This is
therefore not a run from an empty build folder. It relies on the stages
giving the same database from the same inputs at the same thread counts, as
earlier runs of this flow have.

Commit 4d52489 (this run's views), which holds no flow input, was pulled
into the clone before the checks, together with 37f8723 (the clock report's
tclk skew over all trees) and 6967fdc (documents).

The lines of the reports::

    eco: before, setup -19.7 ps, hold -10.9 ps
    eco: 3 clock gates with register clock pins over 67 ps at SS
    eco: 42 delay cells ahead of endpoints, hold now 5.0 ps
    eco: every signal net routed again on its guides (117099 nets lost their wires)
    eco: 8262 V1 keep-outs of 5 database units around the CLK cuts of 1377 clock gates
    trim: after, setup 10.4 ps, TNS 0.0 ps at SS in func, hold at FF func 1.1 ps, shift 6.7 ps, capture 1.1 ps, 0 pins over 320 ps slew at SS, 0 clock pins over 67 ps at SS, 287 cells swapped
    v1 pairs: 0 in build/flow/final.odb (4340115 V1 cuts)

Stages
======

Minutes are from the stages' logs.

============ ========== ===============================================================
Stage        Minutes    Result
============ ========== ===============================================================
eco          36         as run 14 up to the route: 3 clock gates halved, 166 hold
                        buffers and 42 delay cells; detailed route with 8,262
                        keep-outs, 26,261 markers after the first pass (run 14:
                        26,251), 0 after the sixth; 26.2 GB
eco_extract  1          eco.spef
trim         7          -28.6 to +10.4 ps with 287 swaps, hold at FF +1.1 ps
final, gds   6          final_summary.rpt: setup +10.37 ps, hold +1.05 ps
views        8
checks       68
============ ========== ===============================================================

The final stage now reads its extraction for each corner before the
constraints, and its report gives +1.05 ps of hold where run 14's gave
-77.4 ps. The same stage script was first run on run 14's trim database,
with the same figures.

Checks
======

The verdict::

    SIGNOFF PASS dorab_ddc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every one of the project's scripts passed, the whole-die V1 count among
them. The sign-off's figures against run 14's are given in the following
table.

================================ ================= =================
Figure                           Run 14            Run 15
================================ ================= =================
Setup at SS, func                +10.2 ps          +10.2 ps
Hold at SS, worst mode           +13.3 ps          +10.5 ps (shift)
Hold at TT, worst mode           +8.2 ps           +9.8 ps (shift)
Hold at FF, worst mode           +1.1 ps           +1.1 ps
mclk skew at SS                  64.9 ps           64.8 ps
tclk skew over all trees, SS     not measured      64.8 ps
Port-path spread at SS           24.0 ps           24.0 ps
Clock-pin slew at TT             58.2 ps           58.2 ps
Hold cells, share of area        3.78%             3.78%
SLVT share of cells              1.56%             1.56%
Power, workload at TT            87.3 mW           87.3 mW
V1 corner pairs, whole die       1                 0
Verdict                          PASS, 28 passed   PASS, 28 passed
================================ ================= =================

The excerpts of the reports are in ``runs/15_reports.txt``, and
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

The verdict was followed by ``signoff run signoff/dorab_ddc.toml --release
-j 8`` on the same build, with its own output folder, from 06:12 to 07:07
UTC, beside a CI dry run for its first 23 minutes. Its record check compared
the figures with the committed runs/signoff.csv (20 of 20 within 2%), and
its verdict was::

    SIGNOFF PASS dorab_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock item is not applicable in the clone; ``signoff lock`` in the
project's checkout gave LOCK PASS.

Not closed in this run
======================

The route entry is run 14's, since the routing stage did not run again:
+4.5 ps at SS against the flow's +15 ps.

The hold margin at FF stays at +1.1 ps. An ECO that repairs hold to 10 ps
instead of 5 (commit 8a90b7d, on a branch) was run on the same routed
database in another clone. Its first attempt, started beside this run's
checks, was stopped by the kernel for memory (its detailed route at 23.9 GB
beside the sign-off's 15 GB). Run again alone, it inserted 907 hold buffers
and 63 delay cells where this run inserted 166 and 42, and reached +10.0 ps
before its full detailed route, which took hold at FF to +2.6 ps. The trim
stage then gave setup +10.5 ps at SS with 375 swaps and left hold at
+2.6 ps. The full reroute thus takes 4 to 7 ps of hold whatever the repair
margin, and five times the buffers gained 1.5 ps, so the variant was not
adopted and its checks were not run. The Makefile's trim recipe failed on
that run with status 141, after the stage had written its database, because
``tail`` was cut off by ``head`` under pipefail; it now prints the line with
``sed``.
