# ==============================================================================
# post_global_place.tcl : steps between global and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] macro_face.tcl]
source [file join [file dirname [info script]] bank_registers.tcl]
release_bank_registers
source [file join [file dirname [info script]] scan_stitch.tcl]
