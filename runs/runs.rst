####
Runs
####

Every run of the flow that decided something is listed in the following
table, with its record. Slack is setup at SS with 5% derating and 27 ps of
uncertainty, in ps for the worst path and ns for the total, and hold is the
worst hold slack at FF. Before the clock tree, clocks are ideal. Overflow is
global placement's, and area is the standard cells' with the utilization of
the core.

=== ==================================== ============ ======== ======== ===== ======== ====== ==========================
Run Record                               Stage        WNS (ps) TNS (ns) Hold  Overflow DRC    Area
=== ==================================== ============ ======== ======== ===== ======== ====== ==========================
01  `Lockstep lanes <01_lanes.rst>`_     synthesis    ---      ---      ---   ---      ---    17,218 um2 (LANES = 2),
                                                                                              17,810 um2 (LANES = 3)
02  `First placement <02_placed.rst>`_   placement    -424     -2,474   ---   0.099    ---    19,588 um2, 55% with SRAMs
03  `CI build <03_ci.rst>`_              placement    -1,400   -4,354   ---   0.099    ---    17,008 um2, 55% with SRAMs
04  `Control pass <04_placed.rst>`_      placement    -255     -658     ---   0.099    ---    22,401 um2, 54% with SRAMs
05  `Timing pass <05_placed.rst>`_       placement    -3.5     -0.023   ---   0.099    ---    22,595 um2, 54% with SRAMs
06  `Trials <06_tree_route_trials.rst>`_ detail route -671     ---      -298  0        48,728 older RTL, stock tree
07  `Clock tree <07_cts.rst>`_           clock tree   -284     -130     -5.8  ---      ---    hold cells 4.55%, setup
                                                                                              -16.8 ps after repair
08  `Sign-off <08_first_signoff.rst>`_   routed       -181     ---      -47   0        13     24,161 um2, 58%
09  `Clean run <09_clean_signoff.rst>`_  sign-off     -37.8    -1.742   -6.4  0        4      24,127 um2, 58%, no ECO
10  `Second run <10_clean_signoff.rst>`_ sign-off     -55.4    -6.641   -13.2 0        4      24,113 um2, 58%, no ECO
11  `Third run <11_clean_signoff.rst>`_  sign-off     -29.0    -1.056   2.8   0        4      24,139 um2, 58%, with ECO
=== ==================================== ============ ======== ======== ===== ======== ====== ==========================

``runs/signoff.csv`` holds the figures of run 11 as ``signoff run --record``
wrote them (``make signoff RECORD=1``); it is not edited by hand. The
sign-off command's record check compares later runs with it.
