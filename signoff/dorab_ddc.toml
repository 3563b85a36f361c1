# ------------------------------------------------------------------------------
# dorab_ddc.toml    Sign-off configuration of dorab_ddc
# ------------------------------------------------------------------------------

include = "signoff/dorab_ddc.limits.toml"
design  = "design.json"

# The constraint audit of func at SS runs single-threaded for over an hour on
# this design (run 22: 1,639 of 2,601 ports after 60 minutes at patience 3).
patience = 6

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros and test logic
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 24 chains after the floorplan, and the RTL ties scan_out low"

# APB registers are 32-bit words: the interface gives bits 1:0 of
# apb_paddr as ignored, so nothing reads them.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte address bits 1:0 are ignored by the word-wide register file"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Handshake bits, the mclk reset state and the interrupt
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_q", "u_apb_bridge.ack_q", "u_apb_bridge.m_ready_q", "u_regs.irq_q"]
reason = "four-phase request and acknowledge, the mclk side's ready state and the interrupt, each through a two-flop synchronizer"

# The APB reset's asynchronous output forces the request low
[[crossing]]
scheme = "reset"
from   = ["u_prst_sync.rst_async_q[1]"]
to     = ["u_apb_bridge.u_req_sync.meta_q"]
modes  = ["func"]
reason = "prst_n forces the APB request low as it asserts, and the mclk side sees the fall through the request synchronizer"

# Buses held by the handshake
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.addr_hold_q", "u_apb_bridge.wdata_hold_q", "u_apb_bridge.write_hold_q",
          "u_apb_bridge.rdata_hold_q", "u_apb_bridge.err_hold_q"]
reason = "held stable while the request or acknowledge that qualifies them is high, and taken only after its synchronizer"

# Channel and APB resets, functional mode
[[crossing]]
scheme = "reset"
from   = ["mrst_n", "prst_n"]
modes  = ["func"]
reason = "asynchronous assertion at the reset synchronizers, release retimed by them"

# Test modes run the reset synchronizers on tclk.
[[crossing]]
scheme = "other"
from   = ["mrst_n", "prst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizers run on tclk, so the pin reset is a tclk input that reaches the logic through their flops"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed views must equal the ones that make views builds from the
# final database. make views-commit copies them into views/.
[[rebuilt]]
committed = "views/dorab_ddc.lef"
built     = "$flow/views/dorab_ddc.lef"

[[rebuilt]]
committed = "views/dorab_ddc_*.lib"
built     = "$flow/views/dorab_ddc_*.lib"

[[rebuilt]]
committed = "views/dorab_ddc_*.sdc"
built     = "$flow/views/dorab_ddc_*.sdc"
