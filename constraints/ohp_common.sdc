# ============================================================================
# ohp_common.sdc           Units, port electrics and derates of ohp
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Port electrics
# ----------------------------------------------------------------------------

# The neighbouring blocks and the chip clock tree drive every input through
# an x4 buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# An input pin of the neighbour and about 20 um of wire
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Data slew and fanout are held inside the range that the kit characterizes
# well, rather than at the Liberty's 320 ps edge (Specification, section 10.5)
set_max_transition 160 [current_design]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
