# Agave-RCE scan shift mode

set ::rce_mode shift
source [file join [file dirname [info script]] agave_rce_flow.sdc]
