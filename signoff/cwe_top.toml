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
# Begin generated bump sources: python3 signoff/bumps.py 635.952 307.700
sources.VDD = [
  ["M9", 20.976, 5.450], ["M9", 20.976, 9.450], ["M9", 20.976, 13.450], ["M9", 20.976, 17.450],
  ["M9", 20.976, 21.450], ["M9", 20.976, 48.650], ["M9", 20.976, 52.650], ["M9", 20.976, 56.650],
  ["M9", 20.976, 60.650], ["M9", 20.976, 64.650], ["M9", 20.976, 91.850], ["M9", 20.976, 95.850],
  ["M9", 20.976, 99.850], ["M9", 20.976, 103.850], ["M9", 20.976, 107.850],
  ["M9", 20.976, 135.050], ["M9", 20.976, 139.050], ["M9", 20.976, 143.050],
  ["M9", 20.976, 147.050], ["M9", 20.976, 151.050], ["M9", 20.976, 178.250],
  ["M9", 20.976, 182.250], ["M9", 20.976, 186.250], ["M9", 20.976, 190.250],
  ["M9", 20.976, 194.250], ["M9", 20.976, 221.450], ["M9", 20.976, 225.450],
  ["M9", 20.976, 229.450], ["M9", 20.976, 233.450], ["M9", 20.976, 237.450],
  ["M9", 20.976, 264.650], ["M9", 20.976, 268.650], ["M9", 20.976, 272.650],
  ["M9", 20.976, 276.650], ["M9", 20.976, 280.650], ["M9", 64.176, 5.450], ["M9", 64.176, 9.450],
  ["M9", 64.176, 13.450], ["M9", 64.176, 17.450], ["M9", 64.176, 21.450], ["M9", 64.176, 48.650],
  ["M9", 64.176, 52.650], ["M9", 64.176, 56.650], ["M9", 64.176, 60.650], ["M9", 64.176, 64.650],
  ["M9", 64.176, 91.850], ["M9", 64.176, 95.850], ["M9", 64.176, 99.850],
  ["M9", 64.176, 103.850], ["M9", 64.176, 107.850], ["M9", 64.176, 135.050],
  ["M9", 64.176, 139.050], ["M9", 64.176, 143.050], ["M9", 64.176, 147.050],
  ["M9", 64.176, 151.050], ["M9", 64.176, 178.250], ["M9", 64.176, 182.250],
  ["M9", 64.176, 186.250], ["M9", 64.176, 190.250], ["M9", 64.176, 194.250],
  ["M9", 64.176, 221.450], ["M9", 64.176, 225.450], ["M9", 64.176, 229.450],
  ["M9", 64.176, 233.450], ["M9", 64.176, 237.450], ["M9", 64.176, 264.650],
  ["M9", 64.176, 268.650], ["M9", 64.176, 272.650], ["M9", 64.176, 276.650],
  ["M9", 64.176, 280.650], ["M9", 107.376, 5.450], ["M9", 107.376, 9.450],
  ["M9", 107.376, 13.450], ["M9", 107.376, 17.450], ["M9", 107.376, 21.450],
  ["M9", 107.376, 48.650], ["M9", 107.376, 52.650], ["M9", 107.376, 56.650],
  ["M9", 107.376, 60.650], ["M9", 107.376, 64.650], ["M9", 107.376, 91.850],
  ["M9", 107.376, 95.850], ["M9", 107.376, 99.850], ["M9", 107.376, 103.850],
  ["M9", 107.376, 107.850], ["M9", 107.376, 135.050], ["M9", 107.376, 139.050],
  ["M9", 107.376, 143.050], ["M9", 107.376, 147.050], ["M9", 107.376, 151.050],
  ["M9", 107.376, 178.250], ["M9", 107.376, 182.250], ["M9", 107.376, 186.250],
  ["M9", 107.376, 190.250], ["M9", 107.376, 194.250], ["M9", 107.376, 221.450],
  ["M9", 107.376, 225.450], ["M9", 107.376, 229.450], ["M9", 107.376, 233.450],
  ["M9", 107.376, 237.450], ["M9", 107.376, 264.650], ["M9", 107.376, 268.650],
  ["M9", 107.376, 272.650], ["M9", 107.376, 276.650], ["M9", 107.376, 280.650],
  ["M9", 150.576, 5.450], ["M9", 150.576, 9.450], ["M9", 150.576, 13.450],
  ["M9", 150.576, 17.450], ["M9", 150.576, 21.450], ["M9", 150.576, 48.650],
  ["M9", 150.576, 52.650], ["M9", 150.576, 56.650], ["M9", 150.576, 60.650],
  ["M9", 150.576, 64.650], ["M9", 150.576, 91.850], ["M9", 150.576, 95.850],
  ["M9", 150.576, 99.850], ["M9", 150.576, 103.850], ["M9", 150.576, 107.850],
  ["M9", 150.576, 135.050], ["M9", 150.576, 139.050], ["M9", 150.576, 143.050],
  ["M9", 150.576, 147.050], ["M9", 150.576, 151.050], ["M9", 150.576, 178.250],
  ["M9", 150.576, 182.250], ["M9", 150.576, 186.250], ["M9", 150.576, 190.250],
  ["M9", 150.576, 194.250], ["M9", 150.576, 221.450], ["M9", 150.576, 225.450],
  ["M9", 150.576, 229.450], ["M9", 150.576, 233.450], ["M9", 150.576, 237.450],
  ["M9", 150.576, 264.650], ["M9", 150.576, 268.650], ["M9", 150.576, 272.650],
  ["M9", 150.576, 276.650], ["M9", 150.576, 280.650], ["M9", 193.776, 5.450],
  ["M9", 193.776, 9.450], ["M9", 193.776, 13.450], ["M9", 193.776, 17.450],
  ["M9", 193.776, 21.450], ["M9", 193.776, 48.650], ["M9", 193.776, 52.650],
  ["M9", 193.776, 56.650], ["M9", 193.776, 60.650], ["M9", 193.776, 64.650],
  ["M9", 193.776, 91.850], ["M9", 193.776, 95.850], ["M9", 193.776, 99.850],
  ["M9", 193.776, 103.850], ["M9", 193.776, 107.850], ["M9", 193.776, 135.050],
  ["M9", 193.776, 139.050], ["M9", 193.776, 143.050], ["M9", 193.776, 147.050],
  ["M9", 193.776, 151.050], ["M9", 193.776, 178.250], ["M9", 193.776, 182.250],
  ["M9", 193.776, 186.250], ["M9", 193.776, 190.250], ["M9", 193.776, 194.250],
  ["M9", 193.776, 221.450], ["M9", 193.776, 225.450], ["M9", 193.776, 229.450],
  ["M9", 193.776, 233.450], ["M9", 193.776, 237.450], ["M9", 193.776, 264.650],
  ["M9", 193.776, 268.650], ["M9", 193.776, 272.650], ["M9", 193.776, 276.650],
  ["M9", 193.776, 280.650], ["M9", 236.976, 5.450], ["M9", 236.976, 9.450],
  ["M9", 236.976, 13.450], ["M9", 236.976, 17.450], ["M9", 236.976, 21.450],
  ["M9", 236.976, 48.650], ["M9", 236.976, 52.650], ["M9", 236.976, 56.650],
  ["M9", 236.976, 60.650], ["M9", 236.976, 64.650], ["M9", 236.976, 91.850],
  ["M9", 236.976, 95.850], ["M9", 236.976, 99.850], ["M9", 236.976, 103.850],
  ["M9", 236.976, 107.850], ["M9", 236.976, 135.050], ["M9", 236.976, 139.050],
  ["M9", 236.976, 143.050], ["M9", 236.976, 147.050], ["M9", 236.976, 151.050],
  ["M9", 236.976, 178.250], ["M9", 236.976, 182.250], ["M9", 236.976, 186.250],
  ["M9", 236.976, 190.250], ["M9", 236.976, 194.250], ["M9", 236.976, 221.450],
  ["M9", 236.976, 225.450], ["M9", 236.976, 229.450], ["M9", 236.976, 233.450],
  ["M9", 236.976, 237.450], ["M9", 236.976, 264.650], ["M9", 236.976, 268.650],
  ["M9", 236.976, 272.650], ["M9", 236.976, 276.650], ["M9", 236.976, 280.650],
  ["M9", 280.176, 5.450], ["M9", 280.176, 9.450], ["M9", 280.176, 13.450],
  ["M9", 280.176, 17.450], ["M9", 280.176, 21.450], ["M9", 280.176, 48.650],
  ["M9", 280.176, 52.650], ["M9", 280.176, 56.650], ["M9", 280.176, 60.650],
  ["M9", 280.176, 64.650], ["M9", 280.176, 91.850], ["M9", 280.176, 95.850],
  ["M9", 280.176, 99.850], ["M9", 280.176, 103.850], ["M9", 280.176, 107.850],
  ["M9", 280.176, 135.050], ["M9", 280.176, 139.050], ["M9", 280.176, 143.050],
  ["M9", 280.176, 147.050], ["M9", 280.176, 151.050], ["M9", 280.176, 178.250],
  ["M9", 280.176, 182.250], ["M9", 280.176, 186.250], ["M9", 280.176, 190.250],
  ["M9", 280.176, 194.250], ["M9", 280.176, 221.450], ["M9", 280.176, 225.450],
  ["M9", 280.176, 229.450], ["M9", 280.176, 233.450], ["M9", 280.176, 237.450],
  ["M9", 280.176, 264.650], ["M9", 280.176, 268.650], ["M9", 280.176, 272.650],
  ["M9", 280.176, 276.650], ["M9", 280.176, 280.650], ["M9", 323.376, 5.450],
  ["M9", 323.376, 9.450], ["M9", 323.376, 13.450], ["M9", 323.376, 17.450],
  ["M9", 323.376, 21.450], ["M9", 323.376, 48.650], ["M9", 323.376, 52.650],
  ["M9", 323.376, 56.650], ["M9", 323.376, 60.650], ["M9", 323.376, 64.650],
  ["M9", 323.376, 91.850], ["M9", 323.376, 95.850], ["M9", 323.376, 99.850],
  ["M9", 323.376, 103.850], ["M9", 323.376, 107.850], ["M9", 323.376, 135.050],
  ["M9", 323.376, 139.050], ["M9", 323.376, 143.050], ["M9", 323.376, 147.050],
  ["M9", 323.376, 151.050], ["M9", 323.376, 178.250], ["M9", 323.376, 182.250],
  ["M9", 323.376, 186.250], ["M9", 323.376, 190.250], ["M9", 323.376, 194.250],
  ["M9", 323.376, 221.450], ["M9", 323.376, 225.450], ["M9", 323.376, 229.450],
  ["M9", 323.376, 233.450], ["M9", 323.376, 237.450], ["M9", 323.376, 264.650],
  ["M9", 323.376, 268.650], ["M9", 323.376, 272.650], ["M9", 323.376, 276.650],
  ["M9", 323.376, 280.650], ["M9", 366.576, 5.450], ["M9", 366.576, 9.450],
  ["M9", 366.576, 13.450], ["M9", 366.576, 17.450], ["M9", 366.576, 21.450],
  ["M9", 366.576, 48.650], ["M9", 366.576, 52.650], ["M9", 366.576, 56.650],
  ["M9", 366.576, 60.650], ["M9", 366.576, 64.650], ["M9", 366.576, 91.850],
  ["M9", 366.576, 95.850], ["M9", 366.576, 99.850], ["M9", 366.576, 103.850],
  ["M9", 366.576, 107.850], ["M9", 366.576, 135.050], ["M9", 366.576, 139.050],
  ["M9", 366.576, 143.050], ["M9", 366.576, 147.050], ["M9", 366.576, 151.050],
  ["M9", 366.576, 178.250], ["M9", 366.576, 182.250], ["M9", 366.576, 186.250],
  ["M9", 366.576, 190.250], ["M9", 366.576, 194.250], ["M9", 366.576, 221.450],
  ["M9", 366.576, 225.450], ["M9", 366.576, 229.450], ["M9", 366.576, 233.450],
  ["M9", 366.576, 237.450], ["M9", 366.576, 264.650], ["M9", 366.576, 268.650],
  ["M9", 366.576, 272.650], ["M9", 366.576, 276.650], ["M9", 366.576, 280.650],
  ["M9", 409.776, 5.450], ["M9", 409.776, 9.450], ["M9", 409.776, 13.450],
  ["M9", 409.776, 17.450], ["M9", 409.776, 21.450], ["M9", 409.776, 48.650],
  ["M9", 409.776, 52.650], ["M9", 409.776, 56.650], ["M9", 409.776, 60.650],
  ["M9", 409.776, 64.650], ["M9", 409.776, 91.850], ["M9", 409.776, 95.850],
  ["M9", 409.776, 99.850], ["M9", 409.776, 103.850], ["M9", 409.776, 107.850],
  ["M9", 409.776, 135.050], ["M9", 409.776, 139.050], ["M9", 409.776, 143.050],
  ["M9", 409.776, 147.050], ["M9", 409.776, 151.050], ["M9", 409.776, 178.250],
  ["M9", 409.776, 182.250], ["M9", 409.776, 186.250], ["M9", 409.776, 190.250],
  ["M9", 409.776, 194.250], ["M9", 409.776, 221.450], ["M9", 409.776, 225.450],
  ["M9", 409.776, 229.450], ["M9", 409.776, 233.450], ["M9", 409.776, 237.450],
  ["M9", 409.776, 264.650], ["M9", 409.776, 268.650], ["M9", 409.776, 272.650],
  ["M9", 409.776, 276.650], ["M9", 409.776, 280.650], ["M9", 452.976, 5.450],
  ["M9", 452.976, 9.450], ["M9", 452.976, 13.450], ["M9", 452.976, 17.450],
  ["M9", 452.976, 21.450], ["M9", 452.976, 48.650], ["M9", 452.976, 52.650],
  ["M9", 452.976, 56.650], ["M9", 452.976, 60.650], ["M9", 452.976, 64.650],
  ["M9", 452.976, 91.850], ["M9", 452.976, 95.850], ["M9", 452.976, 99.850],
  ["M9", 452.976, 103.850], ["M9", 452.976, 107.850], ["M9", 452.976, 135.050],
  ["M9", 452.976, 139.050], ["M9", 452.976, 143.050], ["M9", 452.976, 147.050],
  ["M9", 452.976, 151.050], ["M9", 452.976, 178.250], ["M9", 452.976, 182.250],
  ["M9", 452.976, 186.250], ["M9", 452.976, 190.250], ["M9", 452.976, 194.250],
  ["M9", 452.976, 221.450], ["M9", 452.976, 225.450], ["M9", 452.976, 229.450],
  ["M9", 452.976, 233.450], ["M9", 452.976, 237.450], ["M9", 452.976, 264.650],
  ["M9", 452.976, 268.650], ["M9", 452.976, 272.650], ["M9", 452.976, 276.650],
  ["M9", 452.976, 280.650], ["M9", 496.176, 5.450], ["M9", 496.176, 9.450],
  ["M9", 496.176, 13.450], ["M9", 496.176, 17.450], ["M9", 496.176, 21.450],
  ["M9", 496.176, 48.650], ["M9", 496.176, 52.650], ["M9", 496.176, 56.650],
  ["M9", 496.176, 60.650], ["M9", 496.176, 64.650], ["M9", 496.176, 91.850],
  ["M9", 496.176, 95.850], ["M9", 496.176, 99.850], ["M9", 496.176, 103.850],
  ["M9", 496.176, 107.850], ["M9", 496.176, 135.050], ["M9", 496.176, 139.050],
  ["M9", 496.176, 143.050], ["M9", 496.176, 147.050], ["M9", 496.176, 151.050],
  ["M9", 496.176, 178.250], ["M9", 496.176, 182.250], ["M9", 496.176, 186.250],
  ["M9", 496.176, 190.250], ["M9", 496.176, 194.250], ["M9", 496.176, 221.450],
  ["M9", 496.176, 225.450], ["M9", 496.176, 229.450], ["M9", 496.176, 233.450],
  ["M9", 496.176, 237.450], ["M9", 496.176, 264.650], ["M9", 496.176, 268.650],
  ["M9", 496.176, 272.650], ["M9", 496.176, 276.650], ["M9", 496.176, 280.650],
  ["M9", 539.376, 5.450], ["M9", 539.376, 9.450], ["M9", 539.376, 13.450],
  ["M9", 539.376, 17.450], ["M9", 539.376, 21.450], ["M9", 539.376, 48.650],
  ["M9", 539.376, 52.650], ["M9", 539.376, 56.650], ["M9", 539.376, 60.650],
  ["M9", 539.376, 64.650], ["M9", 539.376, 91.850], ["M9", 539.376, 95.850],
  ["M9", 539.376, 99.850], ["M9", 539.376, 103.850], ["M9", 539.376, 107.850],
  ["M9", 539.376, 135.050], ["M9", 539.376, 139.050], ["M9", 539.376, 143.050],
  ["M9", 539.376, 147.050], ["M9", 539.376, 151.050], ["M9", 539.376, 178.250],
  ["M9", 539.376, 182.250], ["M9", 539.376, 186.250], ["M9", 539.376, 190.250],
  ["M9", 539.376, 194.250], ["M9", 539.376, 221.450], ["M9", 539.376, 225.450],
  ["M9", 539.376, 229.450], ["M9", 539.376, 233.450], ["M9", 539.376, 237.450],
  ["M9", 539.376, 264.650], ["M9", 539.376, 268.650], ["M9", 539.376, 272.650],
  ["M9", 539.376, 276.650], ["M9", 539.376, 280.650], ["M9", 582.576, 5.450],
  ["M9", 582.576, 9.450], ["M9", 582.576, 13.450], ["M9", 582.576, 17.450],
  ["M9", 582.576, 21.450], ["M9", 582.576, 48.650], ["M9", 582.576, 52.650],
  ["M9", 582.576, 56.650], ["M9", 582.576, 60.650], ["M9", 582.576, 64.650],
  ["M9", 582.576, 91.850], ["M9", 582.576, 95.850], ["M9", 582.576, 99.850],
  ["M9", 582.576, 103.850], ["M9", 582.576, 107.850], ["M9", 582.576, 135.050],
  ["M9", 582.576, 139.050], ["M9", 582.576, 143.050], ["M9", 582.576, 147.050],
  ["M9", 582.576, 151.050], ["M9", 582.576, 178.250], ["M9", 582.576, 182.250],
  ["M9", 582.576, 186.250], ["M9", 582.576, 190.250], ["M9", 582.576, 194.250],
  ["M9", 582.576, 221.450], ["M9", 582.576, 225.450], ["M9", 582.576, 229.450],
  ["M9", 582.576, 233.450], ["M9", 582.576, 237.450], ["M9", 582.576, 264.650],
  ["M9", 582.576, 268.650], ["M9", 582.576, 272.650], ["M9", 582.576, 276.650],
  ["M9", 582.576, 280.650]
]
sources.VSS = [
  ["M9", 53.376, 27.050], ["M9", 53.376, 31.050], ["M9", 53.376, 35.050], ["M9", 53.376, 39.050],
  ["M9", 53.376, 43.050], ["M9", 53.376, 70.250], ["M9", 53.376, 74.250], ["M9", 53.376, 78.250],
  ["M9", 53.376, 82.250], ["M9", 53.376, 86.250], ["M9", 53.376, 113.450],
  ["M9", 53.376, 117.450], ["M9", 53.376, 121.450], ["M9", 53.376, 125.450],
  ["M9", 53.376, 129.450], ["M9", 53.376, 156.650], ["M9", 53.376, 160.650],
  ["M9", 53.376, 164.650], ["M9", 53.376, 168.650], ["M9", 53.376, 172.650],
  ["M9", 53.376, 199.850], ["M9", 53.376, 203.850], ["M9", 53.376, 207.850],
  ["M9", 53.376, 211.850], ["M9", 53.376, 215.850], ["M9", 53.376, 243.050],
  ["M9", 53.376, 247.050], ["M9", 53.376, 251.050], ["M9", 53.376, 255.050],
  ["M9", 53.376, 259.050], ["M9", 53.376, 286.250], ["M9", 53.376, 290.250],
  ["M9", 53.376, 294.250], ["M9", 53.376, 298.250], ["M9", 53.376, 302.250],
  ["M9", 96.576, 27.050], ["M9", 96.576, 31.050], ["M9", 96.576, 35.050], ["M9", 96.576, 39.050],
  ["M9", 96.576, 43.050], ["M9", 96.576, 70.250], ["M9", 96.576, 74.250], ["M9", 96.576, 78.250],
  ["M9", 96.576, 82.250], ["M9", 96.576, 86.250], ["M9", 96.576, 113.450],
  ["M9", 96.576, 117.450], ["M9", 96.576, 121.450], ["M9", 96.576, 125.450],
  ["M9", 96.576, 129.450], ["M9", 96.576, 156.650], ["M9", 96.576, 160.650],
  ["M9", 96.576, 164.650], ["M9", 96.576, 168.650], ["M9", 96.576, 172.650],
  ["M9", 96.576, 199.850], ["M9", 96.576, 203.850], ["M9", 96.576, 207.850],
  ["M9", 96.576, 211.850], ["M9", 96.576, 215.850], ["M9", 96.576, 243.050],
  ["M9", 96.576, 247.050], ["M9", 96.576, 251.050], ["M9", 96.576, 255.050],
  ["M9", 96.576, 259.050], ["M9", 96.576, 286.250], ["M9", 96.576, 290.250],
  ["M9", 96.576, 294.250], ["M9", 96.576, 298.250], ["M9", 96.576, 302.250],
  ["M9", 139.776, 27.050], ["M9", 139.776, 31.050], ["M9", 139.776, 35.050],
  ["M9", 139.776, 39.050], ["M9", 139.776, 43.050], ["M9", 139.776, 70.250],
  ["M9", 139.776, 74.250], ["M9", 139.776, 78.250], ["M9", 139.776, 82.250],
  ["M9", 139.776, 86.250], ["M9", 139.776, 113.450], ["M9", 139.776, 117.450],
  ["M9", 139.776, 121.450], ["M9", 139.776, 125.450], ["M9", 139.776, 129.450],
  ["M9", 139.776, 156.650], ["M9", 139.776, 160.650], ["M9", 139.776, 164.650],
  ["M9", 139.776, 168.650], ["M9", 139.776, 172.650], ["M9", 139.776, 199.850],
  ["M9", 139.776, 203.850], ["M9", 139.776, 207.850], ["M9", 139.776, 211.850],
  ["M9", 139.776, 215.850], ["M9", 139.776, 243.050], ["M9", 139.776, 247.050],
  ["M9", 139.776, 251.050], ["M9", 139.776, 255.050], ["M9", 139.776, 259.050],
  ["M9", 139.776, 286.250], ["M9", 139.776, 290.250], ["M9", 139.776, 294.250],
  ["M9", 139.776, 298.250], ["M9", 139.776, 302.250], ["M9", 182.976, 27.050],
  ["M9", 182.976, 31.050], ["M9", 182.976, 35.050], ["M9", 182.976, 39.050],
  ["M9", 182.976, 43.050], ["M9", 182.976, 70.250], ["M9", 182.976, 74.250],
  ["M9", 182.976, 78.250], ["M9", 182.976, 82.250], ["M9", 182.976, 86.250],
  ["M9", 182.976, 113.450], ["M9", 182.976, 117.450], ["M9", 182.976, 121.450],
  ["M9", 182.976, 125.450], ["M9", 182.976, 129.450], ["M9", 182.976, 156.650],
  ["M9", 182.976, 160.650], ["M9", 182.976, 164.650], ["M9", 182.976, 168.650],
  ["M9", 182.976, 172.650], ["M9", 182.976, 199.850], ["M9", 182.976, 203.850],
  ["M9", 182.976, 207.850], ["M9", 182.976, 211.850], ["M9", 182.976, 215.850],
  ["M9", 182.976, 243.050], ["M9", 182.976, 247.050], ["M9", 182.976, 251.050],
  ["M9", 182.976, 255.050], ["M9", 182.976, 259.050], ["M9", 182.976, 286.250],
  ["M9", 182.976, 290.250], ["M9", 182.976, 294.250], ["M9", 182.976, 298.250],
  ["M9", 182.976, 302.250], ["M9", 226.176, 27.050], ["M9", 226.176, 31.050],
  ["M9", 226.176, 35.050], ["M9", 226.176, 39.050], ["M9", 226.176, 43.050],
  ["M9", 226.176, 70.250], ["M9", 226.176, 74.250], ["M9", 226.176, 78.250],
  ["M9", 226.176, 82.250], ["M9", 226.176, 86.250], ["M9", 226.176, 113.450],
  ["M9", 226.176, 117.450], ["M9", 226.176, 121.450], ["M9", 226.176, 125.450],
  ["M9", 226.176, 129.450], ["M9", 226.176, 156.650], ["M9", 226.176, 160.650],
  ["M9", 226.176, 164.650], ["M9", 226.176, 168.650], ["M9", 226.176, 172.650],
  ["M9", 226.176, 199.850], ["M9", 226.176, 203.850], ["M9", 226.176, 207.850],
  ["M9", 226.176, 211.850], ["M9", 226.176, 215.850], ["M9", 226.176, 243.050],
  ["M9", 226.176, 247.050], ["M9", 226.176, 251.050], ["M9", 226.176, 255.050],
  ["M9", 226.176, 259.050], ["M9", 226.176, 286.250], ["M9", 226.176, 290.250],
  ["M9", 226.176, 294.250], ["M9", 226.176, 298.250], ["M9", 226.176, 302.250],
  ["M9", 269.376, 27.050], ["M9", 269.376, 31.050], ["M9", 269.376, 35.050],
  ["M9", 269.376, 39.050], ["M9", 269.376, 43.050], ["M9", 269.376, 70.250],
  ["M9", 269.376, 74.250], ["M9", 269.376, 78.250], ["M9", 269.376, 82.250],
  ["M9", 269.376, 86.250], ["M9", 269.376, 113.450], ["M9", 269.376, 117.450],
  ["M9", 269.376, 121.450], ["M9", 269.376, 125.450], ["M9", 269.376, 129.450],
  ["M9", 269.376, 156.650], ["M9", 269.376, 160.650], ["M9", 269.376, 164.650],
  ["M9", 269.376, 168.650], ["M9", 269.376, 172.650], ["M9", 269.376, 199.850],
  ["M9", 269.376, 203.850], ["M9", 269.376, 207.850], ["M9", 269.376, 211.850],
  ["M9", 269.376, 215.850], ["M9", 269.376, 243.050], ["M9", 269.376, 247.050],
  ["M9", 269.376, 251.050], ["M9", 269.376, 255.050], ["M9", 269.376, 259.050],
  ["M9", 269.376, 286.250], ["M9", 269.376, 290.250], ["M9", 269.376, 294.250],
  ["M9", 269.376, 298.250], ["M9", 269.376, 302.250], ["M9", 312.576, 27.050],
  ["M9", 312.576, 31.050], ["M9", 312.576, 35.050], ["M9", 312.576, 39.050],
  ["M9", 312.576, 43.050], ["M9", 312.576, 70.250], ["M9", 312.576, 74.250],
  ["M9", 312.576, 78.250], ["M9", 312.576, 82.250], ["M9", 312.576, 86.250],
  ["M9", 312.576, 113.450], ["M9", 312.576, 117.450], ["M9", 312.576, 121.450],
  ["M9", 312.576, 125.450], ["M9", 312.576, 129.450], ["M9", 312.576, 156.650],
  ["M9", 312.576, 160.650], ["M9", 312.576, 164.650], ["M9", 312.576, 168.650],
  ["M9", 312.576, 172.650], ["M9", 312.576, 199.850], ["M9", 312.576, 203.850],
  ["M9", 312.576, 207.850], ["M9", 312.576, 211.850], ["M9", 312.576, 215.850],
  ["M9", 312.576, 243.050], ["M9", 312.576, 247.050], ["M9", 312.576, 251.050],
  ["M9", 312.576, 255.050], ["M9", 312.576, 259.050], ["M9", 312.576, 286.250],
  ["M9", 312.576, 290.250], ["M9", 312.576, 294.250], ["M9", 312.576, 298.250],
  ["M9", 312.576, 302.250], ["M9", 355.776, 27.050], ["M9", 355.776, 31.050],
  ["M9", 355.776, 35.050], ["M9", 355.776, 39.050], ["M9", 355.776, 43.050],
  ["M9", 355.776, 70.250], ["M9", 355.776, 74.250], ["M9", 355.776, 78.250],
  ["M9", 355.776, 82.250], ["M9", 355.776, 86.250], ["M9", 355.776, 113.450],
  ["M9", 355.776, 117.450], ["M9", 355.776, 121.450], ["M9", 355.776, 125.450],
  ["M9", 355.776, 129.450], ["M9", 355.776, 156.650], ["M9", 355.776, 160.650],
  ["M9", 355.776, 164.650], ["M9", 355.776, 168.650], ["M9", 355.776, 172.650],
  ["M9", 355.776, 199.850], ["M9", 355.776, 203.850], ["M9", 355.776, 207.850],
  ["M9", 355.776, 211.850], ["M9", 355.776, 215.850], ["M9", 355.776, 243.050],
  ["M9", 355.776, 247.050], ["M9", 355.776, 251.050], ["M9", 355.776, 255.050],
  ["M9", 355.776, 259.050], ["M9", 355.776, 286.250], ["M9", 355.776, 290.250],
  ["M9", 355.776, 294.250], ["M9", 355.776, 298.250], ["M9", 355.776, 302.250],
  ["M9", 398.976, 27.050], ["M9", 398.976, 31.050], ["M9", 398.976, 35.050],
  ["M9", 398.976, 39.050], ["M9", 398.976, 43.050], ["M9", 398.976, 70.250],
  ["M9", 398.976, 74.250], ["M9", 398.976, 78.250], ["M9", 398.976, 82.250],
  ["M9", 398.976, 86.250], ["M9", 398.976, 113.450], ["M9", 398.976, 117.450],
  ["M9", 398.976, 121.450], ["M9", 398.976, 125.450], ["M9", 398.976, 129.450],
  ["M9", 398.976, 156.650], ["M9", 398.976, 160.650], ["M9", 398.976, 164.650],
  ["M9", 398.976, 168.650], ["M9", 398.976, 172.650], ["M9", 398.976, 199.850],
  ["M9", 398.976, 203.850], ["M9", 398.976, 207.850], ["M9", 398.976, 211.850],
  ["M9", 398.976, 215.850], ["M9", 398.976, 243.050], ["M9", 398.976, 247.050],
  ["M9", 398.976, 251.050], ["M9", 398.976, 255.050], ["M9", 398.976, 259.050],
  ["M9", 398.976, 286.250], ["M9", 398.976, 290.250], ["M9", 398.976, 294.250],
  ["M9", 398.976, 298.250], ["M9", 398.976, 302.250], ["M9", 442.176, 27.050],
  ["M9", 442.176, 31.050], ["M9", 442.176, 35.050], ["M9", 442.176, 39.050],
  ["M9", 442.176, 43.050], ["M9", 442.176, 70.250], ["M9", 442.176, 74.250],
  ["M9", 442.176, 78.250], ["M9", 442.176, 82.250], ["M9", 442.176, 86.250],
  ["M9", 442.176, 113.450], ["M9", 442.176, 117.450], ["M9", 442.176, 121.450],
  ["M9", 442.176, 125.450], ["M9", 442.176, 129.450], ["M9", 442.176, 156.650],
  ["M9", 442.176, 160.650], ["M9", 442.176, 164.650], ["M9", 442.176, 168.650],
  ["M9", 442.176, 172.650], ["M9", 442.176, 199.850], ["M9", 442.176, 203.850],
  ["M9", 442.176, 207.850], ["M9", 442.176, 211.850], ["M9", 442.176, 215.850],
  ["M9", 442.176, 243.050], ["M9", 442.176, 247.050], ["M9", 442.176, 251.050],
  ["M9", 442.176, 255.050], ["M9", 442.176, 259.050], ["M9", 442.176, 286.250],
  ["M9", 442.176, 290.250], ["M9", 442.176, 294.250], ["M9", 442.176, 298.250],
  ["M9", 442.176, 302.250], ["M9", 485.376, 27.050], ["M9", 485.376, 31.050],
  ["M9", 485.376, 35.050], ["M9", 485.376, 39.050], ["M9", 485.376, 43.050],
  ["M9", 485.376, 70.250], ["M9", 485.376, 74.250], ["M9", 485.376, 78.250],
  ["M9", 485.376, 82.250], ["M9", 485.376, 86.250], ["M9", 485.376, 113.450],
  ["M9", 485.376, 117.450], ["M9", 485.376, 121.450], ["M9", 485.376, 125.450],
  ["M9", 485.376, 129.450], ["M9", 485.376, 156.650], ["M9", 485.376, 160.650],
  ["M9", 485.376, 164.650], ["M9", 485.376, 168.650], ["M9", 485.376, 172.650],
  ["M9", 485.376, 199.850], ["M9", 485.376, 203.850], ["M9", 485.376, 207.850],
  ["M9", 485.376, 211.850], ["M9", 485.376, 215.850], ["M9", 485.376, 243.050],
  ["M9", 485.376, 247.050], ["M9", 485.376, 251.050], ["M9", 485.376, 255.050],
  ["M9", 485.376, 259.050], ["M9", 485.376, 286.250], ["M9", 485.376, 290.250],
  ["M9", 485.376, 294.250], ["M9", 485.376, 298.250], ["M9", 485.376, 302.250],
  ["M9", 528.576, 27.050], ["M9", 528.576, 31.050], ["M9", 528.576, 35.050],
  ["M9", 528.576, 39.050], ["M9", 528.576, 43.050], ["M9", 528.576, 70.250],
  ["M9", 528.576, 74.250], ["M9", 528.576, 78.250], ["M9", 528.576, 82.250],
  ["M9", 528.576, 86.250], ["M9", 528.576, 113.450], ["M9", 528.576, 117.450],
  ["M9", 528.576, 121.450], ["M9", 528.576, 125.450], ["M9", 528.576, 129.450],
  ["M9", 528.576, 156.650], ["M9", 528.576, 160.650], ["M9", 528.576, 164.650],
  ["M9", 528.576, 168.650], ["M9", 528.576, 172.650], ["M9", 528.576, 199.850],
  ["M9", 528.576, 203.850], ["M9", 528.576, 207.850], ["M9", 528.576, 211.850],
  ["M9", 528.576, 215.850], ["M9", 528.576, 243.050], ["M9", 528.576, 247.050],
  ["M9", 528.576, 251.050], ["M9", 528.576, 255.050], ["M9", 528.576, 259.050],
  ["M9", 528.576, 286.250], ["M9", 528.576, 290.250], ["M9", 528.576, 294.250],
  ["M9", 528.576, 298.250], ["M9", 528.576, 302.250], ["M9", 571.776, 27.050],
  ["M9", 571.776, 31.050], ["M9", 571.776, 35.050], ["M9", 571.776, 39.050],
  ["M9", 571.776, 43.050], ["M9", 571.776, 70.250], ["M9", 571.776, 74.250],
  ["M9", 571.776, 78.250], ["M9", 571.776, 82.250], ["M9", 571.776, 86.250],
  ["M9", 571.776, 113.450], ["M9", 571.776, 117.450], ["M9", 571.776, 121.450],
  ["M9", 571.776, 125.450], ["M9", 571.776, 129.450], ["M9", 571.776, 156.650],
  ["M9", 571.776, 160.650], ["M9", 571.776, 164.650], ["M9", 571.776, 168.650],
  ["M9", 571.776, 172.650], ["M9", 571.776, 199.850], ["M9", 571.776, 203.850],
  ["M9", 571.776, 207.850], ["M9", 571.776, 211.850], ["M9", 571.776, 215.850],
  ["M9", 571.776, 243.050], ["M9", 571.776, 247.050], ["M9", 571.776, 251.050],
  ["M9", 571.776, 255.050], ["M9", 571.776, 259.050], ["M9", 571.776, 286.250],
  ["M9", 571.776, 290.250], ["M9", 571.776, 294.250], ["M9", 571.776, 298.250],
  ["M9", 571.776, 302.250], ["M9", 614.976, 27.050], ["M9", 614.976, 31.050],
  ["M9", 614.976, 35.050], ["M9", 614.976, 39.050], ["M9", 614.976, 43.050],
  ["M9", 614.976, 70.250], ["M9", 614.976, 74.250], ["M9", 614.976, 78.250],
  ["M9", 614.976, 82.250], ["M9", 614.976, 86.250], ["M9", 614.976, 113.450],
  ["M9", 614.976, 117.450], ["M9", 614.976, 121.450], ["M9", 614.976, 125.450],
  ["M9", 614.976, 129.450], ["M9", 614.976, 156.650], ["M9", 614.976, 160.650],
  ["M9", 614.976, 164.650], ["M9", 614.976, 168.650], ["M9", 614.976, 172.650],
  ["M9", 614.976, 199.850], ["M9", 614.976, 203.850], ["M9", 614.976, 207.850],
  ["M9", 614.976, 211.850], ["M9", 614.976, 215.850], ["M9", 614.976, 243.050],
  ["M9", 614.976, 247.050], ["M9", 614.976, 251.050], ["M9", 614.976, 255.050],
  ["M9", 614.976, 259.050], ["M9", 614.976, 286.250], ["M9", 614.976, 290.250],
  ["M9", 614.976, 294.250], ["M9", 614.976, 298.250], ["M9", 614.976, 302.250]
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
