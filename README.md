# Dorab-DDC

Dorab-DDC is the double-device data correction engine of one DDR5-8800
channel of a server processor's memory controller. It sits between the
channel's two subchannel controllers and its mesh stop, on a 1.1 GHz memory
clock in ASAP7. In normal operation each 40-bit subchannel is corrected on its
own by RS(10,8). After a device fails, firmware starts a migration that
rewrites the channel, pair by pair, as lockstep RS(20,16) codewords across
both subchannels, which correct the failed device plus one more, while mesh
traffic continues. The block is one flat level, `dorab_ddc`, with eight 256x64
SRAMs, planned at about 50,000 cells.

![Layout of dorab_ddc](runs/layout.png)

## Targets and results

The targets come from the requirements and the specification's limits in
`signoff/dorab_ddc.limits.toml`. Every figure below comes from run 23 (its
record is runs/23_insertion.rst, with runs/23_reports.txt), the layout of
the head's RTL. That RTL holds three repairs made after release 1.3, each a
row of the specification's section 14.1: a read is in flight only once its
command has transferred, so a burst that arrives while the command still
waits is discarded as a failure; every lockstep codeword decodes against
one FAIL_DEV value through all the stages of its lane; and CORR_COUNT and
IRQ_STATUS.CORR count only the corrections of decodes whose result is used.
They add 2,849 logic cells (96,064 at synthesis). The testbench checks each
in test=tag or test=lockstep, and each check fails on the RTL without its
repair (runs/22_rtl_repairs.rst).

Run 22 is `make signoff-build THREADS=8 ROUTE_THREADS=12` in a clean clone
of 411d970 up to its routed database, then the ECO and the stages after it
in the same build folder at 3b50dcf, which adds the ECO's split step
(physical design document, section 8.1); the synthesis of 3b50dcf gave a
netlist equal byte for byte to 411d970's, so every stage before the ECO
kept its input hash. Run 23 is run 22's build folder at 87d4e54, whose trim
stage also swaps the clock trunk's cells to a faster flavour while the
port-path registers' mean mclk arrival lies above the tree stage's target:
make ran the trim stage and the stages after it only (`make trim`,
`make gds`, `make views`, `make hold-report`), and the trim stage took that
arrival from run 22's 354.0 ps to 338.6 ps with three swaps. The
RTL, netlist, placement, tree, routing and ECO of run 23 are run 22's.
`make signoff-checks THREADS=8 ROUTE_THREADS=12 RECORD=1` on d70e424,
which adds run 23's views, gave `SIGNOFF PASS` with 28 checks passed in
169 minutes on an otherwise idle machine, and every project script that it
runs passed; `make views-check` then passed (0.40 ps at worst). The
sign-off command's `patience` is 6 in `signoff/dorab_ddc.toml`, because
its constraint audit of one mode takes over an hour on this design (run
22's timed out at the default of 3). runs/signoff.csv holds run 23's
figures. Run 23 is signed off.
No ECO script or metal patch outside the flow was used: the ECO is the
flow's own stage (`flow/eco.tcl`) and the trunk swaps are the trim stage's
(`flow/trim.tcl`), which every build runs. Runs 22 and 23 have not been
repeated by a second build, and no clean build of 87d4e54 or a later
commit has been run.

Release 1.3 is run 17 (runs/17_repeat.rst, with runs/17_reports.txt):
`make signoff-build THREADS=8 ROUTE_THREADS=12` from an empty build folder
in a clean clone of 6ac425b, `SIGNOFF PASS`, repeated byte for byte by run
18 (`make repeat-check`), and `signoff run --release` on run 17's build at
11acb67 passed with the record check (20 of 20 figures within 2% of
runs/signoff.csv, which then held run 17's figures). Release 1.2 was run 16, release 1.1
run 15 and release 1.0 run 14.

The flow since release 1.3 maps for area (physical design document,
section 9): the block's own cell list allows the xp5 and xp67 cells, and
synthesis leaves out the buffering that placement removes anyway. The tree
stage halves clock-gate groups at 40 um and orders each scan chain's flops
by nearest neighbour with a penalty for a step to another clock leaf
(section 9.6), and the ECO makes slow drivers stronger and buffers nets
whose slew builds in the wire (section 8.1). Runs 19 and 21 of that flow on
the RTL before the repairs failed sign-off's electrical check (11 and 22
pins over the slew limit at SS) and were not signed off.

| Figure                                  | Release 1.3 (run 17) | Run 21 (RTL before the repairs, not signed off) | Run 23 (repaired RTL, signed off) |
|-----------------------------------------|----------------------|-------------------------------------------------|-----------------------|
| Logic cells at synthesis                | 94,443               | 93,215                  | 96,064                |
| Standard-cell area at synthesis         | 15,478.0 um2         | 13,436.4 um2            | 13,827.9 um2          |
| Utilization at the floorplan, taps included | 55.29%           | 50.41%                  | 51.47%                |
| Design area at the end, SRAMs included  | 25,611 um2, 61%      | 24,316 um2, 58%         | 25,181 um2, 60%       |
| Setup at SS                             | +9.9 ps (sign-off)   | +11.4 ps (sign-off)     | +10.5 ps (sign-off)   |
| Hold, worst of all modes and corners    | +1.9 ps at FF (sign-off) | +4.5 ps at FF in shift and capture, +4.8 ps in func (sign-off) | +1.6 ps at FF in func, shift and capture (sign-off) |
| Slew                                    | met (sign-off)       | 22 pins over 320 ps at SS, 4 at TT, 7 at FF (sign-off) | met (sign-off) |
| Power, workload at TT                   | 87.3 mW              | 90.0 mW (sign-off)      | 91.7 mW (sign-off)    |
| Hold buffers and delay cells            | 742.0 um2, 3.74%     | 316.5 um2, 1.71% (3,106 cells) | 687.8 um2, 3.54% (6,741 cells) |
| SLVT share of cells                     | 1.54%                | 2.23%                   | 1.99%                 |

| Target                                   | Specification                             | Measured (run 23, `SIGNOFF PASS`)          |
|------------------------------------------|-------------------------------------------|--------------------------------------------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup slack >= 0                  | met: +10.5 ps at SS in func                |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | met: +14.5 ps at SS, +13.6 TT, +1.6 FF (worst of the three modes) |
| Old-format read rate                     | >= 1.0 line per cycle                     | 1.0                                        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | 4.0                                        |
| Old-format read latency                  | <= 6 cycles                               | 5 in the workload, at most 6 with held returns (review F1, fixed) |
| Lockstep read latency                    | <= 14 cycles                              | 11                                         |
| Old-format write rate to one subchannel  | one line every two cycles (review T3)     | 0.500 lines a cycle                        |
| Cells                                    | planned 90,300 (requirements: about 50,000; limit 100,000) | 96,064 logic cells          |
| Die area                                 | <= 44,141 um2, outline frozen             | 44,140.3 um2                               |
| Starting utilization                     | 52% for the outline at RTL freeze         | 51.47% of the frozen core at the floorplan, taps included |
| mclk skew (tclk in the test modes)       | <= 80 ps                                  | 70.8 ps at SS, 59.9 TT, 55.6 FF; tclk over all trees in shift and capture alike |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | met: 338.6 ps (own check `make signoff-clock`) |
| Port-path registers                      | within 25 ps of the mean, every corner    | 24.5 ps at SS, 22.4 TT, 21.5 FF            |
| Clock-pin slew at TT                     | <= 60 ps                                  | 55.2 ps                                    |
| Port budgets                             | half the period on every port in func     | met: sign-off's sdc check passes (34 of 34) |
| Electrical (slew, capacitance)           | within Liberty's and the SDC's limits     | met (19 of 19)                             |
| SLVT cells                               | <= 35% of cells                           | 1.99%                                      |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | 3.54%                                      |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | 0.65% on the worst rail (VSS)              |
| Power, workload at TT                    | no target                                 | 91.7 mW                                    |
| Scan                                     | 24 chains, every chain flushed            | 24 chains of 1,124 flops, all flushed      |
| Routing                                  | no overflow, no router marker             | no overflow, 0 markers                     |
| DRC                                      | no class of error beyond a stock block's  | clean on the 93 sampled windows; no V1.S.2 pair over the whole die by the project's count |
| LVS                                      | connections traced                        | passes                                     |
| RTL against netlist                      | proved, or held by random runs            | passes                                     |
| Coverage and mutants                     | 90% of lines and branches; every mutant caught or explained | 97.46% and 98.56%; 28 of 30 mutants caught; both survivors are caught by the clock-gate checks of `tb/run.sh` |
| Hand-off timing models                   | within 1 ps of flat timing (own check, `make views-check`) | 0.40 ps at worst (sc0_cmd_valid clock to output, shift and capture at SS) |

## Tools

- `signoff`, required: it judges every check and gives the verdict
- OpenROAD and OpenSTA
- Yosys
- Verilator
- Icarus Verilog
- rumur, for the Murphi models
- KLayout
- GNU time (Debian package time), which gives each stage's time and peak
  memory at the end of its log
- Python 3

## Use

    make ci             # the checks that run on every landing (the test command)
    make place          # synthesis, floorplan, scan, timed placement in build/flow
    make cts            # clock trees and hold repair
    make route_global   # global routing and repair on its parasitics
    make route          # detailed routing, in a process of its own
    make gds views      # ECO, trim stage, final database, GDS and the hand-off views
    make views-check    # the views' SDCs and models against the flat timing, at SS
    make views-commit   # copies the built LEF, Liberty and SDC views into views/
    make hold-report    # hold buffers and delay cells by class, with the mode and corner
    make signoff        # everything from an empty build folder, then every check
    make signoff-checks # the sign-off command and the own scripts on a built folder
                        # (RECORD=1 on either also writes runs/signoff.csv)
    make check-lanes    # LANES = 3 must be refused at elaboration
    make picture-final  # runs/layout.png style picture of the final design
    make stage-times    # time and peak memory of each stage of build/flow
    make repeat-check OTHER=../other/build/flow OTHER_REPORT=...
                        # this build against another of the same commit
                        # (FIGURES=0 where the other stopped at its views)
    make model          # the Murphi models, outside CI
    make bench          # every testbench run, outside signoff

In run 17 a whole `make signoff` took about 3 hours 50 minutes on 8 threads
(12 for detailed routing): 2 hours 45 minutes for the build, beside run 18
and a CI run, and 65 minutes for the checks. The time and peak memory of
each stage, from the time lines of its logs (`make stage-times`), are given
below. The views run four sessions at a time, on two threads each.

| Stage                         | Minutes | Peak memory |
|-------------------------------|---------|-------------|
| synth                         | 4.8     | 6.0 GB      |
| floorplan, scan, global       | 11.3    | 2.2 GB      |
| placed                        | 2.1     | 3.3 GB      |
| cts, cts_mirror               | 20.1    | 4.9 GB      |
| route_global                  | 27.6    | 5.6 GB      |
| routed (detailed route)       | 34.6    | 23.3 GB     |
| extract                       | 1.0     | 1.2 GB      |
| eco                           | 39.3    | 26.5 GB     |
| eco_extract, trim             | 8.2     | 4.2 GB      |
| final, gds                    | 7.0     | 6.4 GB      |
| views (21 sessions)           | about 9 | 2.5 GB each |
| checks                        | 65      | about 20 GB, as read in run 16 |

The ECO's 26.5 GB and the checks' 20 GB must not run side by side on a
48 GB machine, nor two detailed routes.

The hand-off views are the GDS (`build/flow/final.gds`), the LEF abstract
`views/dorab_ddc.lef`, a Liberty model and a stand-alone SDC for each of
func, shift and capture at SS, TT and FF (`views/dorab_ddc_MODE_CORNER.lib`
and `.sdc`), the final netlist and SPEF at SS, TT and FF
(`build/flow/views/dorab_ddc.v` and `dorab_ddc_CORNER.spef`, built and not
committed), and the hold-buffer report `views/hold_report.rpt`. The
committed views are generated by `make views` and `make hold-report` and
copied by `make views-commit`, and the sign-off's rebuilt check holds the
LEF, Liberty and SDC equal to the ones just built.
`ECO=0` finishes the routed database without the ECO and the trim stage;
pass it to every later make command on such a build, or make runs them
again. Every stage hashes flow/settings.tcl, so an edit there reruns the
flow from synthesis, and make's `-o` does not reach the sub-makes of the
checks. The
documents start at `doc/index.rst`, and the project's own checks are
described in `doc/checks.rst`. The block is one flat level, so there is no
separate flat-timing script: signoff's timing is the flat timing. Only the
verdict `SIGNOFF PASS` of the `signoff` command signs the block off.

## Closed and open

Closed:

- Layout and sign-off of the repaired RTL: run 23, `SIGNOFF PASS` with
  28 checks passed (`make signoff-checks RECORD=1` on d70e424), every
  project script passing and `make views-check` passing (0.40 ps at
  worst). Setup is met in every mode and corner (+10.5 ps at SS in func),
  hold in func, shift and capture at SS, TT and FF (+1.6 ps at FF), with
  no slew miss and 0 router markers; the committed views are its own
  (`make views-commit`, d70e424). The ECO's split step buffered the nets
  whose slew builds in the wire or behind a driver without a larger size
  (9 nets, 32 buffers, run 22), and the trim stage found no pin over
  320 ps at SS.
- Sign-off from an empty build folder: `SIGNOFF PASS` in run 17, with
  setup met in every mode and corner (+9.9 ps at SS in func), hold met in
  func, shift and capture at SS, TT and FF (+1.9 ps at FF), every project
  script passing and `make views-check` passing. The ECO reads the
  parasitics before the constraints, so that the port budgets count from
  the same reference as sign-off's, halves clock gates whose registers see
  too much clock slew, gives endpoints that hold repair leaves a delay cell
  of their own, and places a buffer at each output port whose driver
  stands more than 10 um away.
- A build repeats: runs 17 and 18, two clean clones of 6ac425b with one
  command line, agree in every digest, route entry, ECO and trim line, and
  in the final DEF, netlist and views byte for byte (`make repeat-check`,
  114 items, runs/17_repeat.rst). Earlier builds parted at the tree stage's
  `optimize_mirroring`, which gave a different result in each run inside the
  stage's own session and now runs in a session of its own; the routing
  stage itself repeated from one tree database (physical design document,
  section 8.2.2).
- No stage depends on a crash: every stage exits 0 or fails. Every crash
  seen came with jemalloc preloaded (pin access, and the exit after
  `write_db`); the flow runs under glibc, with the detailed route in a
  process of its own at 23.3 GB.
- Release 1.3: `signoff run --release` on run 17's build at 11acb67,
  `SIGNOFF PASS` with 29 passed, in 81 minutes beside other runs (release
  1.2 was run 16 at 5327e66, release 1.1 run 15).
- The hand-off timing models: every figure of `make views-check` within
  1 ps in runs 16 and 17. The func model's clock to output at sc0_rd_ready lay
  2.03 ps early in runs 14 and 15, through a 35 um wire from its port
  buffer, and lies 0.82 ps early with the buffer at the port (integration
  notes, section 6.3).
- The specification, interface, integration notes, constraints document and
  the review table (R1 to R16 fixed, R17 not adopted, S1 to S6 fixed in the
  specification, T1 to T3 and F1 fixed with their tests; F2 and A1 shown
  not to occur by bound checks of `tb/run.sh`).
- The RTL changes after the freeze, each with its reason in the
  specification's section 14.1: bank write data selected from flops at each
  bank, LANES other than 2 refused at elaboration (T1), line slots that free
  independently with a migration hold and spare per port (T2), four
  write-data entries per port (T3), and migration bursts that wait in their
  port for room in the hold or spare (F1). test=timing_review measures the
  held-returns case at 6 cycles (limit 6).
- The three repairs at the head, each with its testbench part, which fails
  on the RTL without the repair (runs/22_rtl_repairs.rst). Run 23's
  sign-off passes the bench, gate-level runs, equivalence, coverage and
  mutants checks on them. On 0183568,
  `make ci-bench` (sign-off's lock, design, bench, coverage and mutants
  checks) passes: 97.46% of lines and 98.56% of branches, 28 of 30
  mutants caught and 20 of 20 in control logic. One of the two survivors
  is new, the reset term of the enable of the erasure tables' stage-4
  clock gate in `ls_erasure` inverted. A random comparison of `ls_codec`
  with and without it over 3,000,000 cycles found no output that differed,
  and a clock-gate check of the erasure tables in `tb/run.sh` now catches
  it (verification document, sections 1.3 and 8).
- The testbench with the reset cases of the requirements. In run 17 the
  bench, gate-level runs, equivalence, coverage (97.39% of lines, 98.51% of
  branches) and mutants (29 of 30 caught) checks pass with the locked bench
  (equal to the lock's files). The APB read-data mutant is caught by the interface's rule that
  apb_prdata never carries a value other than zero, the last result or the
  read's own data, which the bench checks in every cycle. `tb/run.sh`, which
  `make ci` runs, adds checks bound into the design: the clock-gate
  enables of the codec pipelines, which catch the remaining mutant, and the
  discard and write-data checks of review findings A1 and F2. The release
  run on 5327e66 passed the bench, gate-level runs, coverage and mutants
  with the bench of e96374f, with the same figures.
- The clock tree's skew, insertion and slew: 70.8 ps of skew at SS, also
  for tclk over the registers of all three trees in shift and capture, a
  mean mclk arrival of 338.6 ps at the port-path registers at SS in func
  (330 to 350 ps), port-path registers within 24.5 ps of their mean and
  clock-pin slew of 55.2 ps at TT (run 23). The tree stage's first delay
  buffer at the root overshoots the gap that it closes (run 22: 354.0 ps),
  and the trim stage now swaps the trunk's cells to a faster flavour,
  delay buffers first, while that mean lies above 340 ps (physical design
  document, sections 5.1 and 8.1).
- V1 corner pairs (V1.S.2): the ECO's detailed route keeps its cuts 23 nm
  from the clock gates' own CLK cuts, and scripts/v1_pairs.tcl counts none
  over the whole die of runs 16, 17, 22 and 23 (physical design document, section
  8.5).
- The final stage's report reads its extraction before the constraints and
  agrees with sign-off on setup (run 23: +10.52 ps against sign-off's
  +10.5 ps). Its hold figure, +2.55 ps, lies 0.9 ps above sign-off's
  +1.6 ps at FF in run 23 (run 17: +1.88 ps against +1.88 ps); why is not
  established.
- The frozen outline, a 2.16 um space between the two SRAMs of each bank
  column, and 0 router markers.
- Stand-alone hand-off SDCs per mode and corner, Liberty models written one
  corner a session, the committed views held by the rebuilt check, and the
  hold-buffer report by class with its mode and corner (3.54% of the
  standard-cell area against 8%, run 23).
- The planned size corrected to the measured 90,300 logic cells, checked
  within 10% after synthesis.
- The Murphi models: a third model, of one port's read path, holds the line
  slots, the migration hold and spare, the room rule and the
  migration-first rule, and `make model` passes all three (sequencer
  document, section 10).

Open:

- Runs 22 and 23 are not repeated by a second build, no clean build of
  87d4e54 or a later commit has been run, and `signoff run --release` has
  not been run on run 23.
- Route entry: the flow's own target of +15 ps at SS before detailed
  routing was met in run 22 by 0.2 ps (+15.2 ps). Runs 17 and 18 gave
  +8.1 ps (run 16: +5.0 ps), after three different attempts (a 25 ps
  repair margin, threshold swaps at the entry, and useful skew on the
  capture registers, which gave -4.7 ps); there the mesh line clock-gate
  enables fed by the ms_wd_valid input lay under +25 ps, a port path that
  skew cannot move (physical design document, section 8.2.1). The ECO and
  trim stage carry the rest. The row stays in signoff/pending until the
  margin holds in more than one run.
- Hold at FF is met by +1.6 ps in run 23 (run 17: +1.9 ps). The ECO's full
  detailed route takes some of the repaired hold, and a hold repair after
  that route is not written.
- The buffers at far output ports cost those outputs time: sc0_rd_ready's
  clock to output was 806.3 ps at SS without derates in run 17's flat
  timing, about 37 ps inside its budget; it was not measured on run 23.
- Release 1.4 (area recovery): run 23, on the area-recovery flow, fills
  51.47% of the frozen core at the floorplan (taps included), within the
  requirements' 52% (release 1.3, run 17: 55.29%), and spends 687.8 um2 on
  hold cells, within the 749.7 um2 that the recovery may spend (physical
  design document, section 9.5). Its power in the TT workload is 91.7 mW
  (sign-off's power check), over the 87.3 mW of release 1.2 that the
  recovery may not exceed; where the rise comes from is not settled. Its RTL holds the three repairs, so
  its figures are not those of release 1.3's RTL. The release itself (a
  repeat build, `--release`) is deferred and open.
- Two mutants of sign-off's draw survive there, the RS(10,8) decoder's
  output gate enable and the erasure tables' stage-4 gate enable, which no
  port shows. The clock-gate checks of `tb/run.sh` catch both, but
  sign-off's bench may not reach inside the design (its design check,
  bench/inside), so they still count as survivors in sign-off's figure.
- The Murphi model of the pair path (sequencer document, section 10) had to
  assume that the partner-half capture register of `pair_buf` is free in
  time: a buffer write start registered in the cycle that a partner half is
  captured would leave the register busy one cycle too long for the
  codec's next partner half, which `pair_buf`'s own assertion forbids.
  Whether the scheduler can produce that sequence has not been tried in the
  RTL or the bench.
