include = "signoff/kratie_mro_c0.limits.toml"
# stepping C0: the top at 900 MHz, built from RTL in the outline, pins, grid and bumps of A0
# on the B0 partitions, in its own folder by make c0-TARGET. Its sources are the
# reset-crossing copy (the B2 copy with eco/reset_crossing.patch), which make writes with its
# own design description at 900 MHz.
design = "build/c0/rc/src/design_c0.json"

# The B0 views of the partition. A run on views written elsewhere names their folder with
# -D part_views=FOLDER.
[vars]
part_views = "build/eco/mro_part/views"

[files]
synth = "build/c0/kratie_mro/results/asap7/kratie_mro/base/1_2_yosys.v"
def = "build/c0/kratie_mro/final.def"
gds = "build/c0/kratie_mro/results/asap7/kratie_mro/base/6_final.gds"

# constant release bits
# A lane's partition index and the release status's upper bit are formed at the ports:
# lane l always carries partition l, and reserved completion codes leave as drop, so the
# upper status bit is 0 (design review R13 and R14). Each bit has a tie cell of its own.
[[allow]]
what = "constant_output"
names = ["rel_data[68]", "rel_data[69]", "rel_data[71]", "rel_data[140]", "rel_data[141]", "rel_data[143]",
  "rel_data[212]", "rel_data[213]", "rel_data[215]", "rel_data[284]", "rel_data[285]", "rel_data[287]"]
reason = "rel_data[72*l+69:72*l+68] is the lane's own partition index l and rel_data[72*l+71] the upper status bit, which is 0 because reserved codes are released as drop"

# constant dispatch bits
# Both dispatched kinds (replica 0, status response 1) have an upper kind bit of 0, and at
# OQ_DEPTH 64 the tag's slot fits in 6 bits. Both bits are formed after the dispatch
# register (design review R15 and R17).
[[allow]]
what = "constant_output"
names = ["dsp_data[116]", "dsp_data[123]"]
reason = "dsp_data[123] is the upper kind bit, 0 for both dispatched kinds, and dsp_data[116] the tag's slot bit 6, 0 while OQ_DEPTH is 64"

[[mode]]
name = "func"
sdc = ["constraints/kratie_mro_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kratie_mro_c0_shift.sdc"]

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
files = ["build/c0/rc/src/tb/mro_tb_pkg.sv", "build/c0/rc/src/tb/mro_ref_model.sv", "build/c0/rc/src/tb/mro_thread_model.sv",
  "build/c0/rc/src/tb/mro_bm_model.sv", "build/c0/rc/src/tb/mro_tb_if.sv", "build/c0/rc/src/tb/mro_bench.sv",
  "build/c0/rc/src/tb/kratie_mro_tb.sv"]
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
reason = "the clk_core reset pin, asserted asynchronously and released through three-flop synchronizers in both domains; its clk_bm synchronizer reaches the free-return FIFOs' clk_bm side and the lanes' credits and outputs only through two further clk_bm flops without a clear (u_core_reset_copy_bm), so that side stops and restarts on clk_bm edges (own check reset-crossing)"

[[crossing]]
scheme = "reset"
from = ["rst_bm_n"]
to = ["u_bm_port_reset.stage", "u_bm_reset.stage", "u_bm_reset_core.stage", "u_bm_fifo_reset.stage"]
modes = ["func"]
reason = "the clk_bm reset pin, asserted asynchronously and released through three-flop synchronizers in both domains, and a five-flop one for the free-return FIFOs' clk_bm side; its clk_core synchronizer reaches the FIFOs' clk_core side and the banks' free queues only through two further clk_core flops without a clear (u_bm_reset_copy_core), so the banks stop and resume popping on clk_core edges (own check reset-crossing)"

[[crossing]]
scheme = "qualified"
from = ["g_free[*].u_lane.u_fifo.storage"]
to = ["g_free[*].u_lane.frh_handle"]
reason = "FIFO words, read on clk_bm only below the synchronized write pointer"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/c0/rc/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "mro_part"
lef = "$part_views/mro_part.lef"
gds = "build/eco/mro_part/results/asap7/mro_part/base/6_final.gds"
lib = { slow = "$part_views/mro_part_slow.lib", typical = "$part_views/mro_part_typ.lib", fast = "$part_views/mro_part_fast.lib" }
# the partition's own whole run, which make signoff writes there
report = "build/signoff_b0_part/report.json"

# Bump array, written by scripts/power_sources.py from build/c0/kratie_mro/final.def.
# The floorplan centres a bump on a strap of its own rail every eight M9 strap pitches in
# both directions, the VSS array four and a half pitches east and half a bump pitch south
# of the VDD array, with each 16 um pad at least 8 um inside the die. A bump has a pin on
# each of the three straps of its rail under its pad, and each pin feeds its strap at five
# points 3.2 um apart. A new die size moves the bumps: run the script again on the
# new layout.
[power]
sources.VDD = [
  ["M9", 12.664, 31.200], ["M9", 12.664, 34.400], ["M9", 12.664, 37.600],
  ["M9", 12.664, 40.800], ["M9", 12.664, 44.000], ["M9", 18.064, 31.200],
  ["M9", 18.064, 34.400], ["M9", 18.064, 37.600], ["M9", 18.064, 40.800],
  ["M9", 18.064, 44.000], ["M9", 23.464, 31.200], ["M9", 23.464, 34.400],
  ["M9", 23.464, 37.600], ["M9", 23.464, 40.800], ["M9", 23.464, 44.000],
  ["M9", 55.864, 31.200], ["M9", 55.864, 34.400], ["M9", 55.864, 37.600],
  ["M9", 55.864, 40.800], ["M9", 55.864, 44.000], ["M9", 61.264, 31.200],
  ["M9", 61.264, 34.400], ["M9", 61.264, 37.600], ["M9", 61.264, 40.800],
  ["M9", 61.264, 44.000], ["M9", 66.664, 31.200], ["M9", 66.664, 34.400],
  ["M9", 66.664, 37.600], ["M9", 66.664, 40.800], ["M9", 66.664, 44.000],
  ["M9", 99.064, 31.200], ["M9", 99.064, 34.400], ["M9", 99.064, 37.600],
  ["M9", 99.064, 40.800], ["M9", 99.064, 44.000], ["M9", 104.464, 31.200],
  ["M9", 104.464, 34.400], ["M9", 104.464, 37.600], ["M9", 104.464, 40.800],
  ["M9", 104.464, 44.000], ["M9", 109.864, 31.200], ["M9", 109.864, 34.400],
  ["M9", 109.864, 37.600], ["M9", 109.864, 40.800], ["M9", 109.864, 44.000],
  ["M9", 142.264, 31.200], ["M9", 142.264, 34.400], ["M9", 142.264, 37.600],
  ["M9", 142.264, 40.800], ["M9", 142.264, 44.000], ["M9", 147.664, 31.200],
  ["M9", 147.664, 34.400], ["M9", 147.664, 37.600], ["M9", 147.664, 40.800],
  ["M9", 147.664, 44.000], ["M9", 153.064, 31.200], ["M9", 153.064, 34.400],
  ["M9", 153.064, 37.600], ["M9", 153.064, 40.800], ["M9", 153.064, 44.000],
  ["M9", 185.464, 31.200], ["M9", 185.464, 34.400], ["M9", 185.464, 37.600],
  ["M9", 185.464, 40.800], ["M9", 185.464, 44.000], ["M9", 190.864, 31.200],
  ["M9", 190.864, 34.400], ["M9", 190.864, 37.600], ["M9", 190.864, 40.800],
  ["M9", 190.864, 44.000], ["M9", 196.264, 31.200], ["M9", 196.264, 34.400],
  ["M9", 196.264, 37.600], ["M9", 196.264, 40.800], ["M9", 196.264, 44.000],
  ["M9", 228.664, 31.200], ["M9", 228.664, 34.400], ["M9", 228.664, 37.600],
  ["M9", 228.664, 40.800], ["M9", 228.664, 44.000], ["M9", 234.064, 31.200],
  ["M9", 234.064, 34.400], ["M9", 234.064, 37.600], ["M9", 234.064, 40.800],
  ["M9", 234.064, 44.000], ["M9", 239.464, 31.200], ["M9", 239.464, 34.400],
  ["M9", 239.464, 37.600], ["M9", 239.464, 40.800], ["M9", 239.464, 44.000],
  ["M9", 271.864, 31.200], ["M9", 271.864, 34.400], ["M9", 271.864, 37.600],
  ["M9", 271.864, 40.800], ["M9", 271.864, 44.000], ["M9", 277.264, 31.200],
  ["M9", 277.264, 34.400], ["M9", 277.264, 37.600], ["M9", 277.264, 40.800],
  ["M9", 277.264, 44.000], ["M9", 282.664, 31.200], ["M9", 282.664, 34.400],
  ["M9", 282.664, 37.600], ["M9", 282.664, 40.800], ["M9", 282.664, 44.000],
  ["M9", 12.664, 74.400], ["M9", 12.664, 77.600], ["M9", 12.664, 80.800],
  ["M9", 12.664, 84.000], ["M9", 12.664, 87.200], ["M9", 18.064, 74.400],
  ["M9", 18.064, 77.600], ["M9", 18.064, 80.800], ["M9", 18.064, 84.000],
  ["M9", 18.064, 87.200], ["M9", 23.464, 74.400], ["M9", 23.464, 77.600],
  ["M9", 23.464, 80.800], ["M9", 23.464, 84.000], ["M9", 23.464, 87.200],
  ["M9", 55.864, 74.400], ["M9", 55.864, 77.600], ["M9", 55.864, 80.800],
  ["M9", 55.864, 84.000], ["M9", 55.864, 87.200], ["M9", 61.264, 74.400],
  ["M9", 61.264, 77.600], ["M9", 61.264, 80.800], ["M9", 61.264, 84.000],
  ["M9", 61.264, 87.200], ["M9", 66.664, 74.400], ["M9", 66.664, 77.600],
  ["M9", 66.664, 80.800], ["M9", 66.664, 84.000], ["M9", 66.664, 87.200],
  ["M9", 99.064, 74.400], ["M9", 99.064, 77.600], ["M9", 99.064, 80.800],
  ["M9", 99.064, 84.000], ["M9", 99.064, 87.200], ["M9", 104.464, 74.400],
  ["M9", 104.464, 77.600], ["M9", 104.464, 80.800], ["M9", 104.464, 84.000],
  ["M9", 104.464, 87.200], ["M9", 109.864, 74.400], ["M9", 109.864, 77.600],
  ["M9", 109.864, 80.800], ["M9", 109.864, 84.000], ["M9", 109.864, 87.200],
  ["M9", 142.264, 74.400], ["M9", 142.264, 77.600], ["M9", 142.264, 80.800],
  ["M9", 142.264, 84.000], ["M9", 142.264, 87.200], ["M9", 147.664, 74.400],
  ["M9", 147.664, 77.600], ["M9", 147.664, 80.800], ["M9", 147.664, 84.000],
  ["M9", 147.664, 87.200], ["M9", 153.064, 74.400], ["M9", 153.064, 77.600],
  ["M9", 153.064, 80.800], ["M9", 153.064, 84.000], ["M9", 153.064, 87.200],
  ["M9", 185.464, 74.400], ["M9", 185.464, 77.600], ["M9", 185.464, 80.800],
  ["M9", 185.464, 84.000], ["M9", 185.464, 87.200], ["M9", 190.864, 74.400],
  ["M9", 190.864, 77.600], ["M9", 190.864, 80.800], ["M9", 190.864, 84.000],
  ["M9", 190.864, 87.200], ["M9", 196.264, 74.400], ["M9", 196.264, 77.600],
  ["M9", 196.264, 80.800], ["M9", 196.264, 84.000], ["M9", 196.264, 87.200],
  ["M9", 228.664, 74.400], ["M9", 228.664, 77.600], ["M9", 228.664, 80.800],
  ["M9", 228.664, 84.000], ["M9", 228.664, 87.200], ["M9", 234.064, 74.400],
  ["M9", 234.064, 77.600], ["M9", 234.064, 80.800], ["M9", 234.064, 84.000],
  ["M9", 234.064, 87.200], ["M9", 239.464, 74.400], ["M9", 239.464, 77.600],
  ["M9", 239.464, 80.800], ["M9", 239.464, 84.000], ["M9", 239.464, 87.200],
  ["M9", 271.864, 74.400], ["M9", 271.864, 77.600], ["M9", 271.864, 80.800],
  ["M9", 271.864, 84.000], ["M9", 271.864, 87.200], ["M9", 277.264, 74.400],
  ["M9", 277.264, 77.600], ["M9", 277.264, 80.800], ["M9", 277.264, 84.000],
  ["M9", 277.264, 87.200], ["M9", 282.664, 74.400], ["M9", 282.664, 77.600],
  ["M9", 282.664, 80.800], ["M9", 282.664, 84.000], ["M9", 282.664, 87.200],
  ["M9", 12.664, 117.600], ["M9", 12.664, 120.800], ["M9", 12.664, 124.000],
  ["M9", 12.664, 127.200], ["M9", 12.664, 130.400], ["M9", 18.064, 117.600],
  ["M9", 18.064, 120.800], ["M9", 18.064, 124.000], ["M9", 18.064, 127.200],
  ["M9", 18.064, 130.400], ["M9", 23.464, 117.600], ["M9", 23.464, 120.800],
  ["M9", 23.464, 124.000], ["M9", 23.464, 127.200], ["M9", 23.464, 130.400],
  ["M9", 55.864, 117.600], ["M9", 55.864, 120.800], ["M9", 55.864, 124.000],
  ["M9", 55.864, 127.200], ["M9", 55.864, 130.400], ["M9", 61.264, 117.600],
  ["M9", 61.264, 120.800], ["M9", 61.264, 124.000], ["M9", 61.264, 127.200],
  ["M9", 61.264, 130.400], ["M9", 66.664, 117.600], ["M9", 66.664, 120.800],
  ["M9", 66.664, 124.000], ["M9", 66.664, 127.200], ["M9", 66.664, 130.400],
  ["M9", 99.064, 117.600], ["M9", 99.064, 120.800], ["M9", 99.064, 124.000],
  ["M9", 99.064, 127.200], ["M9", 99.064, 130.400], ["M9", 104.464, 117.600],
  ["M9", 104.464, 120.800], ["M9", 104.464, 124.000], ["M9", 104.464, 127.200],
  ["M9", 104.464, 130.400], ["M9", 109.864, 117.600], ["M9", 109.864, 120.800],
  ["M9", 109.864, 124.000], ["M9", 109.864, 127.200], ["M9", 109.864, 130.400],
  ["M9", 142.264, 117.600], ["M9", 142.264, 120.800], ["M9", 142.264, 124.000],
  ["M9", 142.264, 127.200], ["M9", 142.264, 130.400], ["M9", 147.664, 117.600],
  ["M9", 147.664, 120.800], ["M9", 147.664, 124.000], ["M9", 147.664, 127.200],
  ["M9", 147.664, 130.400], ["M9", 153.064, 117.600], ["M9", 153.064, 120.800],
  ["M9", 153.064, 124.000], ["M9", 153.064, 127.200], ["M9", 153.064, 130.400],
  ["M9", 185.464, 117.600], ["M9", 185.464, 120.800], ["M9", 185.464, 124.000],
  ["M9", 185.464, 127.200], ["M9", 185.464, 130.400], ["M9", 190.864, 117.600],
  ["M9", 190.864, 120.800], ["M9", 190.864, 124.000], ["M9", 190.864, 127.200],
  ["M9", 190.864, 130.400], ["M9", 196.264, 117.600], ["M9", 196.264, 120.800],
  ["M9", 196.264, 124.000], ["M9", 196.264, 127.200], ["M9", 196.264, 130.400],
  ["M9", 228.664, 117.600], ["M9", 228.664, 120.800], ["M9", 228.664, 124.000],
  ["M9", 228.664, 127.200], ["M9", 228.664, 130.400], ["M9", 234.064, 117.600],
  ["M9", 234.064, 120.800], ["M9", 234.064, 124.000], ["M9", 234.064, 127.200],
  ["M9", 234.064, 130.400], ["M9", 239.464, 117.600], ["M9", 239.464, 120.800],
  ["M9", 239.464, 124.000], ["M9", 239.464, 127.200], ["M9", 239.464, 130.400],
  ["M9", 271.864, 117.600], ["M9", 271.864, 120.800], ["M9", 271.864, 124.000],
  ["M9", 271.864, 127.200], ["M9", 271.864, 130.400], ["M9", 277.264, 117.600],
  ["M9", 277.264, 120.800], ["M9", 277.264, 124.000], ["M9", 277.264, 127.200],
  ["M9", 277.264, 130.400], ["M9", 282.664, 117.600], ["M9", 282.664, 120.800],
  ["M9", 282.664, 124.000], ["M9", 282.664, 127.200], ["M9", 282.664, 130.400],
  ["M9", 12.664, 160.800], ["M9", 12.664, 164.000], ["M9", 12.664, 167.200],
  ["M9", 12.664, 170.400], ["M9", 12.664, 173.600], ["M9", 18.064, 160.800],
  ["M9", 18.064, 164.000], ["M9", 18.064, 167.200], ["M9", 18.064, 170.400],
  ["M9", 18.064, 173.600], ["M9", 23.464, 160.800], ["M9", 23.464, 164.000],
  ["M9", 23.464, 167.200], ["M9", 23.464, 170.400], ["M9", 23.464, 173.600],
  ["M9", 55.864, 160.800], ["M9", 55.864, 164.000], ["M9", 55.864, 167.200],
  ["M9", 55.864, 170.400], ["M9", 55.864, 173.600], ["M9", 61.264, 160.800],
  ["M9", 61.264, 164.000], ["M9", 61.264, 167.200], ["M9", 61.264, 170.400],
  ["M9", 61.264, 173.600], ["M9", 66.664, 160.800], ["M9", 66.664, 164.000],
  ["M9", 66.664, 167.200], ["M9", 66.664, 170.400], ["M9", 66.664, 173.600],
  ["M9", 99.064, 160.800], ["M9", 99.064, 164.000], ["M9", 99.064, 167.200],
  ["M9", 99.064, 170.400], ["M9", 99.064, 173.600], ["M9", 104.464, 160.800],
  ["M9", 104.464, 164.000], ["M9", 104.464, 167.200], ["M9", 104.464, 170.400],
  ["M9", 104.464, 173.600], ["M9", 109.864, 160.800], ["M9", 109.864, 164.000],
  ["M9", 109.864, 167.200], ["M9", 109.864, 170.400], ["M9", 109.864, 173.600],
  ["M9", 142.264, 160.800], ["M9", 142.264, 164.000], ["M9", 142.264, 167.200],
  ["M9", 142.264, 170.400], ["M9", 142.264, 173.600], ["M9", 147.664, 160.800],
  ["M9", 147.664, 164.000], ["M9", 147.664, 167.200], ["M9", 147.664, 170.400],
  ["M9", 147.664, 173.600], ["M9", 153.064, 160.800], ["M9", 153.064, 164.000],
  ["M9", 153.064, 167.200], ["M9", 153.064, 170.400], ["M9", 153.064, 173.600],
  ["M9", 185.464, 160.800], ["M9", 185.464, 164.000], ["M9", 185.464, 167.200],
  ["M9", 185.464, 170.400], ["M9", 185.464, 173.600], ["M9", 190.864, 160.800],
  ["M9", 190.864, 164.000], ["M9", 190.864, 167.200], ["M9", 190.864, 170.400],
  ["M9", 190.864, 173.600], ["M9", 196.264, 160.800], ["M9", 196.264, 164.000],
  ["M9", 196.264, 167.200], ["M9", 196.264, 170.400], ["M9", 196.264, 173.600],
  ["M9", 228.664, 160.800], ["M9", 228.664, 164.000], ["M9", 228.664, 167.200],
  ["M9", 228.664, 170.400], ["M9", 228.664, 173.600], ["M9", 234.064, 160.800],
  ["M9", 234.064, 164.000], ["M9", 234.064, 167.200], ["M9", 234.064, 170.400],
  ["M9", 234.064, 173.600], ["M9", 239.464, 160.800], ["M9", 239.464, 164.000],
  ["M9", 239.464, 167.200], ["M9", 239.464, 170.400], ["M9", 239.464, 173.600],
  ["M9", 271.864, 160.800], ["M9", 271.864, 164.000], ["M9", 271.864, 167.200],
  ["M9", 271.864, 170.400], ["M9", 271.864, 173.600], ["M9", 277.264, 160.800],
  ["M9", 277.264, 164.000], ["M9", 277.264, 167.200], ["M9", 277.264, 170.400],
  ["M9", 277.264, 173.600], ["M9", 282.664, 160.800], ["M9", 282.664, 164.000],
  ["M9", 282.664, 167.200], ["M9", 282.664, 170.400], ["M9", 282.664, 173.600],
]
sources.VSS = [
  ["M9", 36.964, 9.600], ["M9", 36.964, 12.800], ["M9", 36.964, 16.000],
  ["M9", 36.964, 19.200], ["M9", 36.964, 22.400], ["M9", 42.364, 9.600],
  ["M9", 42.364, 12.800], ["M9", 42.364, 16.000], ["M9", 42.364, 19.200],
  ["M9", 42.364, 22.400], ["M9", 47.764, 9.600], ["M9", 47.764, 12.800],
  ["M9", 47.764, 16.000], ["M9", 47.764, 19.200], ["M9", 47.764, 22.400],
  ["M9", 80.164, 9.600], ["M9", 80.164, 12.800], ["M9", 80.164, 16.000],
  ["M9", 80.164, 19.200], ["M9", 80.164, 22.400], ["M9", 85.564, 9.600],
  ["M9", 85.564, 12.800], ["M9", 85.564, 16.000], ["M9", 85.564, 19.200],
  ["M9", 85.564, 22.400], ["M9", 90.964, 9.600], ["M9", 90.964, 12.800],
  ["M9", 90.964, 16.000], ["M9", 90.964, 19.200], ["M9", 90.964, 22.400],
  ["M9", 123.364, 9.600], ["M9", 123.364, 12.800], ["M9", 123.364, 16.000],
  ["M9", 123.364, 19.200], ["M9", 123.364, 22.400], ["M9", 128.764, 9.600],
  ["M9", 128.764, 12.800], ["M9", 128.764, 16.000], ["M9", 128.764, 19.200],
  ["M9", 128.764, 22.400], ["M9", 134.164, 9.600], ["M9", 134.164, 12.800],
  ["M9", 134.164, 16.000], ["M9", 134.164, 19.200], ["M9", 134.164, 22.400],
  ["M9", 166.564, 9.600], ["M9", 166.564, 12.800], ["M9", 166.564, 16.000],
  ["M9", 166.564, 19.200], ["M9", 166.564, 22.400], ["M9", 171.964, 9.600],
  ["M9", 171.964, 12.800], ["M9", 171.964, 16.000], ["M9", 171.964, 19.200],
  ["M9", 171.964, 22.400], ["M9", 177.364, 9.600], ["M9", 177.364, 12.800],
  ["M9", 177.364, 16.000], ["M9", 177.364, 19.200], ["M9", 177.364, 22.400],
  ["M9", 209.764, 9.600], ["M9", 209.764, 12.800], ["M9", 209.764, 16.000],
  ["M9", 209.764, 19.200], ["M9", 209.764, 22.400], ["M9", 215.164, 9.600],
  ["M9", 215.164, 12.800], ["M9", 215.164, 16.000], ["M9", 215.164, 19.200],
  ["M9", 215.164, 22.400], ["M9", 220.564, 9.600], ["M9", 220.564, 12.800],
  ["M9", 220.564, 16.000], ["M9", 220.564, 19.200], ["M9", 220.564, 22.400],
  ["M9", 252.964, 9.600], ["M9", 252.964, 12.800], ["M9", 252.964, 16.000],
  ["M9", 252.964, 19.200], ["M9", 252.964, 22.400], ["M9", 258.364, 9.600],
  ["M9", 258.364, 12.800], ["M9", 258.364, 16.000], ["M9", 258.364, 19.200],
  ["M9", 258.364, 22.400], ["M9", 263.764, 9.600], ["M9", 263.764, 12.800],
  ["M9", 263.764, 16.000], ["M9", 263.764, 19.200], ["M9", 263.764, 22.400],
  ["M9", 296.164, 9.600], ["M9", 296.164, 12.800], ["M9", 296.164, 16.000],
  ["M9", 296.164, 19.200], ["M9", 296.164, 22.400], ["M9", 301.564, 9.600],
  ["M9", 301.564, 12.800], ["M9", 301.564, 16.000], ["M9", 301.564, 19.200],
  ["M9", 301.564, 22.400], ["M9", 306.964, 9.600], ["M9", 306.964, 12.800],
  ["M9", 306.964, 16.000], ["M9", 306.964, 19.200], ["M9", 306.964, 22.400],
  ["M9", 36.964, 52.800], ["M9", 36.964, 56.000], ["M9", 36.964, 59.200],
  ["M9", 36.964, 62.400], ["M9", 36.964, 65.600], ["M9", 42.364, 52.800],
  ["M9", 42.364, 56.000], ["M9", 42.364, 59.200], ["M9", 42.364, 62.400],
  ["M9", 42.364, 65.600], ["M9", 47.764, 52.800], ["M9", 47.764, 56.000],
  ["M9", 47.764, 59.200], ["M9", 47.764, 62.400], ["M9", 47.764, 65.600],
  ["M9", 80.164, 52.800], ["M9", 80.164, 56.000], ["M9", 80.164, 59.200],
  ["M9", 80.164, 62.400], ["M9", 80.164, 65.600], ["M9", 85.564, 52.800],
  ["M9", 85.564, 56.000], ["M9", 85.564, 59.200], ["M9", 85.564, 62.400],
  ["M9", 85.564, 65.600], ["M9", 90.964, 52.800], ["M9", 90.964, 56.000],
  ["M9", 90.964, 59.200], ["M9", 90.964, 62.400], ["M9", 90.964, 65.600],
  ["M9", 123.364, 52.800], ["M9", 123.364, 56.000], ["M9", 123.364, 59.200],
  ["M9", 123.364, 62.400], ["M9", 123.364, 65.600], ["M9", 128.764, 52.800],
  ["M9", 128.764, 56.000], ["M9", 128.764, 59.200], ["M9", 128.764, 62.400],
  ["M9", 128.764, 65.600], ["M9", 134.164, 52.800], ["M9", 134.164, 56.000],
  ["M9", 134.164, 59.200], ["M9", 134.164, 62.400], ["M9", 134.164, 65.600],
  ["M9", 166.564, 52.800], ["M9", 166.564, 56.000], ["M9", 166.564, 59.200],
  ["M9", 166.564, 62.400], ["M9", 166.564, 65.600], ["M9", 171.964, 52.800],
  ["M9", 171.964, 56.000], ["M9", 171.964, 59.200], ["M9", 171.964, 62.400],
  ["M9", 171.964, 65.600], ["M9", 177.364, 52.800], ["M9", 177.364, 56.000],
  ["M9", 177.364, 59.200], ["M9", 177.364, 62.400], ["M9", 177.364, 65.600],
  ["M9", 209.764, 52.800], ["M9", 209.764, 56.000], ["M9", 209.764, 59.200],
  ["M9", 209.764, 62.400], ["M9", 209.764, 65.600], ["M9", 215.164, 52.800],
  ["M9", 215.164, 56.000], ["M9", 215.164, 59.200], ["M9", 215.164, 62.400],
  ["M9", 215.164, 65.600], ["M9", 220.564, 52.800], ["M9", 220.564, 56.000],
  ["M9", 220.564, 59.200], ["M9", 220.564, 62.400], ["M9", 220.564, 65.600],
  ["M9", 252.964, 52.800], ["M9", 252.964, 56.000], ["M9", 252.964, 59.200],
  ["M9", 252.964, 62.400], ["M9", 252.964, 65.600], ["M9", 258.364, 52.800],
  ["M9", 258.364, 56.000], ["M9", 258.364, 59.200], ["M9", 258.364, 62.400],
  ["M9", 258.364, 65.600], ["M9", 263.764, 52.800], ["M9", 263.764, 56.000],
  ["M9", 263.764, 59.200], ["M9", 263.764, 62.400], ["M9", 263.764, 65.600],
  ["M9", 296.164, 52.800], ["M9", 296.164, 56.000], ["M9", 296.164, 59.200],
  ["M9", 296.164, 62.400], ["M9", 296.164, 65.600], ["M9", 301.564, 52.800],
  ["M9", 301.564, 56.000], ["M9", 301.564, 59.200], ["M9", 301.564, 62.400],
  ["M9", 301.564, 65.600], ["M9", 306.964, 52.800], ["M9", 306.964, 56.000],
  ["M9", 306.964, 59.200], ["M9", 306.964, 62.400], ["M9", 306.964, 65.600],
  ["M9", 36.964, 96.000], ["M9", 36.964, 99.200], ["M9", 36.964, 102.400],
  ["M9", 36.964, 105.600], ["M9", 36.964, 108.800], ["M9", 42.364, 96.000],
  ["M9", 42.364, 99.200], ["M9", 42.364, 102.400], ["M9", 42.364, 105.600],
  ["M9", 42.364, 108.800], ["M9", 47.764, 96.000], ["M9", 47.764, 99.200],
  ["M9", 47.764, 102.400], ["M9", 47.764, 105.600], ["M9", 47.764, 108.800],
  ["M9", 80.164, 96.000], ["M9", 80.164, 99.200], ["M9", 80.164, 102.400],
  ["M9", 80.164, 105.600], ["M9", 80.164, 108.800], ["M9", 85.564, 96.000],
  ["M9", 85.564, 99.200], ["M9", 85.564, 102.400], ["M9", 85.564, 105.600],
  ["M9", 85.564, 108.800], ["M9", 90.964, 96.000], ["M9", 90.964, 99.200],
  ["M9", 90.964, 102.400], ["M9", 90.964, 105.600], ["M9", 90.964, 108.800],
  ["M9", 123.364, 96.000], ["M9", 123.364, 99.200], ["M9", 123.364, 102.400],
  ["M9", 123.364, 105.600], ["M9", 123.364, 108.800], ["M9", 128.764, 96.000],
  ["M9", 128.764, 99.200], ["M9", 128.764, 102.400], ["M9", 128.764, 105.600],
  ["M9", 128.764, 108.800], ["M9", 134.164, 96.000], ["M9", 134.164, 99.200],
  ["M9", 134.164, 102.400], ["M9", 134.164, 105.600], ["M9", 134.164, 108.800],
  ["M9", 166.564, 96.000], ["M9", 166.564, 99.200], ["M9", 166.564, 102.400],
  ["M9", 166.564, 105.600], ["M9", 166.564, 108.800], ["M9", 171.964, 96.000],
  ["M9", 171.964, 99.200], ["M9", 171.964, 102.400], ["M9", 171.964, 105.600],
  ["M9", 171.964, 108.800], ["M9", 177.364, 96.000], ["M9", 177.364, 99.200],
  ["M9", 177.364, 102.400], ["M9", 177.364, 105.600], ["M9", 177.364, 108.800],
  ["M9", 209.764, 96.000], ["M9", 209.764, 99.200], ["M9", 209.764, 102.400],
  ["M9", 209.764, 105.600], ["M9", 209.764, 108.800], ["M9", 215.164, 96.000],
  ["M9", 215.164, 99.200], ["M9", 215.164, 102.400], ["M9", 215.164, 105.600],
  ["M9", 215.164, 108.800], ["M9", 220.564, 96.000], ["M9", 220.564, 99.200],
  ["M9", 220.564, 102.400], ["M9", 220.564, 105.600], ["M9", 220.564, 108.800],
  ["M9", 252.964, 96.000], ["M9", 252.964, 99.200], ["M9", 252.964, 102.400],
  ["M9", 252.964, 105.600], ["M9", 252.964, 108.800], ["M9", 258.364, 96.000],
  ["M9", 258.364, 99.200], ["M9", 258.364, 102.400], ["M9", 258.364, 105.600],
  ["M9", 258.364, 108.800], ["M9", 263.764, 96.000], ["M9", 263.764, 99.200],
  ["M9", 263.764, 102.400], ["M9", 263.764, 105.600], ["M9", 263.764, 108.800],
  ["M9", 296.164, 96.000], ["M9", 296.164, 99.200], ["M9", 296.164, 102.400],
  ["M9", 296.164, 105.600], ["M9", 296.164, 108.800], ["M9", 301.564, 96.000],
  ["M9", 301.564, 99.200], ["M9", 301.564, 102.400], ["M9", 301.564, 105.600],
  ["M9", 301.564, 108.800], ["M9", 306.964, 96.000], ["M9", 306.964, 99.200],
  ["M9", 306.964, 102.400], ["M9", 306.964, 105.600], ["M9", 306.964, 108.800],
  ["M9", 36.964, 139.200], ["M9", 36.964, 142.400], ["M9", 36.964, 145.600],
  ["M9", 36.964, 148.800], ["M9", 36.964, 152.000], ["M9", 42.364, 139.200],
  ["M9", 42.364, 142.400], ["M9", 42.364, 145.600], ["M9", 42.364, 148.800],
  ["M9", 42.364, 152.000], ["M9", 47.764, 139.200], ["M9", 47.764, 142.400],
  ["M9", 47.764, 145.600], ["M9", 47.764, 148.800], ["M9", 47.764, 152.000],
  ["M9", 80.164, 139.200], ["M9", 80.164, 142.400], ["M9", 80.164, 145.600],
  ["M9", 80.164, 148.800], ["M9", 80.164, 152.000], ["M9", 85.564, 139.200],
  ["M9", 85.564, 142.400], ["M9", 85.564, 145.600], ["M9", 85.564, 148.800],
  ["M9", 85.564, 152.000], ["M9", 90.964, 139.200], ["M9", 90.964, 142.400],
  ["M9", 90.964, 145.600], ["M9", 90.964, 148.800], ["M9", 90.964, 152.000],
  ["M9", 123.364, 139.200], ["M9", 123.364, 142.400], ["M9", 123.364, 145.600],
  ["M9", 123.364, 148.800], ["M9", 123.364, 152.000], ["M9", 128.764, 139.200],
  ["M9", 128.764, 142.400], ["M9", 128.764, 145.600], ["M9", 128.764, 148.800],
  ["M9", 128.764, 152.000], ["M9", 134.164, 139.200], ["M9", 134.164, 142.400],
  ["M9", 134.164, 145.600], ["M9", 134.164, 148.800], ["M9", 134.164, 152.000],
  ["M9", 166.564, 139.200], ["M9", 166.564, 142.400], ["M9", 166.564, 145.600],
  ["M9", 166.564, 148.800], ["M9", 166.564, 152.000], ["M9", 171.964, 139.200],
  ["M9", 171.964, 142.400], ["M9", 171.964, 145.600], ["M9", 171.964, 148.800],
  ["M9", 171.964, 152.000], ["M9", 177.364, 139.200], ["M9", 177.364, 142.400],
  ["M9", 177.364, 145.600], ["M9", 177.364, 148.800], ["M9", 177.364, 152.000],
  ["M9", 209.764, 139.200], ["M9", 209.764, 142.400], ["M9", 209.764, 145.600],
  ["M9", 209.764, 148.800], ["M9", 209.764, 152.000], ["M9", 215.164, 139.200],
  ["M9", 215.164, 142.400], ["M9", 215.164, 145.600], ["M9", 215.164, 148.800],
  ["M9", 215.164, 152.000], ["M9", 220.564, 139.200], ["M9", 220.564, 142.400],
  ["M9", 220.564, 145.600], ["M9", 220.564, 148.800], ["M9", 220.564, 152.000],
  ["M9", 252.964, 139.200], ["M9", 252.964, 142.400], ["M9", 252.964, 145.600],
  ["M9", 252.964, 148.800], ["M9", 252.964, 152.000], ["M9", 258.364, 139.200],
  ["M9", 258.364, 142.400], ["M9", 258.364, 145.600], ["M9", 258.364, 148.800],
  ["M9", 258.364, 152.000], ["M9", 263.764, 139.200], ["M9", 263.764, 142.400],
  ["M9", 263.764, 145.600], ["M9", 263.764, 148.800], ["M9", 263.764, 152.000],
  ["M9", 296.164, 139.200], ["M9", 296.164, 142.400], ["M9", 296.164, 145.600],
  ["M9", 296.164, 148.800], ["M9", 296.164, 152.000], ["M9", 301.564, 139.200],
  ["M9", 301.564, 142.400], ["M9", 301.564, 145.600], ["M9", 301.564, 148.800],
  ["M9", 301.564, 152.000], ["M9", 306.964, 139.200], ["M9", 306.964, 142.400],
  ["M9", 306.964, 145.600], ["M9", 306.964, 148.800], ["M9", 306.964, 152.000],
  ["M9", 36.964, 182.400], ["M9", 36.964, 185.600], ["M9", 36.964, 188.800],
  ["M9", 36.964, 192.000], ["M9", 36.964, 195.200], ["M9", 42.364, 182.400],
  ["M9", 42.364, 185.600], ["M9", 42.364, 188.800], ["M9", 42.364, 192.000],
  ["M9", 42.364, 195.200], ["M9", 47.764, 182.400], ["M9", 47.764, 185.600],
  ["M9", 47.764, 188.800], ["M9", 47.764, 192.000], ["M9", 47.764, 195.200],
  ["M9", 80.164, 182.400], ["M9", 80.164, 185.600], ["M9", 80.164, 188.800],
  ["M9", 80.164, 192.000], ["M9", 80.164, 195.200], ["M9", 85.564, 182.400],
  ["M9", 85.564, 185.600], ["M9", 85.564, 188.800], ["M9", 85.564, 192.000],
  ["M9", 85.564, 195.200], ["M9", 90.964, 182.400], ["M9", 90.964, 185.600],
  ["M9", 90.964, 188.800], ["M9", 90.964, 192.000], ["M9", 90.964, 195.200],
  ["M9", 123.364, 182.400], ["M9", 123.364, 185.600], ["M9", 123.364, 188.800],
  ["M9", 123.364, 192.000], ["M9", 123.364, 195.200], ["M9", 128.764, 182.400],
  ["M9", 128.764, 185.600], ["M9", 128.764, 188.800], ["M9", 128.764, 192.000],
  ["M9", 128.764, 195.200], ["M9", 134.164, 182.400], ["M9", 134.164, 185.600],
  ["M9", 134.164, 188.800], ["M9", 134.164, 192.000], ["M9", 134.164, 195.200],
  ["M9", 166.564, 182.400], ["M9", 166.564, 185.600], ["M9", 166.564, 188.800],
  ["M9", 166.564, 192.000], ["M9", 166.564, 195.200], ["M9", 171.964, 182.400],
  ["M9", 171.964, 185.600], ["M9", 171.964, 188.800], ["M9", 171.964, 192.000],
  ["M9", 171.964, 195.200], ["M9", 177.364, 182.400], ["M9", 177.364, 185.600],
  ["M9", 177.364, 188.800], ["M9", 177.364, 192.000], ["M9", 177.364, 195.200],
  ["M9", 209.764, 182.400], ["M9", 209.764, 185.600], ["M9", 209.764, 188.800],
  ["M9", 209.764, 192.000], ["M9", 209.764, 195.200], ["M9", 215.164, 182.400],
  ["M9", 215.164, 185.600], ["M9", 215.164, 188.800], ["M9", 215.164, 192.000],
  ["M9", 215.164, 195.200], ["M9", 220.564, 182.400], ["M9", 220.564, 185.600],
  ["M9", 220.564, 188.800], ["M9", 220.564, 192.000], ["M9", 220.564, 195.200],
  ["M9", 252.964, 182.400], ["M9", 252.964, 185.600], ["M9", 252.964, 188.800],
  ["M9", 252.964, 192.000], ["M9", 252.964, 195.200], ["M9", 258.364, 182.400],
  ["M9", 258.364, 185.600], ["M9", 258.364, 188.800], ["M9", 258.364, 192.000],
  ["M9", 258.364, 195.200], ["M9", 263.764, 182.400], ["M9", 263.764, 185.600],
  ["M9", 263.764, 188.800], ["M9", 263.764, 192.000], ["M9", 263.764, 195.200],
  ["M9", 296.164, 182.400], ["M9", 296.164, 185.600], ["M9", 296.164, 188.800],
  ["M9", 296.164, 192.000], ["M9", 296.164, 195.200], ["M9", 301.564, 182.400],
  ["M9", 301.564, 185.600], ["M9", 301.564, 188.800], ["M9", 301.564, 192.000],
  ["M9", 301.564, 195.200], ["M9", 306.964, 182.400], ["M9", 306.964, 185.600],
  ["M9", 306.964, 188.800], ["M9", 306.964, 192.000], ["M9", 306.964, 195.200],
]
