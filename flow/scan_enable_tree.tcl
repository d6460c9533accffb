# scan enable tree
# the functional constraints hold scan_en at 0, and the timer gives nets that
# carry a constant no slew, so repair would pass over the tree that shift
# mode switches. the case is lifted for this step's repair, and later steps
# read the constraints as they are.
unset_case_analysis [get_ports scan_en]
