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
below come from run 09 (runs/09_clean_signoff.rst), the first `make signoff`
from a clean checkout: commit 443da42 built through detailed routing, and
commit 12b2bb8, which keeps a routed database after OpenROAD's crash at
exit, took it on to GDS, the views and every check. The ECO stage crashed
in that run, so the routed database was finished without it (`ECO=0`).
Commits after 12b2bb8 fix the faults that run 09 found, and have not yet had
a whole run.

| Target                                   | Specification                             | Measured (run 09)                          |
|------------------------------------------|-------------------------------------------|--------------------------------------------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup slack >= 0                  | -37.8 ps, 204 endpoints (open)             |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | -6.4 ps at FF, 7 SRAM inputs (open)        |
| Old-format read rate                     | >= 1.0 line per cycle                     | 1.0                                        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | 4.0                                        |
| Old-format read latency                  | <= 6 cycles                               | 5                                          |
| Lockstep read latency                    | <= 14 cycles                              | 11                                         |
| Cells                                    | about 50,000 (limit 100,000)              | 90,541 logic cells, signoff count (open)   |
| Starting utilization                     | 52%                                       | 52.1% at the floorplan, 57.5% final        |
| mclk skew                                | <= 80 ps                                  | 110.6 ps at SS (open)                      |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | 349.5 ps                                   |
| Port-path registers                      | within 25 ps of the mean, every corner    | 71.3 ps at SS, one register (open)         |
| Clock-pin slew at TT                     | <= 60 ps                                  | 75.5 ps, 6 pins (open)                     |
| Port budgets                             | half the period on every port in func     | scan ports at 0 ps (failed; fixed since)   |
| SLVT cells                               | <= 35% of cells                           | 3.34%                                      |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | 3.52%                                      |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | 0.88%                                      |
| Scan                                     | 24 chains, every chain flushed            | 24 chains of 969 or 970, all flushed       |
| Routing                                  | no overflow, no router marker             | no overflow; 4 markers at SRAM pins (open) |
| DRC                                      | no class of error beyond a stock block's  | 1 V1.S.2 marker (open)                     |
| LVS                                      | connections traced                        | passes                                     |
| RTL against netlist                      | proved, or held by random runs            | 4,613 registers differ (open; fixed since) |
| Coverage                                 | 90% of lines and branches                 | 97.3% of lines, 98.4% of branches          |

The sign-off verdict of run 09 was `SIGNOFF FAIL`: 19 checks passed, lvs
failed only on its stale pending row, sdc failed on the scan ports' budgets,
and rtl, routing, drc, slack, clocks, electrical and record stayed open on
their pending rows. The electrical check found 49 pins over the slew limit
at SS, worst 428 ps at the test enable of clock-gate clones.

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
    make picture-final  # runs/layout.png style picture of the final design
    make model          # the Murphi models, outside CI
    make bench          # every testbench run, outside signoff

`make signoff` takes about four hours on 8 threads (run 09). `ECO=0`
finishes the routed database without the ECO. The documents start at
`doc/index.rst`, and the project's own checks are described in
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
- The whole flow to GDS and the hand-off views, and `make signoff` from a
  clean checkout (run 09), with the project's scripts for the clock tree,
  hold buffers, SLVT share, scan flush, four-state reset and floorplan.
- LVS, IR drop, power, crossings, equivalence to the synthesized netlist,
  gate-level simulation, hold-buffer share and SLVT share pass in run 09.

Open, each in signoff/pending with its figure:

- Setup (-37.8 ps) and hold (-6.4 ps) at sign-off, because the ECO crashed
  in run 09. Without threshold swaps it now runs, and on run 09's routed
  database it cleared hold and left setup at -27.6 ps (79 endpoints) in
  signoff's slack check, a trial outside the run. The worst paths are
  fanouts to the bank write data through RVT buffers.
- mclk skew (110.6 ps), one port-path register 71.3 ps from the mean on a
  slow leaf of the free-register tree, 6 clock pins over 60 ps at TT, and
  49 test-enable pins over the slew limit at SS.
- 4 router markers at SRAM pins and 1 DRC marker.
- The rtl check (4,613 registers differ in run 09). Synthesis now maps
  register arrays to flops first, which passed rtl on the synthesized,
  scan and placed databases but not yet on a final one.
- The sdc failure of run 09 (scan ports at 0 ps in func): the budgets are
  455 ps again and the chains end at the north edge, checked to placement
  and the clock tree, not yet to sign-off.
- runs/signoff.csv has no row, because run 09 was not repeated with
  `--record`.
- The block has 90,541 logic cells against the planned 50,000.
- The review of the timing changes (doc/design_review.rst, section 3) found
  three open faults: an old-format read can take about 9 cycles during a
  migration when its line slot waits behind a migration half (T2), LANES = 3
  is no longer safe (T1), and direct writes to one subchannel run at one in
  three cycles (T3). T2 and T3 are reasons for RTL changes after the freeze.
