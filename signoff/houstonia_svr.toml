include = "signoff/houstonia_svr.limits.toml"
design = "design.json"
# The top level reads four partitions' GDS flat in its decks: every tool's
# time-out is tripled
patience = 3

[files]
synth = "build/houstonia_svr/synth.v"
odb = "build/houstonia_svr/final.odb"
gds = "build/houstonia_svr/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "svr_partition"
lef = "build/svr_partition/svr_partition.lef"
gds = "build/svr_partition/final.gds"
lib = { slow = "build/svr_partition/svr_partition_slow.lib", typical = "build/svr_partition/svr_partition_typical.lib", fast = "build/svr_partition/svr_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/houstonia_svr/houstonia_svr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/houstonia_svr/houstonia_svr.sdc"]

# Scan ports take 40% of the period in either mode; in shift mode every
# port does, since the neighbours shift at the same 10 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# IR sources: VDD bumps on a 50 um grid from (25, 25), VSS bumps shifted by
# 25 um, each feeding its M9 strap at three points under its 16 um pad
# (flow/scripts/bump_sources.py for the 491.67 x 377.19 um outline)
[power]
sources.VDD = [
  ["M9", 25.0, 17.0], ["M9", 25.0, 25.0], ["M9", 25.0, 33.0], ["M9", 25.0, 67.0],
  ["M9", 25.0, 75.0], ["M9", 25.0, 83.0], ["M9", 25.0, 117.0], ["M9", 25.0, 125.0],
  ["M9", 25.0, 133.0], ["M9", 25.0, 167.0], ["M9", 25.0, 175.0], ["M9", 25.0, 183.0],
  ["M9", 25.0, 217.0], ["M9", 25.0, 225.0], ["M9", 25.0, 233.0], ["M9", 25.0, 267.0],
  ["M9", 25.0, 275.0], ["M9", 25.0, 283.0], ["M9", 25.0, 317.0], ["M9", 25.0, 325.0],
  ["M9", 25.0, 333.0], ["M9", 75.0, 17.0], ["M9", 75.0, 25.0], ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0], ["M9", 75.0, 75.0], ["M9", 75.0, 83.0], ["M9", 75.0, 117.0],
  ["M9", 75.0, 125.0], ["M9", 75.0, 133.0], ["M9", 75.0, 167.0], ["M9", 75.0, 175.0],
  ["M9", 75.0, 183.0], ["M9", 75.0, 217.0], ["M9", 75.0, 225.0], ["M9", 75.0, 233.0],
  ["M9", 75.0, 267.0], ["M9", 75.0, 275.0], ["M9", 75.0, 283.0], ["M9", 75.0, 317.0],
  ["M9", 75.0, 325.0], ["M9", 75.0, 333.0], ["M9", 125.0, 17.0], ["M9", 125.0, 25.0],
  ["M9", 125.0, 33.0], ["M9", 125.0, 67.0], ["M9", 125.0, 75.0], ["M9", 125.0, 83.0],
  ["M9", 125.0, 117.0], ["M9", 125.0, 125.0], ["M9", 125.0, 133.0], ["M9", 125.0, 167.0],
  ["M9", 125.0, 175.0], ["M9", 125.0, 183.0], ["M9", 125.0, 217.0], ["M9", 125.0, 225.0],
  ["M9", 125.0, 233.0], ["M9", 125.0, 267.0], ["M9", 125.0, 275.0], ["M9", 125.0, 283.0],
  ["M9", 125.0, 317.0], ["M9", 125.0, 325.0], ["M9", 125.0, 333.0], ["M9", 175.0, 17.0],
  ["M9", 175.0, 25.0], ["M9", 175.0, 33.0], ["M9", 175.0, 67.0], ["M9", 175.0, 75.0],
  ["M9", 175.0, 83.0], ["M9", 175.0, 117.0], ["M9", 175.0, 125.0], ["M9", 175.0, 133.0],
  ["M9", 175.0, 167.0], ["M9", 175.0, 175.0], ["M9", 175.0, 183.0], ["M9", 175.0, 217.0],
  ["M9", 175.0, 225.0], ["M9", 175.0, 233.0], ["M9", 175.0, 267.0], ["M9", 175.0, 275.0],
  ["M9", 175.0, 283.0], ["M9", 175.0, 317.0], ["M9", 175.0, 325.0], ["M9", 175.0, 333.0],
  ["M9", 225.0, 17.0], ["M9", 225.0, 25.0], ["M9", 225.0, 33.0], ["M9", 225.0, 67.0],
  ["M9", 225.0, 75.0], ["M9", 225.0, 83.0], ["M9", 225.0, 117.0], ["M9", 225.0, 125.0],
  ["M9", 225.0, 133.0], ["M9", 225.0, 167.0], ["M9", 225.0, 175.0], ["M9", 225.0, 183.0],
  ["M9", 225.0, 217.0], ["M9", 225.0, 225.0], ["M9", 225.0, 233.0], ["M9", 225.0, 267.0],
  ["M9", 225.0, 275.0], ["M9", 225.0, 283.0], ["M9", 225.0, 317.0], ["M9", 225.0, 325.0],
  ["M9", 225.0, 333.0], ["M9", 275.0, 17.0], ["M9", 275.0, 25.0], ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0], ["M9", 275.0, 75.0], ["M9", 275.0, 83.0], ["M9", 275.0, 117.0],
  ["M9", 275.0, 125.0], ["M9", 275.0, 133.0], ["M9", 275.0, 167.0], ["M9", 275.0, 175.0],
  ["M9", 275.0, 183.0], ["M9", 275.0, 217.0], ["M9", 275.0, 225.0], ["M9", 275.0, 233.0],
  ["M9", 275.0, 267.0], ["M9", 275.0, 275.0], ["M9", 275.0, 283.0], ["M9", 275.0, 317.0],
  ["M9", 275.0, 325.0], ["M9", 275.0, 333.0], ["M9", 325.0, 17.0], ["M9", 325.0, 25.0],
  ["M9", 325.0, 33.0], ["M9", 325.0, 67.0], ["M9", 325.0, 75.0], ["M9", 325.0, 83.0],
  ["M9", 325.0, 117.0], ["M9", 325.0, 125.0], ["M9", 325.0, 133.0], ["M9", 325.0, 167.0],
  ["M9", 325.0, 175.0], ["M9", 325.0, 183.0], ["M9", 325.0, 217.0], ["M9", 325.0, 225.0],
  ["M9", 325.0, 233.0], ["M9", 325.0, 267.0], ["M9", 325.0, 275.0], ["M9", 325.0, 283.0],
  ["M9", 325.0, 317.0], ["M9", 325.0, 325.0], ["M9", 325.0, 333.0], ["M9", 375.0, 17.0],
  ["M9", 375.0, 25.0], ["M9", 375.0, 33.0], ["M9", 375.0, 67.0], ["M9", 375.0, 75.0],
  ["M9", 375.0, 83.0], ["M9", 375.0, 117.0], ["M9", 375.0, 125.0], ["M9", 375.0, 133.0],
  ["M9", 375.0, 167.0], ["M9", 375.0, 175.0], ["M9", 375.0, 183.0], ["M9", 375.0, 217.0],
  ["M9", 375.0, 225.0], ["M9", 375.0, 233.0], ["M9", 375.0, 267.0], ["M9", 375.0, 275.0],
  ["M9", 375.0, 283.0], ["M9", 375.0, 317.0], ["M9", 375.0, 325.0], ["M9", 375.0, 333.0],
  ["M9", 425.0, 17.0], ["M9", 425.0, 25.0], ["M9", 425.0, 33.0], ["M9", 425.0, 67.0],
  ["M9", 425.0, 75.0], ["M9", 425.0, 83.0], ["M9", 425.0, 117.0], ["M9", 425.0, 125.0],
  ["M9", 425.0, 133.0], ["M9", 425.0, 167.0], ["M9", 425.0, 175.0], ["M9", 425.0, 183.0],
  ["M9", 425.0, 217.0], ["M9", 425.0, 225.0], ["M9", 425.0, 233.0], ["M9", 425.0, 267.0],
  ["M9", 425.0, 275.0], ["M9", 425.0, 283.0], ["M9", 425.0, 317.0], ["M9", 425.0, 325.0],
  ["M9", 425.0, 333.0], ["M9", 475.0, 17.0], ["M9", 475.0, 25.0], ["M9", 475.0, 33.0],
  ["M9", 475.0, 67.0], ["M9", 475.0, 75.0], ["M9", 475.0, 83.0], ["M9", 475.0, 117.0],
  ["M9", 475.0, 125.0], ["M9", 475.0, 133.0], ["M9", 475.0, 167.0], ["M9", 475.0, 175.0],
  ["M9", 475.0, 183.0], ["M9", 475.0, 217.0], ["M9", 475.0, 225.0], ["M9", 475.0, 233.0],
  ["M9", 475.0, 267.0], ["M9", 475.0, 275.0], ["M9", 475.0, 283.0], ["M9", 475.0, 317.0],
  ["M9", 475.0, 325.0], ["M9", 475.0, 333.0],
]
sources.VSS = [
  ["M9", 50.0, 42.0], ["M9", 50.0, 50.0], ["M9", 50.0, 58.0], ["M9", 50.0, 92.0],
  ["M9", 50.0, 100.0], ["M9", 50.0, 108.0], ["M9", 50.0, 142.0], ["M9", 50.0, 150.0],
  ["M9", 50.0, 158.0], ["M9", 50.0, 192.0], ["M9", 50.0, 200.0], ["M9", 50.0, 208.0],
  ["M9", 50.0, 242.0], ["M9", 50.0, 250.0], ["M9", 50.0, 258.0], ["M9", 50.0, 292.0],
  ["M9", 50.0, 300.0], ["M9", 50.0, 308.0], ["M9", 50.0, 342.0], ["M9", 50.0, 350.0],
  ["M9", 50.0, 358.0], ["M9", 100.0, 42.0], ["M9", 100.0, 50.0], ["M9", 100.0, 58.0],
  ["M9", 100.0, 92.0], ["M9", 100.0, 100.0], ["M9", 100.0, 108.0], ["M9", 100.0, 142.0],
  ["M9", 100.0, 150.0], ["M9", 100.0, 158.0], ["M9", 100.0, 192.0], ["M9", 100.0, 200.0],
  ["M9", 100.0, 208.0], ["M9", 100.0, 242.0], ["M9", 100.0, 250.0], ["M9", 100.0, 258.0],
  ["M9", 100.0, 292.0], ["M9", 100.0, 300.0], ["M9", 100.0, 308.0], ["M9", 100.0, 342.0],
  ["M9", 100.0, 350.0], ["M9", 100.0, 358.0], ["M9", 150.0, 42.0], ["M9", 150.0, 50.0],
  ["M9", 150.0, 58.0], ["M9", 150.0, 92.0], ["M9", 150.0, 100.0], ["M9", 150.0, 108.0],
  ["M9", 150.0, 142.0], ["M9", 150.0, 150.0], ["M9", 150.0, 158.0], ["M9", 150.0, 192.0],
  ["M9", 150.0, 200.0], ["M9", 150.0, 208.0], ["M9", 150.0, 242.0], ["M9", 150.0, 250.0],
  ["M9", 150.0, 258.0], ["M9", 150.0, 292.0], ["M9", 150.0, 300.0], ["M9", 150.0, 308.0],
  ["M9", 150.0, 342.0], ["M9", 150.0, 350.0], ["M9", 150.0, 358.0], ["M9", 200.0, 42.0],
  ["M9", 200.0, 50.0], ["M9", 200.0, 58.0], ["M9", 200.0, 92.0], ["M9", 200.0, 100.0],
  ["M9", 200.0, 108.0], ["M9", 200.0, 142.0], ["M9", 200.0, 150.0], ["M9", 200.0, 158.0],
  ["M9", 200.0, 192.0], ["M9", 200.0, 200.0], ["M9", 200.0, 208.0], ["M9", 200.0, 242.0],
  ["M9", 200.0, 250.0], ["M9", 200.0, 258.0], ["M9", 200.0, 292.0], ["M9", 200.0, 300.0],
  ["M9", 200.0, 308.0], ["M9", 200.0, 342.0], ["M9", 200.0, 350.0], ["M9", 200.0, 358.0],
  ["M9", 250.0, 42.0], ["M9", 250.0, 50.0], ["M9", 250.0, 58.0], ["M9", 250.0, 92.0],
  ["M9", 250.0, 100.0], ["M9", 250.0, 108.0], ["M9", 250.0, 142.0], ["M9", 250.0, 150.0],
  ["M9", 250.0, 158.0], ["M9", 250.0, 192.0], ["M9", 250.0, 200.0], ["M9", 250.0, 208.0],
  ["M9", 250.0, 242.0], ["M9", 250.0, 250.0], ["M9", 250.0, 258.0], ["M9", 250.0, 292.0],
  ["M9", 250.0, 300.0], ["M9", 250.0, 308.0], ["M9", 250.0, 342.0], ["M9", 250.0, 350.0],
  ["M9", 250.0, 358.0], ["M9", 300.0, 42.0], ["M9", 300.0, 50.0], ["M9", 300.0, 58.0],
  ["M9", 300.0, 92.0], ["M9", 300.0, 100.0], ["M9", 300.0, 108.0], ["M9", 300.0, 142.0],
  ["M9", 300.0, 150.0], ["M9", 300.0, 158.0], ["M9", 300.0, 192.0], ["M9", 300.0, 200.0],
  ["M9", 300.0, 208.0], ["M9", 300.0, 242.0], ["M9", 300.0, 250.0], ["M9", 300.0, 258.0],
  ["M9", 300.0, 292.0], ["M9", 300.0, 300.0], ["M9", 300.0, 308.0], ["M9", 300.0, 342.0],
  ["M9", 300.0, 350.0], ["M9", 300.0, 358.0], ["M9", 350.0, 42.0], ["M9", 350.0, 50.0],
  ["M9", 350.0, 58.0], ["M9", 350.0, 92.0], ["M9", 350.0, 100.0], ["M9", 350.0, 108.0],
  ["M9", 350.0, 142.0], ["M9", 350.0, 150.0], ["M9", 350.0, 158.0], ["M9", 350.0, 192.0],
  ["M9", 350.0, 200.0], ["M9", 350.0, 208.0], ["M9", 350.0, 242.0], ["M9", 350.0, 250.0],
  ["M9", 350.0, 258.0], ["M9", 350.0, 292.0], ["M9", 350.0, 300.0], ["M9", 350.0, 308.0],
  ["M9", 350.0, 342.0], ["M9", 350.0, 350.0], ["M9", 350.0, 358.0], ["M9", 400.0, 42.0],
  ["M9", 400.0, 50.0], ["M9", 400.0, 58.0], ["M9", 400.0, 92.0], ["M9", 400.0, 100.0],
  ["M9", 400.0, 108.0], ["M9", 400.0, 142.0], ["M9", 400.0, 150.0], ["M9", 400.0, 158.0],
  ["M9", 400.0, 192.0], ["M9", 400.0, 200.0], ["M9", 400.0, 208.0], ["M9", 400.0, 242.0],
  ["M9", 400.0, 250.0], ["M9", 400.0, 258.0], ["M9", 400.0, 292.0], ["M9", 400.0, 300.0],
  ["M9", 400.0, 308.0], ["M9", 400.0, 342.0], ["M9", 400.0, 350.0], ["M9", 400.0, 358.0],
  ["M9", 450.0, 42.0], ["M9", 450.0, 50.0], ["M9", 450.0, 58.0], ["M9", 450.0, 92.0],
  ["M9", 450.0, 100.0], ["M9", 450.0, 108.0], ["M9", 450.0, 142.0], ["M9", 450.0, 150.0],
  ["M9", 450.0, 158.0], ["M9", 450.0, 192.0], ["M9", 450.0, 200.0], ["M9", 450.0, 208.0],
  ["M9", 450.0, 242.0], ["M9", 450.0, 250.0], ["M9", 450.0, 258.0], ["M9", 450.0, 292.0],
  ["M9", 450.0, 300.0], ["M9", 450.0, 308.0], ["M9", 450.0, 342.0], ["M9", 450.0, 350.0],
  ["M9", 450.0, 358.0],
]

# Clock-domain crossings of the register interface (clk_reg) and the core
# (clk_core): a four-phase request and acknowledge, each through a two-stage
# synchronizer, with the access and the read data held by their sender
# until the other side has loaded them
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.core_ack", "u_regs.u_front.front_request"]
reason = "request (clk_reg to clk_core) and acknowledge (clk_core to clk_reg) of the register access handshake"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_clocks.u_reg_reset_sync.stage1"]
reason = "register-interface reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocks.u_core_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.hold_write", "u_regs.u_front.hold_addr", "u_regs.u_front.hold_wdata"]
to = ["u_regs.u_core.access_write", "u_regs.u_core.access_addr", "u_regs.u_core.access_wdata"]
reason = "held by the front from the request until the acknowledge; the core loads them when it accepts the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.core_rdata"]
to = ["u_regs.u_front.reg_rdata"]
reason = "held by the core until the request falls; the front loads it on the synchronized acknowledge"
