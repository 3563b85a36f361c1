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
below come from run 11 (its record in runs/ is titled "11 make signoff from
a clean checkout, run through"): `make signoff THREADS=8 ROUTE_THREADS=12
RECORD=1` from a clean checkout of commit bd9142d, which ran from synthesis
through the ECO, GDS, the views and every check without a stop. The
commits after bd9142d change only records and documents. Earlier runs'
figures are in their records.

| Target                                   | Specification                             | Measured (run 11)                          |
|------------------------------------------|-------------------------------------------|--------------------------------------------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup slack >= 0                  | -29.0 ps, 126 endpoints (open)             |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | met, +2.8 ps at FF                         |
| Old-format read rate                     | >= 1.0 line per cycle                     | 1.0                                        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | 4.0                                        |
| Old-format read latency                  | <= 6 cycles                               | 5                                          |
| Lockstep read latency                    | <= 14 cycles                              | 11                                         |
| Cells                                    | about 50,000 (limit 100,000)              | 90,292 logic cells (open against the plan) |
| Starting utilization                     | 52%                                       | 52.1% at the floorplan, 58% final          |
| mclk skew                                | <= 80 ps                                  | 112.2 ps at SS (open)                      |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | 349.8 ps                                   |
| Port-path registers                      | within 25 ps of the mean, every corner    | 82.6 ps at SS, one register (open)         |
| Clock-pin slew at TT                     | <= 60 ps                                  | 54.7 ps                                    |
| Port budgets                             | half the period on every port in func     | passes (sdc, 34 of 34)                     |
| Electrical (slew, capacitance)           | within Liberty's and the SDC's limits     | passes, worst slew 315.4 ps against 320    |
| SLVT cells                               | <= 35% of cells                           | 3.04%                                      |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | 3.48%                                      |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | 0.59%                                      |
| Power, workload at TT                    | no target                                 | 82.7 mW                                    |
| Scan                                     | 24 chains, every chain flushed            | 24 chains of 968 or 969, all flushed       |
| Routing                                  | no overflow, no router marker             | no overflow; 4 markers at SRAM pins (open) |
| DRC                                      | no class of error beyond a stock block's  | none on the 93 sampled windows             |
| LVS                                      | connections traced                        | passes                                     |
| RTL against netlist                      | proved, or held by random runs            | passes (525 of 71,736 points by random runs) |
| Coverage                                 | 90% of lines and branches                 | 97.3% of lines, 98.4% of branches          |

The sign-off verdict of run 11 was `SIGNOFF FAIL`: 23 checks passed,
electrical and record failed only because their pending rows had nothing
left to cover (the rows are removed; `runs/signoff.csv` holds the figures
that the run recorded), and routing, slack and clocks stayed open on their
pending rows.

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

`make signoff` took 225 minutes in run 11 on 8 threads (12 for detailed
routing): 94 minutes through extraction, 51 for the ECO (its repair, then a
full detailed route), 13 for the final database, GDS and views, and 66 for
the checks. Its peak memory is about 25 GB, in the ECO. `ECO=0` finishes
the routed database without the ECO; pass it to every later make command on
such a build (`make picture-final ECO=0` too), or make runs the ECO again.
The documents start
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
  and floorplan, and the ECO as a scripted stage on the routed database.
- One `make signoff` from a clean checkout that ran through without a stop
  (run 11, commit bd9142d, 225 minutes on 8 threads), with GDS, the views
  and a sign-off report in every mode and corner. Its figures are recorded
  in `runs/signoff.csv`.
- In run 11: hold in every mode and corner, electrical (the 168 slew misses
  of run 10 are repaired), clock-pin slew at TT, rtl, sdc (the scan-port
  budgets), DRC on the sampled windows, LVS, IR drop, power, crossings,
  equivalence, gate-level simulation, mutants, hold-buffer share and SLVT
  share.

Open, each in signoff/pending with its figure:

- Setup at SS in func: -29.0 ps, 126 endpoints, 1.056 ns in all (run 11).
  The worst paths end at the bank write data, from the mesh port's state
  register and the ports' heads. The ECO's repair reached -17.6 ps on the
  old wires; its full detailed route then cost about 11 ps.
- mclk skew 112.2 ps at SS against 80, and one port-path register
  (`g_port[0].u_port.skid_valid_q`) 82.6 ps from the port-register mean
  against 25, on a late leaf of the free-register tree.
- 4 router markers (M4 spacing) at the lowest pin of the four upper SRAMs,
  against the lower SRAM's obstruction. A 2.16 um space between the SRAMs
  of a column was tried to global route (run 11's record), not yet to the
  end of routing, and is not in the flow; mirroring the upper SRAMs was
  tried in run 10's record.
- The block has 90,292 logic cells against the planned 50,000.
- The review of the timing changes (Dorab-DDC design review, section 3)
  found three open faults: an old-format read can take about 9 cycles during
  a migration when its line slot waits behind a migration half (T2),
  LANES = 3 is no longer safe (T1), and direct writes to one subchannel run
  at one in three cycles (T3). T2 and T3 are reasons for RTL changes after
  the freeze.
