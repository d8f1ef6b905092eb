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

# Every twiddle exponent of the engine is below 64, so leg 0's sign registers
# load the same constants at every step after reset, and synthesis (opt_dff)
# replaces them with those constants. negate_real and negate_sum (constant 0)
# pair with the netlist's start state of 0; negate_difference (constant 1) has
# no partner. The own check twiddle_sign proves that leg 0's twiddle flops of
# the netlist load the negated difference.
[[retimed]]
registers = ["u_fft.g_twiddle[0].u_twiddle.negate_difference"]
reason = "synthesis replaces leg 0's sign register negate_difference, which loads 1 at every step after reset, with a constant 1"
