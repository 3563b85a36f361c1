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
`signoff/dorab_ddc.limits.toml`. The block is signed off: run 16 (its record
is runs/16_clean_run.rst) gave `SIGNOFF PASS`, 28 checks passed, and every
one of the project's scripts and `make views-check` passed with it. Run 16
is `make signoff THREADS=8 ROUTE_THREADS=12 RECORD=1` from an empty build
folder in a clean clone of commit 11faf50. Its checks ran on a6c059f, which
adds this run's views and changes the bench, the CI steps and documents, but
no flow input. Every figure below comes from run 16. Release 1.2 is run 16:
`signoff run signoff/dorab_ddc.toml --release` on its build at commit
5327e66 gave `SIGNOFF PASS`, 29 passed, with the record check holding 20 of
20 figures within 2% of runs/signoff.csv, and the gate-level runs passing
with the bench of that commit. Release 1.1 was run 15 (the ECO and later
stages of run 14 again), and Release 1.0 was run 14.

Since release 1.2 the flow has changed so that a build repeats (commit
6ac425b, physical design document, section 8.2.2): the tree stage mirrors
cells in a session of its own, global and detailed routing run in two
processes, every stage runs under glibc's allocator and must exit 0, and
each step prints a digest line. Runs 17 and 18 are two clean builds of that
commit (runs/17_repeat.rst). The committed views are run 17's (776dc4a). At
this commit run 17's build is complete (setup +10.16 ps and hold +1.88 ps in
the flow's final report, 0 router markers), its checks have not yet run,
and run 18 has printed the same lines as run 17 up to its ECO's detailed
route. The table below still gives run 16, the signed-off release 1.2.

| Target                                   | Specification                             | Measured (run 16) |
|------------------------------------------|-------------------------------------------|--------------------------------------------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup slack >= 0                  | met: +9.5 ps at SS in func                 |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | met: +17.8 ps at SS, +12.6 TT, +0.6 FF (worst of the three modes) |
| Old-format read rate                     | >= 1.0 line per cycle                     | 1.0                                        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | 4.0                                        |
| Old-format read latency                  | <= 6 cycles                               | 5 in the workload, at most 6 with held returns (review F1, fixed) |
| Lockstep read latency                    | <= 14 cycles                              | 11                                         |
| Old-format write rate to one subchannel  | one line every two cycles (review T3)     | 0.500 lines a cycle                        |
| Cells                                    | planned 90,300 (requirements: about 50,000; limit 100,000) | 94,443 logic cells          |
| Die area                                 | <= 44,141 um2, outline frozen             | 44,140.3 um2                               |
| Starting utilization                     | 52% for the outline at RTL freeze         | 54.9% of the frozen core at the floorplan  |
| mclk skew (tclk in the test modes)       | <= 80 ps                                  | 68.0 ps at SS, 57.1 TT, 51.6 FF; tclk over all trees in shift and capture alike |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | 343.7 ps                                   |
| Port-path registers                      | within 25 ps of the mean, every corner    | 24.5 ps at SS, 21.1 TT, 20.3 FF            |
| Clock-pin slew at TT                     | <= 60 ps                                  | 55.0 ps                                    |
| Port budgets                             | half the period on every port in func     | passes (sdc, 34 of 34)                     |
| Electrical (slew, capacitance)           | within Liberty's and the SDC's limits     | met (19 of 19)                             |
| SLVT cells                               | <= 35% of cells                           | 1.45%                                      |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | 3.78%                                      |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | 0.54% on the worst rail                    |
| Power, workload at TT                    | no target                                 | 87.3 mW                                    |
| Scan                                     | 24 chains, every chain flushed            | 24 chains of 1,094 or 1,095, all flushed   |
| Routing                                  | no overflow, no router marker             | no overflow, 0 markers                     |
| DRC                                      | no class of error beyond a stock block's  | clean on the 93 sampled windows; no V1.S.2 pair over the whole die by the project's count |
| LVS                                      | connections traced                        | passes                                     |
| RTL against netlist                      | proved, or held by random runs            | passes                                     |
| Coverage and mutants                     | 90% of lines and branches; every mutant caught or explained | 97.39% and 98.51%; 29 of 30 mutants caught; the survivor is caught by the clock-gate checks of `tb/run.sh` |
| Hand-off timing models                   | within 1 ps of flat timing (own check, `make views-check`) | 0.82 ps at worst (func, sc0_rd_ready clock to output) |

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

In run 16 the stages of `make signoff` took about 2 hours 35 minutes on 8
threads (12 for detailed routing): 5 minutes of synthesis, 12 of placement,
17 for the tree, 53 for routing, 44 for the ECO (its repair, then a full
detailed route), 8 for the trim stage with its extraction, 7 for the final
database and GDS, and 8 for the views. The checks then took 71 minutes, so
a whole run takes about 3 hours 45 minutes. Peak memory is about 26 GB, in
the ECO, and the checks take about 20 GB, so the two must not run side by
side on a 48 GB machine.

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

- Sign-off from an empty build folder: `SIGNOFF PASS` in run 16, with
  setup met in every mode and corner (+9.5 ps at SS in func), hold met in
  func, shift and capture at SS, TT and FF (+0.6 ps at FF), every project
  script passing and `make views-check` passing. The ECO reads the
  parasitics before the constraints, so that the port budgets count from
  the same reference as sign-off's, halves clock gates whose registers see
  too much clock slew, gives endpoints that hold repair leaves a delay cell
  of their own, and places a buffer at each output port whose driver
  stands more than 10 um away.
- Release 1.2: `signoff run --release` on run 16's build at 5327e66,
  `SIGNOFF PASS` with 29 passed (Release 1.1 was run 15).
- The hand-off timing models: every figure of `make views-check` within
  1 ps in run 16. The func model's clock to output at sc0_rd_ready lay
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
- The testbench with the reset cases of the requirements. In run 16 the
  bench, gate-level runs, equivalence, coverage (97.39% of lines, 98.51% of
  branches) and mutants (29 of 30 caught) checks pass with the bench of
  a6c059f. The APB read-data mutant is caught by the interface's rule that
  apb_prdata never carries a value other than zero, the last result or the
  read's own data, which the bench checks in every cycle. `tb/run.sh`, which
  `make ci` runs, adds checks bound into the design: the clock-gate
  enables of the codec pipelines, which catch the remaining mutant, and the
  discard and write-data checks of review findings A1 and F2. The release
  run on 5327e66 passed the bench, gate-level runs, coverage and mutants
  with the bench of e96374f, with the same figures.
- The clock tree: skew of 68.0 ps at SS, also for tclk over the registers
  of all three trees in shift and capture, a mean port-register arrival of
  343.7 ps, port-path registers within 24.5 ps and clock-pin slew of
  55.0 ps at TT (run 16).
- V1 corner pairs (V1.S.2): the ECO's detailed route keeps its cuts 23 nm
  from the clock gates' own CLK cuts, and scripts/v1_pairs.tcl counts none
  over the whole die of run 16 (physical design document, section 8.5).
- The final stage's report reads its extraction before the constraints and
  agrees with sign-off (run 16: setup +10.50 ps against sign-off's +9.52
  ps, hold +0.58 ps).
- The frozen outline, a 2.16 um space between the two SRAMs of each bank
  column, and 0 router markers.
- Stand-alone hand-off SDCs per mode and corner, Liberty models written one
  corner a session, the committed views held by the rebuilt check, and the
  hold-buffer report by class with its mode and corner (3.78% of the
  standard-cell area against 8%).
- The planned size corrected to the measured 90,300 logic cells, checked
  within 10% after synthesis.
- The Murphi models: a third model, of one port's read path, holds the line
  slots, the migration hold and spare, the room rule and the
  migration-first rule, and `make model` passes all three (sequencer
  document, section 10).

Open:

- Route entry: +5.0 ps at SS in run 16 against the flow's own target of
  +15 ps, after three different attempts (a 25 ps repair margin, threshold
  swaps at the entry, and useful skew on the capture registers, which gave
  -4.7 ps). Only the mesh line clock-gate enables fed by the ms_wd_valid
  input lie under +25 ps at the entry, a port path that skew cannot move
  (physical design document, section 8.2.1); an RTL or placement change
  would be needed. The ECO and trim stage carry the rest; in
  signoff/pending.
- Hold at FF is met by only +0.6 ps (run 15: +1.1 ps). The ECO's full
  detailed route takes 4 to 7 ps of the repaired hold, and a hold repair
  after that route is not yet written.
- The buffers at far output ports cost those outputs time: sc0_rd_ready's
  clock to output rose by 55 ps, to 804.9 ps at SS without derates, and
  keeps 38 ps of its budget.
- One mutant of sign-off's draw survives there, the RS(10,8) decoder's
  output gate enable, which no port shows. The clock-gate checks of
  `tb/run.sh` catch it, but sign-off's bench may not reach inside the
  design (its design check, bench/inside), so it still counts as a
  survivor in sign-off's figure.
- Repeatable rebuild (release 1.3): runs 17 and 18 agree in every line
  printed so far, through the detailed route; the comparison of the two
  whole builds (`make repeat-check`), run 17's checks and `signoff run
  --release` on it are still to run. The difference between earlier runs
  came from the tree stage's mirroring, not from routing, and every crash
  came with jemalloc, which the flow no longer preloads (physical design
  document, section 8.2.2).
- The Murphi model of the pair path (sequencer document, section 10) had to
  assume that the partner-half capture register of `pair_buf` is free in
  time: a buffer write start registered in the cycle that a partner half is
  captured would leave the register busy one cycle too long for the
  codec's next partner half, which `pair_buf`'s own assertion forbids.
  Whether the scheduler can produce that sequence has not been tried in the
  RTL or the bench.
