# BEFORE THE RESIZER
set scripts [file normalize [file dirname [info script]]/../scripts]
source $scripts/port_buffers.tcl
source $scripts/release_density.tcl
