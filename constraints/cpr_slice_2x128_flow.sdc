# Synthesis and layout time the functional mode with scan_en left free. Held at 0, scan_en would hide
# every scan input, and the shift paths would get no hold repair. Sign-off times each mode with its own file.
source [file join [file dirname [info script]] cpr_slice_2x128_func.sdc]

# SCAN ENABLE
# Shift mode sets scan_en against both shift clocks. The functional file's input delay on clk stays,
# and the port gets the same budget on ring_clk, so that the ring's scan flops and clock gates see it
# on their own clock and get hold repair, as sign-off's shift mode times them. Against the other
# clock the port event meets the crossing bounds of the functional file (941 ps, no hold), which are
# tighter than shift mode's one shift period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$ring_clock -max 470.5 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
