# Liberty of each corner, by its code in the library file names
set corner_codes {slow SS typical TT fast FF}

# The views are written from the mission constraints less the driving
# cells, which the model would count into every arc through the clock port,
# and less the case analysis, so that the scan arcs stay in the model.
set view_sdc constraints/wsb_slice/func.sdc
set dropped_commands {set_driving_cell set_case_analysis}
