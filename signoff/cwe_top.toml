include = "signoff/cwe_top.limits.toml"
design = "design.json"
patience = 4

# The typical view of the lane, for power and clock slew at TT
[vars]
lane_typical = "build/cwe_lane/views/cwe_lane_typical.lib"

[files]
synth = "build/top_back/results/asap7/cwe_top/base/1_2_yosys.v"
odb = "build/top_back/results/asap7/cwe_top/eco3/6_final.odb"
gds = "build/top_back/results/asap7/cwe_top/eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cwe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwe_top.shift.sdc"]

[[macro]]
name = "cwe_lane"
lef = "build/cwe_lane/views/cwe_lane.lef"
gds = "build/cwe_lane/results/asap7/cwe_lane/base/6_final.gds"
lib = { slow = "build/cwe_lane/views/cwe_lane_slow.lib", typical = "$lane_typical", fast = "build/cwe_lane/views/cwe_lane_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# The RTL ties scan_out low, leaves scan_in unread and ties the lanes' scan inputs low. The flow
# swaps the top's flops for their scan twins after the floorplan and stitches the sixteen chains
# through the lanes after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "cwe_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the flow after synthesis, and the chains reach each lane's scan_in pins, which the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves the ring tree for the core tree, or the top's tree for a lane's, so that shift keeps half a cycle of hold margin"

[[allow]]
what = "constant_output"
names = ["egress_status[13]"]
reason = "the interface defines status bit 13 as zero on every beat"

[[allow]]
what = "unread_input"
names = ["ingress_first"]
reason = "the ingress counts the 256 beats of a block itself; ingress_first is registered and checked only by an assertion against that count"

# Supply bumps on M9, one for each net every 43.2 um in both directions, VSS offset from VDD by
# (32.4, 21.6) um, placed as flow/top/bumps.tcl places them for the die. A bump pad is taken as
# 16 um across, so it feeds its M9 strap at five points over 16 um. The lines between the markers
# are written by signoff/bumps.py from the die size and are not edited by hand.
[power]
# Begin generated bump sources: python3 signoff/bumps.py 604.848 294.740
sources.VDD = [
  ["M9", 27.024, 20.570], ["M9", 27.024, 24.570], ["M9", 27.024, 28.570], ["M9", 27.024, 32.570],
  ["M9", 27.024, 36.570], ["M9", 27.024, 63.770], ["M9", 27.024, 67.770], ["M9", 27.024, 71.770],
  ["M9", 27.024, 75.770], ["M9", 27.024, 79.770], ["M9", 27.024, 106.970],
  ["M9", 27.024, 110.970], ["M9", 27.024, 114.970], ["M9", 27.024, 118.970],
  ["M9", 27.024, 122.970], ["M9", 27.024, 150.170], ["M9", 27.024, 154.170],
  ["M9", 27.024, 158.170], ["M9", 27.024, 162.170], ["M9", 27.024, 166.170],
  ["M9", 27.024, 193.370], ["M9", 27.024, 197.370], ["M9", 27.024, 201.370],
  ["M9", 27.024, 205.370], ["M9", 27.024, 209.370], ["M9", 27.024, 236.570],
  ["M9", 27.024, 240.570], ["M9", 27.024, 244.570], ["M9", 27.024, 248.570],
  ["M9", 27.024, 252.570], ["M9", 70.224, 20.570], ["M9", 70.224, 24.570],
  ["M9", 70.224, 28.570], ["M9", 70.224, 32.570], ["M9", 70.224, 36.570], ["M9", 70.224, 63.770],
  ["M9", 70.224, 67.770], ["M9", 70.224, 71.770], ["M9", 70.224, 75.770], ["M9", 70.224, 79.770],
  ["M9", 70.224, 106.970], ["M9", 70.224, 110.970], ["M9", 70.224, 114.970],
  ["M9", 70.224, 118.970], ["M9", 70.224, 122.970], ["M9", 70.224, 150.170],
  ["M9", 70.224, 154.170], ["M9", 70.224, 158.170], ["M9", 70.224, 162.170],
  ["M9", 70.224, 166.170], ["M9", 70.224, 193.370], ["M9", 70.224, 197.370],
  ["M9", 70.224, 201.370], ["M9", 70.224, 205.370], ["M9", 70.224, 209.370],
  ["M9", 70.224, 236.570], ["M9", 70.224, 240.570], ["M9", 70.224, 244.570],
  ["M9", 70.224, 248.570], ["M9", 70.224, 252.570], ["M9", 113.424, 20.570],
  ["M9", 113.424, 24.570], ["M9", 113.424, 28.570], ["M9", 113.424, 32.570],
  ["M9", 113.424, 36.570], ["M9", 113.424, 63.770], ["M9", 113.424, 67.770],
  ["M9", 113.424, 71.770], ["M9", 113.424, 75.770], ["M9", 113.424, 79.770],
  ["M9", 113.424, 106.970], ["M9", 113.424, 110.970], ["M9", 113.424, 114.970],
  ["M9", 113.424, 118.970], ["M9", 113.424, 122.970], ["M9", 113.424, 150.170],
  ["M9", 113.424, 154.170], ["M9", 113.424, 158.170], ["M9", 113.424, 162.170],
  ["M9", 113.424, 166.170], ["M9", 113.424, 193.370], ["M9", 113.424, 197.370],
  ["M9", 113.424, 201.370], ["M9", 113.424, 205.370], ["M9", 113.424, 209.370],
  ["M9", 113.424, 236.570], ["M9", 113.424, 240.570], ["M9", 113.424, 244.570],
  ["M9", 113.424, 248.570], ["M9", 113.424, 252.570], ["M9", 156.624, 20.570],
  ["M9", 156.624, 24.570], ["M9", 156.624, 28.570], ["M9", 156.624, 32.570],
  ["M9", 156.624, 36.570], ["M9", 156.624, 63.770], ["M9", 156.624, 67.770],
  ["M9", 156.624, 71.770], ["M9", 156.624, 75.770], ["M9", 156.624, 79.770],
  ["M9", 156.624, 106.970], ["M9", 156.624, 110.970], ["M9", 156.624, 114.970],
  ["M9", 156.624, 118.970], ["M9", 156.624, 122.970], ["M9", 156.624, 150.170],
  ["M9", 156.624, 154.170], ["M9", 156.624, 158.170], ["M9", 156.624, 162.170],
  ["M9", 156.624, 166.170], ["M9", 156.624, 193.370], ["M9", 156.624, 197.370],
  ["M9", 156.624, 201.370], ["M9", 156.624, 205.370], ["M9", 156.624, 209.370],
  ["M9", 156.624, 236.570], ["M9", 156.624, 240.570], ["M9", 156.624, 244.570],
  ["M9", 156.624, 248.570], ["M9", 156.624, 252.570], ["M9", 199.824, 20.570],
  ["M9", 199.824, 24.570], ["M9", 199.824, 28.570], ["M9", 199.824, 32.570],
  ["M9", 199.824, 36.570], ["M9", 199.824, 63.770], ["M9", 199.824, 67.770],
  ["M9", 199.824, 71.770], ["M9", 199.824, 75.770], ["M9", 199.824, 79.770],
  ["M9", 199.824, 106.970], ["M9", 199.824, 110.970], ["M9", 199.824, 114.970],
  ["M9", 199.824, 118.970], ["M9", 199.824, 122.970], ["M9", 199.824, 150.170],
  ["M9", 199.824, 154.170], ["M9", 199.824, 158.170], ["M9", 199.824, 162.170],
  ["M9", 199.824, 166.170], ["M9", 199.824, 193.370], ["M9", 199.824, 197.370],
  ["M9", 199.824, 201.370], ["M9", 199.824, 205.370], ["M9", 199.824, 209.370],
  ["M9", 199.824, 236.570], ["M9", 199.824, 240.570], ["M9", 199.824, 244.570],
  ["M9", 199.824, 248.570], ["M9", 199.824, 252.570], ["M9", 243.024, 20.570],
  ["M9", 243.024, 24.570], ["M9", 243.024, 28.570], ["M9", 243.024, 32.570],
  ["M9", 243.024, 36.570], ["M9", 243.024, 63.770], ["M9", 243.024, 67.770],
  ["M9", 243.024, 71.770], ["M9", 243.024, 75.770], ["M9", 243.024, 79.770],
  ["M9", 243.024, 106.970], ["M9", 243.024, 110.970], ["M9", 243.024, 114.970],
  ["M9", 243.024, 118.970], ["M9", 243.024, 122.970], ["M9", 243.024, 150.170],
  ["M9", 243.024, 154.170], ["M9", 243.024, 158.170], ["M9", 243.024, 162.170],
  ["M9", 243.024, 166.170], ["M9", 243.024, 193.370], ["M9", 243.024, 197.370],
  ["M9", 243.024, 201.370], ["M9", 243.024, 205.370], ["M9", 243.024, 209.370],
  ["M9", 243.024, 236.570], ["M9", 243.024, 240.570], ["M9", 243.024, 244.570],
  ["M9", 243.024, 248.570], ["M9", 243.024, 252.570], ["M9", 286.224, 20.570],
  ["M9", 286.224, 24.570], ["M9", 286.224, 28.570], ["M9", 286.224, 32.570],
  ["M9", 286.224, 36.570], ["M9", 286.224, 63.770], ["M9", 286.224, 67.770],
  ["M9", 286.224, 71.770], ["M9", 286.224, 75.770], ["M9", 286.224, 79.770],
  ["M9", 286.224, 106.970], ["M9", 286.224, 110.970], ["M9", 286.224, 114.970],
  ["M9", 286.224, 118.970], ["M9", 286.224, 122.970], ["M9", 286.224, 150.170],
  ["M9", 286.224, 154.170], ["M9", 286.224, 158.170], ["M9", 286.224, 162.170],
  ["M9", 286.224, 166.170], ["M9", 286.224, 193.370], ["M9", 286.224, 197.370],
  ["M9", 286.224, 201.370], ["M9", 286.224, 205.370], ["M9", 286.224, 209.370],
  ["M9", 286.224, 236.570], ["M9", 286.224, 240.570], ["M9", 286.224, 244.570],
  ["M9", 286.224, 248.570], ["M9", 286.224, 252.570], ["M9", 329.424, 20.570],
  ["M9", 329.424, 24.570], ["M9", 329.424, 28.570], ["M9", 329.424, 32.570],
  ["M9", 329.424, 36.570], ["M9", 329.424, 63.770], ["M9", 329.424, 67.770],
  ["M9", 329.424, 71.770], ["M9", 329.424, 75.770], ["M9", 329.424, 79.770],
  ["M9", 329.424, 106.970], ["M9", 329.424, 110.970], ["M9", 329.424, 114.970],
  ["M9", 329.424, 118.970], ["M9", 329.424, 122.970], ["M9", 329.424, 150.170],
  ["M9", 329.424, 154.170], ["M9", 329.424, 158.170], ["M9", 329.424, 162.170],
  ["M9", 329.424, 166.170], ["M9", 329.424, 193.370], ["M9", 329.424, 197.370],
  ["M9", 329.424, 201.370], ["M9", 329.424, 205.370], ["M9", 329.424, 209.370],
  ["M9", 329.424, 236.570], ["M9", 329.424, 240.570], ["M9", 329.424, 244.570],
  ["M9", 329.424, 248.570], ["M9", 329.424, 252.570], ["M9", 372.624, 20.570],
  ["M9", 372.624, 24.570], ["M9", 372.624, 28.570], ["M9", 372.624, 32.570],
  ["M9", 372.624, 36.570], ["M9", 372.624, 63.770], ["M9", 372.624, 67.770],
  ["M9", 372.624, 71.770], ["M9", 372.624, 75.770], ["M9", 372.624, 79.770],
  ["M9", 372.624, 106.970], ["M9", 372.624, 110.970], ["M9", 372.624, 114.970],
  ["M9", 372.624, 118.970], ["M9", 372.624, 122.970], ["M9", 372.624, 150.170],
  ["M9", 372.624, 154.170], ["M9", 372.624, 158.170], ["M9", 372.624, 162.170],
  ["M9", 372.624, 166.170], ["M9", 372.624, 193.370], ["M9", 372.624, 197.370],
  ["M9", 372.624, 201.370], ["M9", 372.624, 205.370], ["M9", 372.624, 209.370],
  ["M9", 372.624, 236.570], ["M9", 372.624, 240.570], ["M9", 372.624, 244.570],
  ["M9", 372.624, 248.570], ["M9", 372.624, 252.570], ["M9", 415.824, 20.570],
  ["M9", 415.824, 24.570], ["M9", 415.824, 28.570], ["M9", 415.824, 32.570],
  ["M9", 415.824, 36.570], ["M9", 415.824, 63.770], ["M9", 415.824, 67.770],
  ["M9", 415.824, 71.770], ["M9", 415.824, 75.770], ["M9", 415.824, 79.770],
  ["M9", 415.824, 106.970], ["M9", 415.824, 110.970], ["M9", 415.824, 114.970],
  ["M9", 415.824, 118.970], ["M9", 415.824, 122.970], ["M9", 415.824, 150.170],
  ["M9", 415.824, 154.170], ["M9", 415.824, 158.170], ["M9", 415.824, 162.170],
  ["M9", 415.824, 166.170], ["M9", 415.824, 193.370], ["M9", 415.824, 197.370],
  ["M9", 415.824, 201.370], ["M9", 415.824, 205.370], ["M9", 415.824, 209.370],
  ["M9", 415.824, 236.570], ["M9", 415.824, 240.570], ["M9", 415.824, 244.570],
  ["M9", 415.824, 248.570], ["M9", 415.824, 252.570], ["M9", 459.024, 20.570],
  ["M9", 459.024, 24.570], ["M9", 459.024, 28.570], ["M9", 459.024, 32.570],
  ["M9", 459.024, 36.570], ["M9", 459.024, 63.770], ["M9", 459.024, 67.770],
  ["M9", 459.024, 71.770], ["M9", 459.024, 75.770], ["M9", 459.024, 79.770],
  ["M9", 459.024, 106.970], ["M9", 459.024, 110.970], ["M9", 459.024, 114.970],
  ["M9", 459.024, 118.970], ["M9", 459.024, 122.970], ["M9", 459.024, 150.170],
  ["M9", 459.024, 154.170], ["M9", 459.024, 158.170], ["M9", 459.024, 162.170],
  ["M9", 459.024, 166.170], ["M9", 459.024, 193.370], ["M9", 459.024, 197.370],
  ["M9", 459.024, 201.370], ["M9", 459.024, 205.370], ["M9", 459.024, 209.370],
  ["M9", 459.024, 236.570], ["M9", 459.024, 240.570], ["M9", 459.024, 244.570],
  ["M9", 459.024, 248.570], ["M9", 459.024, 252.570], ["M9", 502.224, 20.570],
  ["M9", 502.224, 24.570], ["M9", 502.224, 28.570], ["M9", 502.224, 32.570],
  ["M9", 502.224, 36.570], ["M9", 502.224, 63.770], ["M9", 502.224, 67.770],
  ["M9", 502.224, 71.770], ["M9", 502.224, 75.770], ["M9", 502.224, 79.770],
  ["M9", 502.224, 106.970], ["M9", 502.224, 110.970], ["M9", 502.224, 114.970],
  ["M9", 502.224, 118.970], ["M9", 502.224, 122.970], ["M9", 502.224, 150.170],
  ["M9", 502.224, 154.170], ["M9", 502.224, 158.170], ["M9", 502.224, 162.170],
  ["M9", 502.224, 166.170], ["M9", 502.224, 193.370], ["M9", 502.224, 197.370],
  ["M9", 502.224, 201.370], ["M9", 502.224, 205.370], ["M9", 502.224, 209.370],
  ["M9", 502.224, 236.570], ["M9", 502.224, 240.570], ["M9", 502.224, 244.570],
  ["M9", 502.224, 248.570], ["M9", 502.224, 252.570], ["M9", 545.424, 20.570],
  ["M9", 545.424, 24.570], ["M9", 545.424, 28.570], ["M9", 545.424, 32.570],
  ["M9", 545.424, 36.570], ["M9", 545.424, 63.770], ["M9", 545.424, 67.770],
  ["M9", 545.424, 71.770], ["M9", 545.424, 75.770], ["M9", 545.424, 79.770],
  ["M9", 545.424, 106.970], ["M9", 545.424, 110.970], ["M9", 545.424, 114.970],
  ["M9", 545.424, 118.970], ["M9", 545.424, 122.970], ["M9", 545.424, 150.170],
  ["M9", 545.424, 154.170], ["M9", 545.424, 158.170], ["M9", 545.424, 162.170],
  ["M9", 545.424, 166.170], ["M9", 545.424, 193.370], ["M9", 545.424, 197.370],
  ["M9", 545.424, 201.370], ["M9", 545.424, 205.370], ["M9", 545.424, 209.370],
  ["M9", 545.424, 236.570], ["M9", 545.424, 240.570], ["M9", 545.424, 244.570],
  ["M9", 545.424, 248.570], ["M9", 545.424, 252.570]
]
sources.VSS = [
  ["M9", 59.424, 42.170], ["M9", 59.424, 46.170], ["M9", 59.424, 50.170], ["M9", 59.424, 54.170],
  ["M9", 59.424, 58.170], ["M9", 59.424, 85.370], ["M9", 59.424, 89.370], ["M9", 59.424, 93.370],
  ["M9", 59.424, 97.370], ["M9", 59.424, 101.370], ["M9", 59.424, 128.570],
  ["M9", 59.424, 132.570], ["M9", 59.424, 136.570], ["M9", 59.424, 140.570],
  ["M9", 59.424, 144.570], ["M9", 59.424, 171.770], ["M9", 59.424, 175.770],
  ["M9", 59.424, 179.770], ["M9", 59.424, 183.770], ["M9", 59.424, 187.770],
  ["M9", 59.424, 214.970], ["M9", 59.424, 218.970], ["M9", 59.424, 222.970],
  ["M9", 59.424, 226.970], ["M9", 59.424, 230.970], ["M9", 59.424, 258.170],
  ["M9", 59.424, 262.170], ["M9", 59.424, 266.170], ["M9", 59.424, 270.170],
  ["M9", 59.424, 274.170], ["M9", 102.624, 42.170], ["M9", 102.624, 46.170],
  ["M9", 102.624, 50.170], ["M9", 102.624, 54.170], ["M9", 102.624, 58.170],
  ["M9", 102.624, 85.370], ["M9", 102.624, 89.370], ["M9", 102.624, 93.370],
  ["M9", 102.624, 97.370], ["M9", 102.624, 101.370], ["M9", 102.624, 128.570],
  ["M9", 102.624, 132.570], ["M9", 102.624, 136.570], ["M9", 102.624, 140.570],
  ["M9", 102.624, 144.570], ["M9", 102.624, 171.770], ["M9", 102.624, 175.770],
  ["M9", 102.624, 179.770], ["M9", 102.624, 183.770], ["M9", 102.624, 187.770],
  ["M9", 102.624, 214.970], ["M9", 102.624, 218.970], ["M9", 102.624, 222.970],
  ["M9", 102.624, 226.970], ["M9", 102.624, 230.970], ["M9", 102.624, 258.170],
  ["M9", 102.624, 262.170], ["M9", 102.624, 266.170], ["M9", 102.624, 270.170],
  ["M9", 102.624, 274.170], ["M9", 145.824, 42.170], ["M9", 145.824, 46.170],
  ["M9", 145.824, 50.170], ["M9", 145.824, 54.170], ["M9", 145.824, 58.170],
  ["M9", 145.824, 85.370], ["M9", 145.824, 89.370], ["M9", 145.824, 93.370],
  ["M9", 145.824, 97.370], ["M9", 145.824, 101.370], ["M9", 145.824, 128.570],
  ["M9", 145.824, 132.570], ["M9", 145.824, 136.570], ["M9", 145.824, 140.570],
  ["M9", 145.824, 144.570], ["M9", 145.824, 171.770], ["M9", 145.824, 175.770],
  ["M9", 145.824, 179.770], ["M9", 145.824, 183.770], ["M9", 145.824, 187.770],
  ["M9", 145.824, 214.970], ["M9", 145.824, 218.970], ["M9", 145.824, 222.970],
  ["M9", 145.824, 226.970], ["M9", 145.824, 230.970], ["M9", 145.824, 258.170],
  ["M9", 145.824, 262.170], ["M9", 145.824, 266.170], ["M9", 145.824, 270.170],
  ["M9", 145.824, 274.170], ["M9", 189.024, 42.170], ["M9", 189.024, 46.170],
  ["M9", 189.024, 50.170], ["M9", 189.024, 54.170], ["M9", 189.024, 58.170],
  ["M9", 189.024, 85.370], ["M9", 189.024, 89.370], ["M9", 189.024, 93.370],
  ["M9", 189.024, 97.370], ["M9", 189.024, 101.370], ["M9", 189.024, 128.570],
  ["M9", 189.024, 132.570], ["M9", 189.024, 136.570], ["M9", 189.024, 140.570],
  ["M9", 189.024, 144.570], ["M9", 189.024, 171.770], ["M9", 189.024, 175.770],
  ["M9", 189.024, 179.770], ["M9", 189.024, 183.770], ["M9", 189.024, 187.770],
  ["M9", 189.024, 214.970], ["M9", 189.024, 218.970], ["M9", 189.024, 222.970],
  ["M9", 189.024, 226.970], ["M9", 189.024, 230.970], ["M9", 189.024, 258.170],
  ["M9", 189.024, 262.170], ["M9", 189.024, 266.170], ["M9", 189.024, 270.170],
  ["M9", 189.024, 274.170], ["M9", 232.224, 42.170], ["M9", 232.224, 46.170],
  ["M9", 232.224, 50.170], ["M9", 232.224, 54.170], ["M9", 232.224, 58.170],
  ["M9", 232.224, 85.370], ["M9", 232.224, 89.370], ["M9", 232.224, 93.370],
  ["M9", 232.224, 97.370], ["M9", 232.224, 101.370], ["M9", 232.224, 128.570],
  ["M9", 232.224, 132.570], ["M9", 232.224, 136.570], ["M9", 232.224, 140.570],
  ["M9", 232.224, 144.570], ["M9", 232.224, 171.770], ["M9", 232.224, 175.770],
  ["M9", 232.224, 179.770], ["M9", 232.224, 183.770], ["M9", 232.224, 187.770],
  ["M9", 232.224, 214.970], ["M9", 232.224, 218.970], ["M9", 232.224, 222.970],
  ["M9", 232.224, 226.970], ["M9", 232.224, 230.970], ["M9", 232.224, 258.170],
  ["M9", 232.224, 262.170], ["M9", 232.224, 266.170], ["M9", 232.224, 270.170],
  ["M9", 232.224, 274.170], ["M9", 275.424, 42.170], ["M9", 275.424, 46.170],
  ["M9", 275.424, 50.170], ["M9", 275.424, 54.170], ["M9", 275.424, 58.170],
  ["M9", 275.424, 85.370], ["M9", 275.424, 89.370], ["M9", 275.424, 93.370],
  ["M9", 275.424, 97.370], ["M9", 275.424, 101.370], ["M9", 275.424, 128.570],
  ["M9", 275.424, 132.570], ["M9", 275.424, 136.570], ["M9", 275.424, 140.570],
  ["M9", 275.424, 144.570], ["M9", 275.424, 171.770], ["M9", 275.424, 175.770],
  ["M9", 275.424, 179.770], ["M9", 275.424, 183.770], ["M9", 275.424, 187.770],
  ["M9", 275.424, 214.970], ["M9", 275.424, 218.970], ["M9", 275.424, 222.970],
  ["M9", 275.424, 226.970], ["M9", 275.424, 230.970], ["M9", 275.424, 258.170],
  ["M9", 275.424, 262.170], ["M9", 275.424, 266.170], ["M9", 275.424, 270.170],
  ["M9", 275.424, 274.170], ["M9", 318.624, 42.170], ["M9", 318.624, 46.170],
  ["M9", 318.624, 50.170], ["M9", 318.624, 54.170], ["M9", 318.624, 58.170],
  ["M9", 318.624, 85.370], ["M9", 318.624, 89.370], ["M9", 318.624, 93.370],
  ["M9", 318.624, 97.370], ["M9", 318.624, 101.370], ["M9", 318.624, 128.570],
  ["M9", 318.624, 132.570], ["M9", 318.624, 136.570], ["M9", 318.624, 140.570],
  ["M9", 318.624, 144.570], ["M9", 318.624, 171.770], ["M9", 318.624, 175.770],
  ["M9", 318.624, 179.770], ["M9", 318.624, 183.770], ["M9", 318.624, 187.770],
  ["M9", 318.624, 214.970], ["M9", 318.624, 218.970], ["M9", 318.624, 222.970],
  ["M9", 318.624, 226.970], ["M9", 318.624, 230.970], ["M9", 318.624, 258.170],
  ["M9", 318.624, 262.170], ["M9", 318.624, 266.170], ["M9", 318.624, 270.170],
  ["M9", 318.624, 274.170], ["M9", 361.824, 42.170], ["M9", 361.824, 46.170],
  ["M9", 361.824, 50.170], ["M9", 361.824, 54.170], ["M9", 361.824, 58.170],
  ["M9", 361.824, 85.370], ["M9", 361.824, 89.370], ["M9", 361.824, 93.370],
  ["M9", 361.824, 97.370], ["M9", 361.824, 101.370], ["M9", 361.824, 128.570],
  ["M9", 361.824, 132.570], ["M9", 361.824, 136.570], ["M9", 361.824, 140.570],
  ["M9", 361.824, 144.570], ["M9", 361.824, 171.770], ["M9", 361.824, 175.770],
  ["M9", 361.824, 179.770], ["M9", 361.824, 183.770], ["M9", 361.824, 187.770],
  ["M9", 361.824, 214.970], ["M9", 361.824, 218.970], ["M9", 361.824, 222.970],
  ["M9", 361.824, 226.970], ["M9", 361.824, 230.970], ["M9", 361.824, 258.170],
  ["M9", 361.824, 262.170], ["M9", 361.824, 266.170], ["M9", 361.824, 270.170],
  ["M9", 361.824, 274.170], ["M9", 405.024, 42.170], ["M9", 405.024, 46.170],
  ["M9", 405.024, 50.170], ["M9", 405.024, 54.170], ["M9", 405.024, 58.170],
  ["M9", 405.024, 85.370], ["M9", 405.024, 89.370], ["M9", 405.024, 93.370],
  ["M9", 405.024, 97.370], ["M9", 405.024, 101.370], ["M9", 405.024, 128.570],
  ["M9", 405.024, 132.570], ["M9", 405.024, 136.570], ["M9", 405.024, 140.570],
  ["M9", 405.024, 144.570], ["M9", 405.024, 171.770], ["M9", 405.024, 175.770],
  ["M9", 405.024, 179.770], ["M9", 405.024, 183.770], ["M9", 405.024, 187.770],
  ["M9", 405.024, 214.970], ["M9", 405.024, 218.970], ["M9", 405.024, 222.970],
  ["M9", 405.024, 226.970], ["M9", 405.024, 230.970], ["M9", 405.024, 258.170],
  ["M9", 405.024, 262.170], ["M9", 405.024, 266.170], ["M9", 405.024, 270.170],
  ["M9", 405.024, 274.170], ["M9", 448.224, 42.170], ["M9", 448.224, 46.170],
  ["M9", 448.224, 50.170], ["M9", 448.224, 54.170], ["M9", 448.224, 58.170],
  ["M9", 448.224, 85.370], ["M9", 448.224, 89.370], ["M9", 448.224, 93.370],
  ["M9", 448.224, 97.370], ["M9", 448.224, 101.370], ["M9", 448.224, 128.570],
  ["M9", 448.224, 132.570], ["M9", 448.224, 136.570], ["M9", 448.224, 140.570],
  ["M9", 448.224, 144.570], ["M9", 448.224, 171.770], ["M9", 448.224, 175.770],
  ["M9", 448.224, 179.770], ["M9", 448.224, 183.770], ["M9", 448.224, 187.770],
  ["M9", 448.224, 214.970], ["M9", 448.224, 218.970], ["M9", 448.224, 222.970],
  ["M9", 448.224, 226.970], ["M9", 448.224, 230.970], ["M9", 448.224, 258.170],
  ["M9", 448.224, 262.170], ["M9", 448.224, 266.170], ["M9", 448.224, 270.170],
  ["M9", 448.224, 274.170], ["M9", 491.424, 42.170], ["M9", 491.424, 46.170],
  ["M9", 491.424, 50.170], ["M9", 491.424, 54.170], ["M9", 491.424, 58.170],
  ["M9", 491.424, 85.370], ["M9", 491.424, 89.370], ["M9", 491.424, 93.370],
  ["M9", 491.424, 97.370], ["M9", 491.424, 101.370], ["M9", 491.424, 128.570],
  ["M9", 491.424, 132.570], ["M9", 491.424, 136.570], ["M9", 491.424, 140.570],
  ["M9", 491.424, 144.570], ["M9", 491.424, 171.770], ["M9", 491.424, 175.770],
  ["M9", 491.424, 179.770], ["M9", 491.424, 183.770], ["M9", 491.424, 187.770],
  ["M9", 491.424, 214.970], ["M9", 491.424, 218.970], ["M9", 491.424, 222.970],
  ["M9", 491.424, 226.970], ["M9", 491.424, 230.970], ["M9", 491.424, 258.170],
  ["M9", 491.424, 262.170], ["M9", 491.424, 266.170], ["M9", 491.424, 270.170],
  ["M9", 491.424, 274.170], ["M9", 534.624, 42.170], ["M9", 534.624, 46.170],
  ["M9", 534.624, 50.170], ["M9", 534.624, 54.170], ["M9", 534.624, 58.170],
  ["M9", 534.624, 85.370], ["M9", 534.624, 89.370], ["M9", 534.624, 93.370],
  ["M9", 534.624, 97.370], ["M9", 534.624, 101.370], ["M9", 534.624, 128.570],
  ["M9", 534.624, 132.570], ["M9", 534.624, 136.570], ["M9", 534.624, 140.570],
  ["M9", 534.624, 144.570], ["M9", 534.624, 171.770], ["M9", 534.624, 175.770],
  ["M9", 534.624, 179.770], ["M9", 534.624, 183.770], ["M9", 534.624, 187.770],
  ["M9", 534.624, 214.970], ["M9", 534.624, 218.970], ["M9", 534.624, 222.970],
  ["M9", 534.624, 226.970], ["M9", 534.624, 230.970], ["M9", 534.624, 258.170],
  ["M9", 534.624, 262.170], ["M9", 534.624, 266.170], ["M9", 534.624, 270.170],
  ["M9", 534.624, 274.170], ["M9", 577.824, 42.170], ["M9", 577.824, 46.170],
  ["M9", 577.824, 50.170], ["M9", 577.824, 54.170], ["M9", 577.824, 58.170],
  ["M9", 577.824, 85.370], ["M9", 577.824, 89.370], ["M9", 577.824, 93.370],
  ["M9", 577.824, 97.370], ["M9", 577.824, 101.370], ["M9", 577.824, 128.570],
  ["M9", 577.824, 132.570], ["M9", 577.824, 136.570], ["M9", 577.824, 140.570],
  ["M9", 577.824, 144.570], ["M9", 577.824, 171.770], ["M9", 577.824, 175.770],
  ["M9", 577.824, 179.770], ["M9", 577.824, 183.770], ["M9", 577.824, 187.770],
  ["M9", 577.824, 214.970], ["M9", 577.824, 218.970], ["M9", 577.824, 222.970],
  ["M9", 577.824, 226.970], ["M9", 577.824, 230.970], ["M9", 577.824, 258.170],
  ["M9", 577.824, 262.170], ["M9", 577.824, 266.170], ["M9", 577.824, 270.170],
  ["M9", 577.824, 274.170]
]
# End generated bump sources

# Clock domain crossings between the core and ring domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.acknowledge", "u_ring_node.u_crossing.request", "u_ring_node.u_registers.control[0]"]
reason = "counter request and acknowledge, and CONTROL bit 0, each through a two-flop cwe_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.reset_out_n", "u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "ring reset: asserted at once through the clear pins, released through two ring_clk flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_ring_sync.reset_out_n", "u_core_reset_ring_sync.stage1"]
modes = ["func"]
reason = "core reset seen in the ring domain: asserted at once, released through two ring_clk flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.counter_address"]
to = ["u_ring_node.u_crossing.holding"]
reason = "the counter address is held from before the request rises until it falls, and the core side takes it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.holding"]
to = ["u_ring_node.u_crossing.fetch_data"]
reason = "the counter byte is held from before the acknowledge rises until the request falls, and the ring side takes it only after the acknowledge has passed its synchronizer"
