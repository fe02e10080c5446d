# test_mode is held by case analysis, so repair_design would leave its net alone, though it drives
# every clock gate's test enable and the reset bypasses (16 ns of slew unbuffered). The case
# analysis is lifted for this step only, and the net is buffered like any other.
unset_case_analysis [get_ports test_mode]
