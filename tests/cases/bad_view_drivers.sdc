# Constraints that set a port driver past the timing model's reader:
# the driving cell is set through the command's own namespace
source constraints/func.sdc
sta::set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
