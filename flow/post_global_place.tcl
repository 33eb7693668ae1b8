# After global placement

# Move the port flops to their pins, then stitch the scan chains by the final positions
source [file join [file dirname [info script]] port_flops.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
