# After the power grid: the west M8 pairs, then the reserved M7 tracks
source [file join [file dirname [info script]] m8_strip.tcl]
source [file join [file dirname [info script]] reserve_tracks.tcl]
