# The base's script

source [file join [file dirname [file dirname [info script]]] scutum_spgemm scan.tcl]
