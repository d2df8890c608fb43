# ec_pair functional mode

set constraint_mode func
source [file join [file dirname [info script]] ec_pair_boundary.sdc]
source [file join [file dirname [info script]] ec_pair_common.sdc]
