# After global placement: channel fences, then the scan chains by location
source [file join [file dirname [info script]] channels_fence.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
