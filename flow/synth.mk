# synthesis at the slow corner; the first Vt named gives the flops and clock buffers
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export NUM_CORES             ?= 4

# the stock adder map and ABC inside Yosys's own script give slow logic at SS
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
