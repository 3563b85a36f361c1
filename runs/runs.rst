####
Runs
####

Every run of the flow that decided something is listed in the following
table, with its record. Slack is setup at SS with 5% derating and 27 ps of
uncertainty, in ps for the worst path and ns for the total, and hold is the
worst hold slack at FF. Before the clock tree, clocks are ideal. Overflow is
global placement's.

Design area is OpenROAD's design area at the last stage reached, with its
share of the core: standard cells, tap cells and the eight SRAMs (5,618 um2),
without fillers. In run 11 it is 24,139 um2, of which 18,362 um2 are standard
cells, 159 um2 tap cells and 5,618 um2 SRAMs, in a core of 41,908 um2. The
18,362 um2 is the standard-cell area that the sign-off command and the
project's hold-buffer and threshold scripts use. Run 01 gives the standard
cells of the synthesized netlist alone, before scan and placement.

=== ==================================== ============ ======== ======== ===== ======== ====== ==========================
Run Record                               Stage        WNS (ps) TNS (ns) Hold  Overflow DRC    Design area
=== ==================================== ============ ======== ======== ===== ======== ====== ==========================
01  `Lockstep lanes <01_lanes.rst>`_     synthesis    ---      ---      ---   ---      ---    17,218 um2 (LANES = 2),
                                                                                              17,810 um2 (LANES = 3)
02  `First placement <02_placed.rst>`_   placement    -424     -2,474   ---   0.099    ---    25,206 um2, 55%
03  `CI build <03_ci.rst>`_              placement    -1,400   -4,354   ---   0.099    ---    22,626 um2, 55%
04  `Control pass <04_placed.rst>`_      placement    -255     -658     ---   0.099    ---    22,401 um2, 54%
05  `Timing pass <05_placed.rst>`_       placement    -3.5     -0.023   ---   0.099    ---    22,595 um2, 54%
06  `Trials <06_tree_route_trials.rst>`_ detail route -671     ---      -298  0        48,728 ---
07  `Clock tree <07_cts.rst>`_           clock tree   -284     -130     -5.8  ---      ---    ---
08  `Sign-off <08_first_signoff.rst>`_   routed       -181     ---      -47   0        13     24,161 um2, 58%
09  `Clean run <09_clean_signoff.rst>`_  sign-off     -37.8    -1.742   -6.4  0        4      24,127 um2, 58%
10  `Second run <10_clean_signoff.rst>`_ sign-off     -55.4    -6.641   -13.2 0        4      24,113 um2, 58%
11  `Third run <11_clean_signoff.rst>`_  sign-off     -29.0    -1.056   2.8   0        4      24,139 um2, 58%
12  `RTL change <12_rtl_change.rst>`_    sign-off     -22.8    -0.089   0.3   0        0      25,627 um2, 61%
13  `Trim <13_trim.rst>`_                sign-off     +10.5    0        -5.9  0        0      25,593 um2, 61%
14  `Hold fix <14_hold_leaves.rst>`_      sign-off     +10.2    0        +1.1  0        0      25,610 um2, 61%
15  `V1 keep-outs <15_v1_keepouts.rst>`_ sign-off     +10.2    0        +1.1  0        0      25,610 um2, 61%
16  `Port buffers <16_clean_run.rst>`_   sign-off     +9.5     0        +0.6  0        0      25,623 um2, 61%
17  `Repeat <17_repeat.rst>`_            sign-off     +9.9     0        +1.9  0        0      25,611 um2, 61%
19  `Area <19_area.rst>`_                sign-off     +12.6    0        -11.4 0        0      24,520 um2, 59%
20  `Scan hops <20_scan_hops.rst>`_      global route +24.9    0        +3.3  0        ---    24,889 um2, 59%
21  `Scan hops <20_scan_hops.rst>`_      final        +11.4    0        +3.2  0        0      24,316 um2, 58%
22  `Repairs <22_rtl_repairs.rst>`_      sign-off     +10.5    0        +1.6  0        0      25,181 um2, 60%
23  `Insertion <23_insertion.rst>`_      sign-off     +10.5    0        +1.6  0        0      25,181 um2, 60%
=== ==================================== ============ ======== ======== ===== ======== ====== ==========================

Rows 02 and 03 gave the standard and tap cells without the SRAMs when they
were written (19,588 and 17,008 um2). Row 02 now gives the cell area with
macros from its record, and row 03 the sum of 17,008 um2 and the SRAMs'
5,618 um2, because its record gives no area. Run 06 ran older RTL with the
stock clock tree, and its record gives 57.1% utilization with fillers, so it
has no comparable figure. Run 07's record gives the hold cells' share of
standard-cell area (4.55%) in place of the design area. Runs 09 and 10 ended
without the ECO, and run 11 with it. Run 12 ended with the ECO, and run 13
with the ECO and the trim stage, as did run 14. The hold figures of runs 13
and 14 are the worst of every mode at FF, from sign-off (run 13: shift and
capture, func +3.4 ps; runs 14 and 15: func, shift and capture alike). Run
14 is the first with the verdict SIGNOFF PASS. Run 15 restarted at the ECO
from run 14's routed database, and its DRC column counts router markers, as
in the earlier rows; it is the first run without a V1 corner pair over the
whole die. Run 16 is the first with the verdict SIGNOFF PASS in which
every stage ran from an empty build folder on one commit's flow scripts.
Run 17 is the first build of the flow that repeats; run 18, the second
build of the same commit through its views, is not a row of its own, since
``make repeat-check`` found it equal to run 17 (``runs/17_repeat.rst``).
Run 17 is release 1.3. Run 19 is the first build with the area plan's cell
list and mapping; sign-off ran only its slack, electrical, power and size
checks, and the first two failed (hold at FF in shift and capture, and 11
slew misses at clock-gate SE pins at SS).
Run 20 is a clean build of the flow with the 40 um group span, stopped in
detailed routing; its row gives the route entry on global-route
parasitics. Run 21 adds the scan chains stitched by clock leaf at the tree
stage; its row gives the final stage's own timing (setup at SS, hold at FF
with the ECO's extraction), and its trim stage left 22 pins over the slew
limit, so it is not signed off. Run 22 is the build of the RTL with the
port and lockstep decoder repairs: a clean build of 411d970 to its routed
database, restarted at the ECO at 3b50dcf, which adds the ECO's split step.
Its row gives sign-off's setup at SS and hold at FF, the final stage's
design area and the final router markers. It is not signed off: sign-off's
constraint audit timed out, so four of its checks did not finish, and the
project's clock check fails on the mclk arrival at the port registers.
Run 23 is run 22's ECO database finished again at 87d4e54, whose trim
stage swaps the clock trunk's cells to a faster flavour while the
port-path registers' mean mclk arrival at SS lies above 340 ps; only the
trim stage and the stages after it ran. Its row gives sign-off's setup at
SS and hold at FF, the final stage's design area and the final router
markers. It has the verdict SIGNOFF PASS (``make signoff-checks RECORD=1``
on d70e424), every project script passes, and its trim stage took the
mean arrival from 354.0 ps to 338.6 ps.

``runs/signoff.csv`` holds the figures of run 23 as ``signoff run --record``
wrote them (``make signoff-checks RECORD=1``); it is not edited by hand. The
sign-off command's record check compares later runs with it.
