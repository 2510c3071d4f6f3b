include = "signoff/hmac_slice.limits.toml"
design = "designs/hmac_slice.json"
# 85,000 placed instances with five SRAMs: every tool gets three times its default time
patience = 3

[vars]
build = "build/hmac_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hmac_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmac_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chain is stitched after global placement"

[power]
mode = "func"
workload = "test=peak_workload"

# the slice's ports face the spine registers of the top, which leave 300 ps
# of each cycle to the wire and the register outside the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[allow]]
what = "constant_output"
names = ["out_user[68]", "out_user[69]", "out_user[70]", "out_user[71]"]
reason = "the verdict field is eight bits wide and its codes 0 to 9 fit in the low four, so the high four are always 0"

[[retimed]]
registers = ["engine[*].u_engine.stage1_bank_n[518]", "engine[*].u_engine.stage2_bank_n[678]", "engine[*].u_engine.stage2_bank_n[742]", "engine[*].u_engine.stage2_bank_n[806]"]
reason = "each of these bank bits holds the complement of bit 0 of a carry-save carry word, which the shift left by one clears, so every value they load is 1 and synthesis replaces the flops with a constant 1. The banks have no reset, and the flops differ from the constant only before their first load."

[[retimed]]
registers = ["u_builder.message_bits[4]", "u_builder.message_bits[5]"]
reason = "the message length is 816 bits plus a multiple of 128, so bits 4 and 5 always load 1 and synthesis replaces both flops with a constant 1. The register has no reset and differs from the constant only before the first job is loaded."
