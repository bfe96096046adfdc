# cwe_top for the implementation flow: mode func with test_mode and scan_en left free, so that
# shift paths are placed and repaired too. Sign-off reads the mode files instead.

source $::env(TOP_CONSTRAINTS)/cwe_top.func.sdc

# Test inputs free
# unset_case_analysis drops the functional values, and scan_clk joins the clocks.
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk shares the root muxes with core_clk and ring_clk, so it never runs a register
# together with either of them.
set_clock_groups -physically_exclusive -group {core_clk ring_clk} -group scan_clk

# scan_en changes only while scan_clk runs. The mode file's core_clk delay on it stays, since an
# input delay that counts from a reference pin cannot be replaced, so its functional paths are cut
# instead. Sign-off holds scan_en by case analysis in mode func. Here its delay counts from the
# ideal clock, which would miss hold at every scan flop by the tree's latency, so only mode shift
# judges its hold, against the mean arrival.
set_input_delay -clock scan_clk -max 5000 -add_delay [get_ports scan_en]
set_input_delay -clock scan_clk -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks {core_clk ring_clk}]
set_false_path -hold -from [get_ports scan_en]

# Mode shift times every data port at 0 ps of hold against scan_clk's mean arrival. Its ring
# inputs reach registers of the ring tree, which mode func times against that tree's own mean,
# so without these delays the flow repairs none of the hold that mode shift judges there. The
# hold side alone is added, since setup in mode shift has half of the 10 ns scan period.
# scan_clk passes the core tree's root mux in shift, and the ring tree's few registers hardly move
# its mean, so the register nearest the core tree's mean stands as its reference. Measuring
# scan_clk's own mean here, with test_mode free to select the clock ahead of every register, did
# not end within 25 minutes.
set scan_arrival [list -clock scan_clk {*}[lrange $core_arrival 2 end]]
set shift_data_inputs [get_ports {ingress_valid ingress_first ingress_tag[*] ingress_ref_tag[*]
  ingress_data[*] egress_ready ring_in_valid ring_in_data[*] scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 -add_delay $shift_data_inputs
set_output_delay {*}$scan_arrival -min 0 -add_delay [all_outputs]

# test_mode is set before either clock starts and then held, so none of its paths, the select of
# the root muxes included, is timed here. The mode files hold it by case analysis.
set_false_path -from [get_ports test_mode]
