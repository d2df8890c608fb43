# gacrux_ec memory BIST mode

set constraint_mode bist
source [file join [file dirname [info script]] gacrux_ec_boundary.sdc]
source [file join [file dirname [info script]] gacrux_ec_common.sdc]
