# Dorab-DDC

Dorab-DDC is the double-device data correction engine of one DDR5-8800
channel of a server processor's memory controller. It sits between the
channel's two subchannel controllers and its mesh stop, on a 1.1 GHz memory
clock in ASAP7. In normal operation each 40-bit subchannel is corrected on its
own by RS(10,8). After a device fails, firmware starts a migration that
rewrites the channel, pair by pair, as lockstep RS(20,16) codewords across
both subchannels, which correct the failed device plus one more, while mesh
traffic continues. The block is one flat level, `dorab_ddc`, of about 50,000
cells and eight 256x64 SRAMs.

![Layout of dorab_ddc](runs/layout.png)

## Targets and results

The targets come from the requirements and the specification's limits in
`signoff/dorab_ddc.limits.toml`. No synthesis, layout or sign-off run has been
made yet.

| Target                                   | Specification                             | Measured         | Run | Commit |
|------------------------------------------|-------------------------------------------|------------------|-----|--------|
| mclk period, SS 0.63 V 100 C, 5% OCV     | 909 ps, setup and hold slack >= 0         | not yet measured |     |        |
| Hold, SS, TT and FF                      | clean in func, shift and capture          | not yet measured |     |        |
| Old-format read rate                     | >= 1.0 line per cycle                     | not yet measured |     |        |
| Lockstep decode rate                     | <= 4.0 cycles per lockstep codeword       | not yet measured |     |        |
| Old-format read latency                  | <= 6 cycles                               | not yet measured |     |        |
| Lockstep read latency                    | <= 14 cycles                              | not yet measured |     |        |
| Cells                                    | about 50,000 (limit 100,000)              | not yet measured |     |        |
| Starting utilization                     | 52%                                       | not yet measured |     |        |
| mclk skew                                | <= 80 ps                                  | not yet measured |     |        |
| mclk arrival at port registers, SS       | 330 to 350 ps                             | not yet measured |     |        |
| Port-path registers                      | within 25 ps of the mean, every corner    | not yet measured |     |        |
| Port budgets                             | west 365 ps, east 455 ps, APB 5 ns        | not yet measured |     |        |
| SLVT cells                               | <= 35% of cells                           | not yet measured |     |        |
| Hold buffers and delay cells             | <= 8% of standard-cell area               | not yet measured |     |        |
| Static IR drop, 3 mW per SRAM            | <= 3% per rail                            | not yet measured |     |        |
| Scan                                     | 24 chains, every chain flushed            | not yet measured |     |        |
| DRC and LVS                              | no class of error beyond a stock block's  | not yet measured |     |        |

Figures that rest on the SRAM's typical-corner view will be marked as
estimates.

## Tools

- `signoff`, required: it judges every check and gives the verdict
- OpenROAD and OpenSTA
- Yosys
- Verilator
- Icarus Verilog
- rumur, for the Murphi models
- KLayout
- Python 3

## Use

    make ci         # the checks that run on every landing
    make model      # the Murphi models, outside CI
    make signoff    # every level from a clean checkout to GDS, then sign-off

The documents start at `doc/index.rst`.

## Closed and open

Closed: the plan's review (R1 to R16 fixed, R17 not adopted) and the second
review's cases S1 to S6, each with a rule in the specification, and the
reference model, whose self-tests pass.

Open: the RTL, the testbench and the physical flow are in progress, and
every measured figure above is open. The block is not signed off.
