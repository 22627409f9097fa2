# After global placement

# Split the SRAM band nets, then stitch the scan chains on the placed flops
source [file join [file dirname [info script]] band_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
