# Row cutting

# Cut the rows under the macros and their halos
# The kit has no tap or end-cap cells. The halo widths match flow/floorplan.tcl.
cut_rows -halo_width_x 10 -halo_width_y 5
