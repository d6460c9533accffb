# the kept spare registers drive nothing until the metal-only revision wires
# them up, so every register is held against the removal of dead logic that
# opens the floorplan step. the scan swap releases them.
set_dont_touch [all_registers -cells]
