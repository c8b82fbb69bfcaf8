# Slice constraints with one exception that names no port

source [file join [file dirname [info script]] ../../constraints/ipp_slice/func.sdc]
set_false_path -to [get_ports no_such_port]
