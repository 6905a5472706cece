# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Connect the port buffers to the supplies
# buffer_ports adds them after the grid's global_connect.
global_connect
