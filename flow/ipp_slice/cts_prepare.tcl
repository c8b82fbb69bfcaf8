# Clock tree preparation

set hooks [file dirname [info script]]
source $hooks/cts_port_registers.tcl
source $hooks/cts_sram_detach.tcl
