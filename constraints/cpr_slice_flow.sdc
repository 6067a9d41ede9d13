# Synthesis and layout time the functional mode with scan_en left free. Held at 0, scan_en would hide
# every scan input, and the shift paths would get no hold repair. Sign-off times each mode with its own file.
source [file join [file dirname [info script]] cpr_slice_func.sdc]

# SCAN ENABLE
# Its input delay on clk stays as in the functional file. The ring's scan flops then see it through the
# clk to ring_clk bound, which is tighter than the shift interface needs.
unset_case_analysis [get_ports scan_en]
