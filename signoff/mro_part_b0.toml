include = "signoff/mro_part_b0.limits.toml"
design = "designs/mro_part.json"

# The B0 layout is an ECO on the routed A0 layout, from the same synthesized netlist.
[files]
synth = "build/synth/mro_part/synth.v"
def = "build/eco/mro_part/final.def"
gds = "build/eco/mro_part/results/asap7/mro_part/base/6_final.gds"

[frozen]
start = "build/mro_part/final.def"
keep = ["clock_tree", "placement", "pins", "outline", "logic"]

# slot bit 6
# The partition's port keeps the top's 7-bit slot, whose bit 6 is 0 at OQ_DEPTH 64, so the
# partition stores and reads only the depth's 6 bits (design review R15).
[[allow]]
what = "unread_input"
names = ["qw_slot[6]"]
reason = "qw_slot[6] is 0 at OQ_DEPTH 64; the slot fields follow the depth and the port keeps the top's 7-bit slot"

[[mode]]
name = "func"
sdc = ["constraints/mro_part_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mro_part_b0_shift.sdc"]

# boundary budgets: every input is registered at its pin and every output leaves a register,
# so the top takes 400 ps on each side and the partition keeps 711 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
