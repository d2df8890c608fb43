# gacrux_ec scan shift mode

set constraint_mode shift
source [file join [file dirname [info script]] gacrux_ec_boundary.sdc]
source [file join [file dirname [info script]] gacrux_ec_common.sdc]
