# gacrux_ec functional mode

set constraint_mode func
source [file join [file dirname [info script]] gacrux_ec_boundary.sdc]
source [file join [file dirname [info script]] gacrux_ec_common.sdc]
