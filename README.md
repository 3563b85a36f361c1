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
`signoff/dorab_ddc.limits.toml`. The block is signed off: run 15 (its record
is runs/15_v1_keepouts.rst) gave `SIGNOFF PASS`, 28 checks passed, and every
one of the project's scripts passed with it. Run 15 is the ECO and every
later stage of `make signoff THREADS=8 ROUTE_THREADS=12 RECORD=1` on a clean
clone of commit 19a5be0, restarted from run 14's routed database, whose
inputs that commit leaves unchanged; the checks ran on 4d52489, which adds
this run's views and the clock report's test-clock skew. Every figure below
comes from run 15. Release 1.1 is run 15: `signoff run
signoff/dorab_ddc.toml --release` on its build gave `SIGNOFF PASS`, 29
passed, with the record check holding 20 of 20 figures within 2% of
runs/signoff.csv. Release 1.0 was run 14, `make signoff` from a clean
checkout of b5227ef (with 0547870 pulled before its ECO), which had the
same timing figures and one V1 corner pair over the whole die.

| Target                                   | Specification                             | Measured (run 15) |
|------------------------------------------|-------------------------------------------|--------------------------------------------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup slack >= 0                  | met: +10.2 ps at SS in func                |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | met: +10.5 ps at SS, +9.8 TT, +1.1 FF (worst of the three modes) |
| Old-format read rate                     | >= 1.0 line per cycle                     | 1.0                                        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | 4.0                                        |
| Old-format read latency                  | <= 6 cycles                               | 5 in the workload, at most 6 with held returns (review F1, fixed) |
| Lockstep read latency                    | <= 14 cycles                              | 11                                         |
| Old-format write rate to one subchannel  | one line every two cycles (review T3)     | 0.500 lines a cycle                        |
| Cells                                    | planned 90,300 (requirements: about 50,000; limit 100,000) | 94,443 logic cells          |
| Die area                                 | <= 44,141 um2, outline frozen             | 44,140.3 um2                               |
| Starting utilization                     | 52% for the outline at RTL freeze         | 54.9% of the frozen core at the floorplan  |
| mclk skew (tclk in the test modes)       | <= 80 ps                                  | 64.8 ps at SS, 55.8 TT, 50.8 FF; tclk over all trees in shift and capture alike |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | 343.0 ps                                   |
| Port-path registers                      | within 25 ps of the mean, every corner    | 24.0 ps at SS, 22.3 TT, 21.4 FF            |
| Clock-pin slew at TT                     | <= 60 ps                                  | 58.2 ps                                    |
| Port budgets                             | half the period on every port in func     | passes (sdc, 34 of 34)                     |
| Electrical (slew, capacitance)           | within Liberty's and the SDC's limits     | met (19 of 19)                             |
| SLVT cells                               | <= 35% of cells                           | 1.56%                                      |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | 3.78%                                      |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | 0.54% on the worst rail                    |
| Power, workload at TT                    | no target                                 | 87.3 mW                                    |
| Scan                                     | 24 chains, every chain flushed            | 24 chains of 1,094 or 1,095, all flushed   |
| Routing                                  | no overflow, no router marker             | no overflow, 0 markers                     |
| DRC                                      | no class of error beyond a stock block's  | clean on the 93 sampled windows; no V1.S.2 pair over the whole die by the project's count |
| LVS                                      | connections traced                        | passes                                     |
| RTL against netlist                      | proved, or held by random runs            | passes                                     |
| Coverage and mutants                     | 90% of lines and branches; every mutant caught or explained | 97.39% and 98.51%; 29 of 30 mutants caught, one survivor explained (bench of commit f7bbc06) |

## Tools

- `signoff`, required: it judges every check and gives the verdict
- OpenROAD and OpenSTA
- Yosys
- Verilator
- Icarus Verilog
- rumur, for the Murphi models
- KLayout
- jemalloc (Debian package libjemalloc2), preloaded by the routing stages,
  because with glibc's allocator the detailed router passed 35 GB halfway
  through its first pass
- Python 3

## Use

    make ci             # the checks that run on every landing (the test command)
    make place          # synthesis, floorplan, scan, timed placement in build/flow
    make cts            # clock trees and hold repair
    make route          # global and detailed routing
    make gds views      # ECO, trim stage, final database, GDS and the hand-off views
    make views-check    # the views' SDCs and models against the flat timing, at SS
    make views-commit   # copies the built LEF, Liberty and SDC views into views/
    make hold-report    # hold buffers and delay cells by class, with the mode and corner
    make signoff        # everything from an empty build folder, then every check
    make signoff-checks # the sign-off command and the own scripts on a built folder
                        # (RECORD=1 on either also writes runs/signoff.csv)
    make check-lanes    # LANES = 3 must be refused at elaboration
    make picture-final  # runs/layout.png style picture of the final design
    make model          # the Murphi models, outside CI
    make bench          # every testbench run, outside signoff

In run 14 the stages of `make signoff` took about 2 hours 20 minutes on 8
threads (12 for detailed routing): 5 minutes of synthesis, 12 of placement,
16 for the tree, 47 for routing, 37 for the ECO (its repair, then a full
detailed route), 10 for the trim stage with its extraction, 6 for the final
database and GDS, and 9 for the views. The checks then took 67 minutes, so
a whole run takes about 3 hours 30 minutes. Run 15's stages from the ECO on
took the same times, and its checks 68 minutes. Peak memory is about 26 GB,
in the ECO, and the checks take about 20 GB, so the two must not run side
by side on a 48 GB machine.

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

- Release 1.1: `signoff run --release` on run 15's build, `SIGNOFF PASS`
  with 29 passed.
- Sign-off: `SIGNOFF PASS` in run 15, as in run 14, with setup met in every
  mode and corner (+10.2 ps at SS in func), hold met in func, shift and
  capture at SS, TT and FF (+1.1 ps at FF), and every project script
  passing. The ECO reads the parasitics before the
  constraints, so that the port budgets count from the same reference as
  sign-off's, halves clock gates whose registers see too much clock slew,
  and gives endpoints that hold repair leaves a delay cell of their own.
- The specification, interface, integration notes, constraints document and
  the review table (R1 to R16 fixed, R17 not adopted, S1 to S6 fixed in the
  specification, T1 to T3 and F1 fixed with their tests).
- The RTL changes after the freeze, each with its reason in the
  specification's section 14.1: bank write data selected from flops at each
  bank, LANES other than 2 refused at elaboration (T1), line slots that free
  independently with a migration hold and spare per port (T2), four
  write-data entries per port (T3), and migration bursts that wait in their
  port for room in the hold or spare (F1). test=timing_review measures the
  held-returns case at 6 cycles (limit 6).
- The testbench with the reset cases of the requirements. On the RTL of run
  14 the bench, gate-level runs and equivalence pass. With the bench of
  commit f7bbc06 the bench, coverage and mutants checks pass (97.39% of
  lines, 98.51% of branches; 29 of 30 mutants caught, with one survivor
  listed below), and its gate-level runs have not been repeated.
- The clock tree: skew of 64.8 ps at SS, also for tclk over the registers
  of all three trees in shift and capture, a mean port-register arrival of
  343.0 ps, port-path registers within 24.0 ps and clock-pin slew of
  58.2 ps at TT (run 15).
- V1 corner pairs (V1.S.2): the ECO's detailed route keeps its cuts 23 nm
  from the clock gates' own CLK cuts, and scripts/v1_pairs.tcl counts none
  over the whole die of run 15 (physical design document, section 8.5).
- The final stage's report reads its extraction before the constraints and
  agrees with sign-off (run 15: setup +10.37 ps, hold +1.05 ps).
- The frozen outline, a 2.16 um space between the two SRAMs of each bank
  column, and 0 router markers.
- Stand-alone hand-off SDCs per mode and corner, Liberty models written one
  corner a session, the committed views held by the rebuilt check, and the
  hold-buffer report by class with its mode and corner (3.78% of the
  standard-cell area against 8%).
- The planned size corrected to the measured 90,300 logic cells, checked
  within 10% after synthesis.

Open:

- `make views-check` fails on one figure of runs 14 and 15: the func
  model's latest clock to output (sc0_rd_ready) is 2.03 ps earlier than
  flat timing, against a tolerance of 1 ps. Every other figure of the three
  modes lies within 0.35 ps. The difference lies in the port's 1.2 kOhm
  output wire, of whose delay the model carries about half; 98 of the
  1,317 output buffers stand more than 20 um from their ports. The
  integration notes (section 6.3) ask for 2 ps of allowance; in
  signoff/pending.
- Route entry: +4.5 ps at SS against the flow's own target of +15 ps after
  two different attempts (run 12 repair margin, run 13 threshold swaps,
  which do not move its worst path, a clock-gate enable fed by the
  ms_wd_valid input). Five groups of paths share the shortfall, none
  dominant (physical design document, section 8.2). The trim stage after
  the ECO carries what the entry lacks; in signoff/pending.
- Hold at FF is met by only +1.1 ps. The ECO's full detailed route takes
  4 to 7 ps of the repaired hold: an ECO that repairs to 10 ps in place of
  5 ps gave +2.6 ps at FF with 907 hold buffers in place of 166 (run 15's
  record), and was not adopted. A hold repair after that route is not yet
  written.
- One mutant survivor: the RS(10,8) decoder's output gate enable, which no
  port of the block can see. The clock-gate checks that `tb/run.sh` binds
  into the codec modules catch it, and so does the RS(10,8) unit bench, but
  the sign-off's bench may not reach inside the design (verification
  document, section 8).
- Review findings F2 and A1 are not shown by their tests, whose limits the
  verification document gives. The Murphi models do not contain the pair
  buffer's migration-first rule, hold, spare and the migration room rule.
