include = "signoff/kratie_mro_b0.limits.toml"
design = "design.json"

# The B0 views of the partition. A run on views written elsewhere names their folder with
# -D part_views=FOLDER.
[vars]
part_views = "build/eco/mro_part/views"

# The B0 layout is an ECO on the routed A0 layout, from the same synthesized netlist.
[files]
synth = "build/kratie_mro/results/asap7/kratie_mro/base/1_2_yosys.v"
def = "build/eco/kratie_mro/final.def"
gds = "build/eco/kratie_mro/results/asap7/kratie_mro/base/6_final.gds"

[frozen]
start = "build/kratie_mro/final.def"
keep = ["clock_tree", "placement", "pins", "outline", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/kratie_mro_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kratie_mro_b0_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 16 to 20 are stitched after the first global placement; chains 0 to 15 pass through the partitions"

# In functional operation the scan ports are timed like the other ports, so that the chain
# ends get hold repair. Outside the chip 100 ps is spent each way, which leaves the
# partitions' 400 ps boundary budget and the top's wires on chains 0 to 15 within the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# the queue-fill case again at the largest legal depth, so that pointers, wrap bits and the
# window check are also run where the slot field is used in full
[[extra_bench]]
top = "kratie_mro_tb"
files = ["tb/mro_tb_pkg.sv", "tb/mro_ref_model.sv", "tb/mro_thread_model.sv", "tb/mro_bm_model.sv", "tb/mro_tb_if.sv", "tb/mro_bench.sv", "tb/kratie_mro_tb.sv"]
timescale = "1ns/100fs"
defines = ["MRO_OQ_DEPTH=128"]
plusargs = ["+test=fill"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_free[*].u_lane.u_fifo.rd_gray", "g_free[*].u_lane.u_fifo.wr_gray"]
reason = "Gray-coded pointers of the free-return FIFOs, each bit through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_port_reset.stage", "u_core_reset.stage", "u_core_reset_bm.stage"]
modes = ["func"]
reason = "the clk_core reset pin, asserted asynchronously and released through three-flop synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["rst_bm_n"]
to = ["u_bm_port_reset.stage", "u_bm_reset.stage", "u_bm_reset_core.stage"]
modes = ["func"]
reason = "the clk_bm reset pin, asserted asynchronously and released through three-flop synchronizers in both domains"

[[crossing]]
scheme = "qualified"
from = ["g_free[*].u_lane.u_fifo.storage"]
to = ["g_free[*].u_lane.frh_handle"]
reason = "FIFO words, read on clk_bm only below the synchronized write pointer"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "mro_part"
lef = "$part_views/mro_part.lef"
gds = "build/eco/mro_part/results/asap7/mro_part/base/6_final.gds"
lib = { slow = "$part_views/mro_part_slow.lib", typical = "$part_views/mro_part_typ.lib", fast = "$part_views/mro_part_fast.lib" }

# Bump array, written by scripts/power_sources.py from build/kratie_mro/final.def.
# The floorplan puts a bump pin on a strap of its own rail every four M9 strap pitches in
# both directions, the VSS array two and a half pitches east and half a pitch south of the
# VDD array, with each 16 um pad at least 8 um inside the die. Each bump feeds its strap at
# three points 7 um apart along the pad. A new die size moves the bumps: run the
# script again on the new layout.
[power]
sources.VDD = [
  ["M9", 12.664, 30.600], ["M9", 12.664, 37.600], ["M9", 12.664, 44.600],
  ["M9", 55.864, 30.600], ["M9", 55.864, 37.600], ["M9", 55.864, 44.600],
  ["M9", 99.064, 30.600], ["M9", 99.064, 37.600], ["M9", 99.064, 44.600],
  ["M9", 142.264, 30.600], ["M9", 142.264, 37.600], ["M9", 142.264, 44.600],
  ["M9", 185.464, 30.600], ["M9", 185.464, 37.600], ["M9", 185.464, 44.600],
  ["M9", 228.664, 30.600], ["M9", 228.664, 37.600], ["M9", 228.664, 44.600],
  ["M9", 271.864, 30.600], ["M9", 271.864, 37.600], ["M9", 271.864, 44.600],
  ["M9", 315.064, 30.600], ["M9", 315.064, 37.600], ["M9", 315.064, 44.600],
  ["M9", 12.664, 73.800], ["M9", 12.664, 80.800], ["M9", 12.664, 87.800],
  ["M9", 55.864, 73.800], ["M9", 55.864, 80.800], ["M9", 55.864, 87.800],
  ["M9", 99.064, 73.800], ["M9", 99.064, 80.800], ["M9", 99.064, 87.800],
  ["M9", 142.264, 73.800], ["M9", 142.264, 80.800], ["M9", 142.264, 87.800],
  ["M9", 185.464, 73.800], ["M9", 185.464, 80.800], ["M9", 185.464, 87.800],
  ["M9", 228.664, 73.800], ["M9", 228.664, 80.800], ["M9", 228.664, 87.800],
  ["M9", 271.864, 73.800], ["M9", 271.864, 80.800], ["M9", 271.864, 87.800],
  ["M9", 315.064, 73.800], ["M9", 315.064, 80.800], ["M9", 315.064, 87.800],
  ["M9", 12.664, 117.000], ["M9", 12.664, 124.000], ["M9", 12.664, 131.000],
  ["M9", 55.864, 117.000], ["M9", 55.864, 124.000], ["M9", 55.864, 131.000],
  ["M9", 99.064, 117.000], ["M9", 99.064, 124.000], ["M9", 99.064, 131.000],
  ["M9", 142.264, 117.000], ["M9", 142.264, 124.000], ["M9", 142.264, 131.000],
  ["M9", 185.464, 117.000], ["M9", 185.464, 124.000], ["M9", 185.464, 131.000],
  ["M9", 228.664, 117.000], ["M9", 228.664, 124.000], ["M9", 228.664, 131.000],
  ["M9", 271.864, 117.000], ["M9", 271.864, 124.000], ["M9", 271.864, 131.000],
  ["M9", 315.064, 117.000], ["M9", 315.064, 124.000], ["M9", 315.064, 131.000],
  ["M9", 12.664, 160.200], ["M9", 12.664, 167.200], ["M9", 12.664, 174.200],
  ["M9", 55.864, 160.200], ["M9", 55.864, 167.200], ["M9", 55.864, 174.200],
  ["M9", 99.064, 160.200], ["M9", 99.064, 167.200], ["M9", 99.064, 174.200],
  ["M9", 142.264, 160.200], ["M9", 142.264, 167.200], ["M9", 142.264, 174.200],
  ["M9", 185.464, 160.200], ["M9", 185.464, 167.200], ["M9", 185.464, 174.200],
  ["M9", 228.664, 160.200], ["M9", 228.664, 167.200], ["M9", 228.664, 174.200],
  ["M9", 271.864, 160.200], ["M9", 271.864, 167.200], ["M9", 271.864, 174.200],
  ["M9", 315.064, 160.200], ["M9", 315.064, 167.200], ["M9", 315.064, 174.200],
  ["M9", 12.664, 203.400], ["M9", 12.664, 210.400], ["M9", 12.664, 217.400],
  ["M9", 55.864, 203.400], ["M9", 55.864, 210.400], ["M9", 55.864, 217.400],
  ["M9", 99.064, 203.400], ["M9", 99.064, 210.400], ["M9", 99.064, 217.400],
  ["M9", 142.264, 203.400], ["M9", 142.264, 210.400], ["M9", 142.264, 217.400],
  ["M9", 185.464, 203.400], ["M9", 185.464, 210.400], ["M9", 185.464, 217.400],
  ["M9", 228.664, 203.400], ["M9", 228.664, 210.400], ["M9", 228.664, 217.400],
  ["M9", 271.864, 203.400], ["M9", 271.864, 210.400], ["M9", 271.864, 217.400],
  ["M9", 315.064, 203.400], ["M9", 315.064, 210.400], ["M9", 315.064, 217.400],
]
sources.VSS = [
  ["M9", 39.664, 9.000], ["M9", 39.664, 16.000], ["M9", 39.664, 23.000],
  ["M9", 82.864, 9.000], ["M9", 82.864, 16.000], ["M9", 82.864, 23.000],
  ["M9", 126.064, 9.000], ["M9", 126.064, 16.000], ["M9", 126.064, 23.000],
  ["M9", 169.264, 9.000], ["M9", 169.264, 16.000], ["M9", 169.264, 23.000],
  ["M9", 212.464, 9.000], ["M9", 212.464, 16.000], ["M9", 212.464, 23.000],
  ["M9", 255.664, 9.000], ["M9", 255.664, 16.000], ["M9", 255.664, 23.000],
  ["M9", 298.864, 9.000], ["M9", 298.864, 16.000], ["M9", 298.864, 23.000],
  ["M9", 39.664, 52.200], ["M9", 39.664, 59.200], ["M9", 39.664, 66.200],
  ["M9", 82.864, 52.200], ["M9", 82.864, 59.200], ["M9", 82.864, 66.200],
  ["M9", 126.064, 52.200], ["M9", 126.064, 59.200], ["M9", 126.064, 66.200],
  ["M9", 169.264, 52.200], ["M9", 169.264, 59.200], ["M9", 169.264, 66.200],
  ["M9", 212.464, 52.200], ["M9", 212.464, 59.200], ["M9", 212.464, 66.200],
  ["M9", 255.664, 52.200], ["M9", 255.664, 59.200], ["M9", 255.664, 66.200],
  ["M9", 298.864, 52.200], ["M9", 298.864, 59.200], ["M9", 298.864, 66.200],
  ["M9", 39.664, 95.400], ["M9", 39.664, 102.400], ["M9", 39.664, 109.400],
  ["M9", 82.864, 95.400], ["M9", 82.864, 102.400], ["M9", 82.864, 109.400],
  ["M9", 126.064, 95.400], ["M9", 126.064, 102.400], ["M9", 126.064, 109.400],
  ["M9", 169.264, 95.400], ["M9", 169.264, 102.400], ["M9", 169.264, 109.400],
  ["M9", 212.464, 95.400], ["M9", 212.464, 102.400], ["M9", 212.464, 109.400],
  ["M9", 255.664, 95.400], ["M9", 255.664, 102.400], ["M9", 255.664, 109.400],
  ["M9", 298.864, 95.400], ["M9", 298.864, 102.400], ["M9", 298.864, 109.400],
  ["M9", 39.664, 138.600], ["M9", 39.664, 145.600], ["M9", 39.664, 152.600],
  ["M9", 82.864, 138.600], ["M9", 82.864, 145.600], ["M9", 82.864, 152.600],
  ["M9", 126.064, 138.600], ["M9", 126.064, 145.600], ["M9", 126.064, 152.600],
  ["M9", 169.264, 138.600], ["M9", 169.264, 145.600], ["M9", 169.264, 152.600],
  ["M9", 212.464, 138.600], ["M9", 212.464, 145.600], ["M9", 212.464, 152.600],
  ["M9", 255.664, 138.600], ["M9", 255.664, 145.600], ["M9", 255.664, 152.600],
  ["M9", 298.864, 138.600], ["M9", 298.864, 145.600], ["M9", 298.864, 152.600],
  ["M9", 39.664, 181.800], ["M9", 39.664, 188.800], ["M9", 39.664, 195.800],
  ["M9", 82.864, 181.800], ["M9", 82.864, 188.800], ["M9", 82.864, 195.800],
  ["M9", 126.064, 181.800], ["M9", 126.064, 188.800], ["M9", 126.064, 195.800],
  ["M9", 169.264, 181.800], ["M9", 169.264, 188.800], ["M9", 169.264, 195.800],
  ["M9", 212.464, 181.800], ["M9", 212.464, 188.800], ["M9", 212.464, 195.800],
  ["M9", 255.664, 181.800], ["M9", 255.664, 188.800], ["M9", 255.664, 195.800],
  ["M9", 298.864, 181.800], ["M9", 298.864, 188.800], ["M9", 298.864, 195.800],
]
