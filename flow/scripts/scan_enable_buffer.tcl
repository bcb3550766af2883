# Scan enable tree
# scan_en is held at 0 by case analysis, and repair_design leaves a constant net alone, so its fan-out to every
# scan flop and clock gate would stay one unbuffered net. The case is lifted for this stage only, which lets the
# repair buffer it for slew and load. The next stage reads the SDC with the case again.
unset_case_analysis [get_ports scan_en]
