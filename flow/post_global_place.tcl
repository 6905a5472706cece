# After global placement

# Connect the port buffers to the supplies
# buffer_ports adds them after the grid's global_connect.
global_connect
