# MESH LINKS
# The ECO revision raises the mesh links' input and output delays to 473 ps. The base
# constraints take that budget from MESH_BUDGET, so this file sets it and reads them, and
# every other constraint stays as the base revision has it.
set ::env(MESH_BUDGET) 473
source [file join [file dirname [file normalize [info script]]] .. constraints aex_top.sdc]
