# Scan enable buffering

# Release the case analysis on scan_en for this step. Held at 0 its net is a constant, and
# repair_design would leave one port driving every scan flop and clock gate unbuffered.
unset_case_analysis [get_ports scan_en]
