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
`signoff/dorab_ddc.limits.toml`. The block is not signed off. The figures
below come from run 10 (its record in runs/ is titled "10 make signoff from
a clean checkout, second run"), the second `make signoff` from a clean
checkout: commit eb0eac5 built every stage through extraction without a
stop, the ECO stage then stopped (signal 11, DRT-1231 twice and a script
error, at commits
eb0eac5 to 30b6929), and the checkout at 30b6929, which differs only in the
ECO's rule and script, finished the routed database without it (`ECO=0`) to
GDS, the views and every check. Run 09's figures are in its record. Commits
after 30b6929 have not had a whole run.

| Target                                   | Specification                             | Measured (run 10)                          |
|------------------------------------------|-------------------------------------------|--------------------------------------------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup slack >= 0                  | -55.4 ps, 532 endpoints, no ECO (open)     |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | -13.2 ps at FF, 4 endpoints (open)         |
| Old-format read rate                     | >= 1.0 line per cycle                     | 1.0                                        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | 4.0                                        |
| Old-format read latency                  | <= 6 cycles                               | 5                                          |
| Lockstep read latency                    | <= 14 cycles                              | 11                                         |
| Cells                                    | about 50,000 (limit 100,000)              | 90,292 logic cells (open against the plan) |
| Starting utilization                     | 52%                                       | 52.1% at the floorplan, 57.5% final        |
| mclk skew                                | <= 80 ps                                  | 117.5 ps at SS (open)                      |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | 350.0 ps                                   |
| Port-path registers                      | within 25 ps of the mean, every corner    | 86.9 ps at SS, one register (open)         |
| Clock-pin slew at TT                     | <= 60 ps                                  | 73.0 ps; 18 pins in signoff (open)         |
| Port budgets                             | half the period on every port in func     | passes (sdc, 34 of 34)                     |
| SLVT cells                               | <= 35% of cells                           | 3.07%                                      |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | 3.46%                                      |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | 0.59%                                      |
| Scan                                     | 24 chains, every chain flushed            | 24 chains of 968 or 969, all flushed       |
| Routing                                  | no overflow, no router marker             | no overflow; 4 markers at SRAM pins (open) |
| DRC                                      | no class of error beyond a stock block's  | none on the 93 sampled windows             |
| LVS                                      | connections traced                        | passes                                     |
| RTL against netlist                      | proved, or held by random runs            | passes (531 of 71,736 points by random runs) |
| Coverage                                 | 90% of lines and branches                 | 97.3% of lines, 98.4% of branches          |

The sign-off verdict of run 10 was `SIGNOFF FAIL`: 21 checks passed, rtl
and drc failed only because their pending rows had nothing left to cover
(the rows are removed), and routing, slack, clocks, electrical and record
stayed open on their pending rows. The electrical check found 168 pins over
the slew limit at SS, worst 363 ps at a bank write-data register.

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
    make gds views      # ECO, final database, GDS and the hand-off views
    make signoff        # everything from an empty build folder, then every check
    make signoff-checks # the sign-off command and the own scripts on a built folder
                        # (RECORD=1 on either also writes runs/signoff.csv)
    make picture-final  # runs/layout.png style picture of the final design
    make model          # the Murphi models, outside CI
    make bench          # every testbench run, outside signoff

`make signoff` takes about three and a half hours on 8 threads: in run 10,
101 minutes through extraction, 11 minutes for the final database, GDS and
views, and 73 minutes of checks, with the ECO's time on top (its repair, then
a full detailed route of about 40 minutes at 12 threads). `ECO=0` finishes the routed database
without the ECO; pass it to every later make command on such a build (`make
picture-final ECO=0` too), or make runs the ECO again. The documents start
at `doc/index.rst`, and the project's own checks are described in
`doc/checks.rst`. The block is one flat level, so there is no separate
flat-timing script: signoff's timing is the flat timing. Only the verdict
`SIGNOFF PASS` of the `signoff` command signs the block off.

## Closed and open

Closed:

- The specification, interface, integration notes and the review table
  (R1 to R16 fixed, R17 not adopted, S1 to S6 fixed in the specification).
- The Murphi models of the ordering protocol, which pass (`make model`).
- The reference model and its vectors, whose self-tests pass.
- The top-level testbench, whose runs all pass, with mutants (27 of 30 over
  all modules, 20 of 20 in control logic) and coverage (97.3% of lines,
  98.4% of branches) in CI.
- The full-size RTL with LANES = 2, and the RTL freeze: the RTL is frozen at
  the version of run 09 (specification, section 14.1), and a later change
  needs a reason from a report, a review or a failing test.
- The whole flow to GDS and the hand-off views with the project's scripts
  for the clock tree, hold buffers, SLVT share, scan flush, four-state reset
  and floorplan.
- In run 10: rtl against the RTL (which failed in run 09), sdc (the scan-port
  budgets, which failed in run 09), DRC on the sampled windows, LVS, IR drop,
  power, crossings, equivalence, gate-level simulation, mutants, hold-buffer
  share and SLVT share.

Open, each in signoff/pending with its figure:

- One `make signoff` from a clean checkout that runs through without a
  stop. Run 10 ran through extraction and stopped in the ECO stage; run 09
  stopped at the router's exit and in the ECO.
- The ECO stage. Its repair works (run 10: setup -55.4 to -17.4 ps, hold
  met with 65 buffers), but its detailed route stopped on DRT-1231 at a
  flop beside the cells it placed. Commit 3dcc73f keeps a free site beside
  each new or resized cell, but on run 10's routed database the router
  still stopped on DRT-1231 at the same pin, and its retry at another
  flop's scan-in pin, so the cause is not the placement of the new cells.
- Setup (-55.4 ps, 532 endpoints) and hold (-13.2 ps) at sign-off, without
  the ECO. The worst paths end at the bank write data.
- 168 pins over the slew limit at SS in run 10, 164 of them test-enable
  pins on scan_en nets, which repair at global route held constant. Commit 87e57e0 repairs them there;
  on run 10's tree it buffered 29 nets, not yet judged after extraction.
- mclk skew (117.5 ps), one port-path register 86.9 ps from the mean on a
  late leaf of the free-register tree, and 18 clock pins over 60 ps at TT.
- 4 router markers at the lowest pin of the four upper SRAMs. Mirroring
  those SRAMs was tried to the clock tree (run 10's record) and is not in
  the flow.
- runs/signoff.csv has no row, because no run was repeated with
  `--record`.
- The block has 90,292 logic cells against the planned 50,000.
- The review of the timing changes (Dorab-DDC design review, section 3)
  found three open faults: an old-format read can take about 9 cycles during
  a migration when its line slot waits behind a migration half (T2),
  LANES = 3 is no longer safe (T1), and direct writes to one subchannel run
  at one in three cycles (T3). T2 and T3 are reasons for RTL changes after
  the freeze.
