# cwe_lane, for the flow: mode func with the test controls left free

# The flow copies this file into its results, so the functional SDC is found from the project root.
source [file join $::env(PROJECT_DIR) constraints cwe_lane.func.sdc]

# Free test_mode and scan_en so that shift paths get hold repair as well
unset_case_analysis [get_ports {test_mode scan_en}]

# Fanout
# Repair splits nets above 24 loads. With no limit, placement's repair left a BUFx10 on 103 loads
# whose far pins reached 320.5 ps of slew at FF, over the 320 ps limit, after detailed routing.
set_max_fanout 24 [current_design]

# History macros' write pins
# The load registers feed the macros' write data, which need 50 ps of hold, on a clock that
# reaches the macros about 40 ps after the registers. Detailed routing took up to 19 ps of hold
# from these paths against the global route's estimate (-3.5 ps at FF after extraction, with
# repair to 15 ps), so repair works to 15 ps more here. Only the flow reads this file.
set history_macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64" *] -filter "name == clk"]
set_clock_uncertainty -hold 23 $history_macro_clocks
