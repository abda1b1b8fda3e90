include = "signoff/mro_part_1g.limits.toml"
design = "build/grade_1g/designs/mro_part.json"
# speed grade 1G: the partition of rtl/ at 1.000 ns in the outline, pins and register file
# places of the 900 MHz layout, built in its own folder by make grade-1g-TARGET

[files]
synth = "build/grade_1g/synth/mro_part/synth.v"
def = "build/grade_1g/mro_part/final.def"
gds = "build/grade_1g/mro_part/results/asap7/mro_part/base/6_final.gds"

# slot bit 6
# The partition's port keeps the top's 7-bit slot, whose bit 6 is 0 at OQ_DEPTH 64, so the
# partition stores and reads only the depth's 6 bits (design review R15).
[[allow]]
what = "unread_input"
names = ["qw_slot[6]"]
reason = "qw_slot[6] is 0 at OQ_DEPTH 64; the slot fields follow the depth and the port keeps the top's 7-bit slot"

[[mode]]
name = "func"
sdc = ["constraints/mro_part_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mro_part_1g_shift.sdc"]

# boundary budgets: every input is registered at its pin and every output leaves a register,
# so the top takes 400 ps on each side and the partition keeps 600 ps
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

# Both clock enables of one order-queue register file tied high in the routed layout: its
# clocks then run in every cycle, which the workload power goal must catch. The goal is not
# a check that a fault can name, so the fault runs the power and the goals in the copy.
[[fault]]
name = "register_file_clock_on"
build = "python3 tests/cases/fault_clock_enable_on/force_enable.py build/grade_1g/mro_part/final.def"
command = "make grade-1g-power-goal-part"
says = "fail workload_power_mw"
