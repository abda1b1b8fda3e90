include = "signoff/kratie_mro.limits.toml"
design = "design.json"

[files]
synth = "build/kratie_mro/results/asap7/kratie_mro/base/1_2_yosys.v"
def = "build/kratie_mro/final.def"
gds = "build/kratie_mro/results/asap7/kratie_mro/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kratie_mro_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kratie_mro_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 16 to 20 are stitched after the first global placement; chains 0 to 15 pass through the partitions"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "mro_part"
lef = "build/mro_part/views/mro_part.lef"
gds = "build/mro_part/results/asap7/mro_part/base/6_final.gds"
lib = { slow = "build/mro_part/views/mro_part_slow.lib", typical = "build/mro_part/views/mro_part_typ.lib", fast = "build/mro_part/views/mro_part_fast.lib" }

# Bump array. Each rail has a bump every 43.2 um in both directions, four pitches of its M9
# straps, and the VSS array sits 27 um east and 21.6 um south of the VDD array, so every bump
# lands on a strap of its own rail. A bump's 16 um pad covers one strap, which it feeds at three
# points 7 um apart. The array is laid from the die origin for the 384.048 x 256.5 um die that
# the 118.8 um partition gives, and pads stay 8 um inside the die; a new partition outline moves
# the die edge and needs the rows and columns counted again.
[power]
sources.VDD = [
  ["M9", 12.664, 28.1], ["M9", 12.664, 35.1], ["M9", 12.664, 42.1],
  ["M9", 55.864, 28.1], ["M9", 55.864, 35.1], ["M9", 55.864, 42.1],
  ["M9", 99.064, 28.1], ["M9", 99.064, 35.1], ["M9", 99.064, 42.1],
  ["M9", 142.264, 28.1], ["M9", 142.264, 35.1], ["M9", 142.264, 42.1],
  ["M9", 185.464, 28.1], ["M9", 185.464, 35.1], ["M9", 185.464, 42.1],
  ["M9", 228.664, 28.1], ["M9", 228.664, 35.1], ["M9", 228.664, 42.1],
  ["M9", 271.864, 28.1], ["M9", 271.864, 35.1], ["M9", 271.864, 42.1],
  ["M9", 315.064, 28.1], ["M9", 315.064, 35.1], ["M9", 315.064, 42.1],
  ["M9", 358.264, 28.1], ["M9", 358.264, 35.1], ["M9", 358.264, 42.1],
  ["M9", 12.664, 71.3], ["M9", 12.664, 78.3], ["M9", 12.664, 85.3],
  ["M9", 55.864, 71.3], ["M9", 55.864, 78.3], ["M9", 55.864, 85.3],
  ["M9", 99.064, 71.3], ["M9", 99.064, 78.3], ["M9", 99.064, 85.3],
  ["M9", 142.264, 71.3], ["M9", 142.264, 78.3], ["M9", 142.264, 85.3],
  ["M9", 185.464, 71.3], ["M9", 185.464, 78.3], ["M9", 185.464, 85.3],
  ["M9", 228.664, 71.3], ["M9", 228.664, 78.3], ["M9", 228.664, 85.3],
  ["M9", 271.864, 71.3], ["M9", 271.864, 78.3], ["M9", 271.864, 85.3],
  ["M9", 315.064, 71.3], ["M9", 315.064, 78.3], ["M9", 315.064, 85.3],
  ["M9", 358.264, 71.3], ["M9", 358.264, 78.3], ["M9", 358.264, 85.3],
  ["M9", 12.664, 114.5], ["M9", 12.664, 121.5], ["M9", 12.664, 128.5],
  ["M9", 55.864, 114.5], ["M9", 55.864, 121.5], ["M9", 55.864, 128.5],
  ["M9", 99.064, 114.5], ["M9", 99.064, 121.5], ["M9", 99.064, 128.5],
  ["M9", 142.264, 114.5], ["M9", 142.264, 121.5], ["M9", 142.264, 128.5],
  ["M9", 185.464, 114.5], ["M9", 185.464, 121.5], ["M9", 185.464, 128.5],
  ["M9", 228.664, 114.5], ["M9", 228.664, 121.5], ["M9", 228.664, 128.5],
  ["M9", 271.864, 114.5], ["M9", 271.864, 121.5], ["M9", 271.864, 128.5],
  ["M9", 315.064, 114.5], ["M9", 315.064, 121.5], ["M9", 315.064, 128.5],
  ["M9", 358.264, 114.5], ["M9", 358.264, 121.5], ["M9", 358.264, 128.5],
  ["M9", 12.664, 157.7], ["M9", 12.664, 164.7], ["M9", 12.664, 171.7],
  ["M9", 55.864, 157.7], ["M9", 55.864, 164.7], ["M9", 55.864, 171.7],
  ["M9", 99.064, 157.7], ["M9", 99.064, 164.7], ["M9", 99.064, 171.7],
  ["M9", 142.264, 157.7], ["M9", 142.264, 164.7], ["M9", 142.264, 171.7],
  ["M9", 185.464, 157.7], ["M9", 185.464, 164.7], ["M9", 185.464, 171.7],
  ["M9", 228.664, 157.7], ["M9", 228.664, 164.7], ["M9", 228.664, 171.7],
  ["M9", 271.864, 157.7], ["M9", 271.864, 164.7], ["M9", 271.864, 171.7],
  ["M9", 315.064, 157.7], ["M9", 315.064, 164.7], ["M9", 315.064, 171.7],
  ["M9", 358.264, 157.7], ["M9", 358.264, 164.7], ["M9", 358.264, 171.7],
  ["M9", 12.664, 200.9], ["M9", 12.664, 207.9], ["M9", 12.664, 214.9],
  ["M9", 55.864, 200.9], ["M9", 55.864, 207.9], ["M9", 55.864, 214.9],
  ["M9", 99.064, 200.9], ["M9", 99.064, 207.9], ["M9", 99.064, 214.9],
  ["M9", 142.264, 200.9], ["M9", 142.264, 207.9], ["M9", 142.264, 214.9],
  ["M9", 185.464, 200.9], ["M9", 185.464, 207.9], ["M9", 185.464, 214.9],
  ["M9", 228.664, 200.9], ["M9", 228.664, 207.9], ["M9", 228.664, 214.9],
  ["M9", 271.864, 200.9], ["M9", 271.864, 207.9], ["M9", 271.864, 214.9],
  ["M9", 315.064, 200.9], ["M9", 315.064, 207.9], ["M9", 315.064, 214.9],
  ["M9", 358.264, 200.9], ["M9", 358.264, 207.9], ["M9", 358.264, 214.9],
]
sources.VSS = [
  ["M9", 39.664, 6.5], ["M9", 39.664, 13.5], ["M9", 39.664, 20.5],
  ["M9", 82.864, 6.5], ["M9", 82.864, 13.5], ["M9", 82.864, 20.5],
  ["M9", 126.064, 6.5], ["M9", 126.064, 13.5], ["M9", 126.064, 20.5],
  ["M9", 169.264, 6.5], ["M9", 169.264, 13.5], ["M9", 169.264, 20.5],
  ["M9", 212.464, 6.5], ["M9", 212.464, 13.5], ["M9", 212.464, 20.5],
  ["M9", 255.664, 6.5], ["M9", 255.664, 13.5], ["M9", 255.664, 20.5],
  ["M9", 298.864, 6.5], ["M9", 298.864, 13.5], ["M9", 298.864, 20.5],
  ["M9", 342.064, 6.5], ["M9", 342.064, 13.5], ["M9", 342.064, 20.5],
  ["M9", 39.664, 49.7], ["M9", 39.664, 56.7], ["M9", 39.664, 63.7],
  ["M9", 82.864, 49.7], ["M9", 82.864, 56.7], ["M9", 82.864, 63.7],
  ["M9", 126.064, 49.7], ["M9", 126.064, 56.7], ["M9", 126.064, 63.7],
  ["M9", 169.264, 49.7], ["M9", 169.264, 56.7], ["M9", 169.264, 63.7],
  ["M9", 212.464, 49.7], ["M9", 212.464, 56.7], ["M9", 212.464, 63.7],
  ["M9", 255.664, 49.7], ["M9", 255.664, 56.7], ["M9", 255.664, 63.7],
  ["M9", 298.864, 49.7], ["M9", 298.864, 56.7], ["M9", 298.864, 63.7],
  ["M9", 342.064, 49.7], ["M9", 342.064, 56.7], ["M9", 342.064, 63.7],
  ["M9", 39.664, 92.9], ["M9", 39.664, 99.9], ["M9", 39.664, 106.9],
  ["M9", 82.864, 92.9], ["M9", 82.864, 99.9], ["M9", 82.864, 106.9],
  ["M9", 126.064, 92.9], ["M9", 126.064, 99.9], ["M9", 126.064, 106.9],
  ["M9", 169.264, 92.9], ["M9", 169.264, 99.9], ["M9", 169.264, 106.9],
  ["M9", 212.464, 92.9], ["M9", 212.464, 99.9], ["M9", 212.464, 106.9],
  ["M9", 255.664, 92.9], ["M9", 255.664, 99.9], ["M9", 255.664, 106.9],
  ["M9", 298.864, 92.9], ["M9", 298.864, 99.9], ["M9", 298.864, 106.9],
  ["M9", 342.064, 92.9], ["M9", 342.064, 99.9], ["M9", 342.064, 106.9],
  ["M9", 39.664, 136.1], ["M9", 39.664, 143.1], ["M9", 39.664, 150.1],
  ["M9", 82.864, 136.1], ["M9", 82.864, 143.1], ["M9", 82.864, 150.1],
  ["M9", 126.064, 136.1], ["M9", 126.064, 143.1], ["M9", 126.064, 150.1],
  ["M9", 169.264, 136.1], ["M9", 169.264, 143.1], ["M9", 169.264, 150.1],
  ["M9", 212.464, 136.1], ["M9", 212.464, 143.1], ["M9", 212.464, 150.1],
  ["M9", 255.664, 136.1], ["M9", 255.664, 143.1], ["M9", 255.664, 150.1],
  ["M9", 298.864, 136.1], ["M9", 298.864, 143.1], ["M9", 298.864, 150.1],
  ["M9", 342.064, 136.1], ["M9", 342.064, 143.1], ["M9", 342.064, 150.1],
  ["M9", 39.664, 179.3], ["M9", 39.664, 186.3], ["M9", 39.664, 193.3],
  ["M9", 82.864, 179.3], ["M9", 82.864, 186.3], ["M9", 82.864, 193.3],
  ["M9", 126.064, 179.3], ["M9", 126.064, 186.3], ["M9", 126.064, 193.3],
  ["M9", 169.264, 179.3], ["M9", 169.264, 186.3], ["M9", 169.264, 193.3],
  ["M9", 212.464, 179.3], ["M9", 212.464, 186.3], ["M9", 212.464, 193.3],
  ["M9", 255.664, 179.3], ["M9", 255.664, 186.3], ["M9", 255.664, 193.3],
  ["M9", 298.864, 179.3], ["M9", 298.864, 186.3], ["M9", 298.864, 193.3],
  ["M9", 342.064, 179.3], ["M9", 342.064, 186.3], ["M9", 342.064, 193.3],
  ["M9", 39.664, 222.5], ["M9", 39.664, 229.5], ["M9", 39.664, 236.5],
  ["M9", 82.864, 222.5], ["M9", 82.864, 229.5], ["M9", 82.864, 236.5],
  ["M9", 126.064, 222.5], ["M9", 126.064, 229.5], ["M9", 126.064, 236.5],
  ["M9", 169.264, 222.5], ["M9", 169.264, 229.5], ["M9", 169.264, 236.5],
  ["M9", 212.464, 222.5], ["M9", 212.464, 229.5], ["M9", 212.464, 236.5],
  ["M9", 255.664, 222.5], ["M9", 255.664, 229.5], ["M9", 255.664, 236.5],
  ["M9", 298.864, 222.5], ["M9", 298.864, 229.5], ["M9", 298.864, 236.5],
  ["M9", 342.064, 222.5], ["M9", 342.064, 229.5], ["M9", 342.064, 236.5],
]
