# cells added by placement and repair take their supply pins from the grid rules
global_connect
