# Row cutting around macros

# Cut the rows under the lanes and SRAMs, with a halo so no cell abuts a macro edge
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep the SRAM bands to the cells that serve their pins
source [file join [file dirname [info script]] bands.tcl]
