include = "signoff/okehampton_dmc.limits.toml"
design = "design.json"

# The timing audit of the top runs about an hour a mode on one thread, past three times the standard time-out
patience = 6

# The layout stage that a run reads; CI reads an earlier one with -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/flow/okehampton_dmc/synth/okehampton_dmc.v"
def = "build/flow/okehampton_dmc/results/asap7/okehampton_dmc/base/$stage.def"
gds = "build/flow/okehampton_dmc/results/asap7/okehampton_dmc/base/6_final.gds"

# Port budgets beyond the specification's
[[timing.port]]
name = "ck_half_phase"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/okehampton_dmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/okehampton_dmc.shift.sdc"]

# Hardened partition, placed four times
[[macro]]
name = "dmc_subchannel"
lef = "build/flow/dmc_subchannel/views/dmc_subchannel.lef"
gds = "build/flow/dmc_subchannel/results/asap7/dmc_subchannel/base/6_final.gds"
lib = { slow = "build/flow/dmc_subchannel/views/dmc_subchannel_ss.lib", fast = "build/flow/dmc_subchannel/views/dmc_subchannel_ff.lib", typical = "build/flow/dmc_subchannel/views/dmc_subchannel_tt.lib" }

# Each partition copy draws the workload power of the partition's own sign-off run (runs/signoff.csv),
# stated here so that the top's drop counts it whether or not that run lies in the build
[power]
macro_mw.dmc_subchannel = 69.595

# Macros with their own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins two scan flops of different clock nets on one chain, so that the next flop takes the data half a period later whatever the skew between the branches"

# AXI4-Lite ports that carry no information
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "the register slave answers every access with OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the registers are 32-bit words, so the two byte address bits select nothing"

# Crossings
# The reset pins are asynchronous inputs at the top, and the top's own scan inputs are free in functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
to = ["u_clocking.*"]
reason = "each reset pin has a two-stage synchronizer in the top's clocking unit, and the registers take the reset from its last stage"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
to = ["u_sub*.rst_*"]
reason = "each partition synchronizes its reset pins in two stages of its own, inside the block, where the partition's sign-off checks them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_sub*.scan_in"]
modes = ["func"]
reason = "a scan input reaches only a partition's first scan flop, which takes it only while scan_en is 1 in shift mode; scan_en is 0 in functional mode"
