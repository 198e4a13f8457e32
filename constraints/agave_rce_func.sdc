# Agave-RCE functional mode

set ::rce_mode func
source [file join [file dirname [info script]] agave_rce_flow.sdc]
