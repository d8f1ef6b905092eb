include = "signoff/houstonia_svr.limits.toml"
design = "design.json"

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
lib = { slow = "build/svr_partition/svr_partition.lib" }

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
