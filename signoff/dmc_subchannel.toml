include = "signoff/dmc_subchannel.limits.toml"
design = "designs/dmc_subchannel.json"

# The timing audit of the partition took two hours in a run of its own, past the standard time-out
patience = 6

# The layout stage that a run reads; CI reads an earlier one with -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/flow/dmc_subchannel/synth/dmc_subchannel.v"
def = "build/flow/dmc_subchannel/results/asap7/dmc_subchannel/base/$stage.def"
gds = "build/flow/dmc_subchannel/results/asap7/dmc_subchannel/base/6_final.gds"

# Port budgets of the partition, from the plan's split of each crossing
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.6738]
output_ns = [0.0, 0.6738]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.6738]
output_ns = [0.0, 0.6738]

[[timing.port]]
name = "spr_*"
modes = ["func"]
input_ns = [0.02, 0.7238]
output_ns = [0.0, 0.7238]

[[timing.port]]
name = "spr_cmd_*"
modes = ["shift"]
input_ns = [0.02, 2.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.0952]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 3.0952]
output_ns = [0.0, 3.0952]

[[timing.port]]
name = "dfi_rddata*"
modes = ["func"]
input_ns = [0.0, 0.5238]

[[timing.port]]
name = "dfi_*"
modes = ["func"]
output_ns = [0.0, 0.5038]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.5738]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.7238]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4761]
output_ns = [0.0, 0.4761]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dmc_subchannel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_subchannel.shift.sdc"]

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

# The top's log memory, simulated in the testbench around the partition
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

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["dfi_rddata[39]", "dfi_rddata[79]", "dfi_rddata[119]", "dfi_rddata[159]", "dfi_rddata[199]", "dfi_rddata[239]", "dfi_rddata[279]", "dfi_rddata[319]"]
reason = "bit 39 of each 40-bit read beat is spare: a beat carries 32 data bits and 7 check bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates pass the clock through scan_en, and the clock mux that test_mode selects stands at the top; the pin keeps the partition's port list the same as the top's mode pins"
