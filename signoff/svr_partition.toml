include = "signoff/svr_partition.limits.toml"
design = "designs/svr_partition.json"

[files]
synth = "build/svr_partition/synth.v"
odb = "build/svr_partition/final.odb"
gds = "build/svr_partition/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/svr_partition/svr_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/svr_partition/svr_partition.sdc"]

# Port budgets: every port but scan is registered at the pin on both sides
# of the boundary, so each side takes half a period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift mode every port takes 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
