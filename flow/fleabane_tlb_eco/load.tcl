source [file dirname [info script]]/setup.tcl

# PATCHED LAYOUT
read_def $build/3_splice.def
write_db $build/3_splice.odb
