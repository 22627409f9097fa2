# After global placement

# Stitch the scan chains on the placed flops, then protect the inputs
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] input_diodes.tcl]
