# ec_pair memory BIST mode

set constraint_mode bist
source [file join [file dirname [info script]] ec_pair_boundary.sdc]
source [file join [file dirname [info script]] ec_pair_common.sdc]
