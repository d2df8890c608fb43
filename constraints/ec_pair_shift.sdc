# ec_pair scan shift mode

set constraint_mode shift
source [file join [file dirname [info script]] ec_pair_boundary.sdc]
source [file join [file dirname [info script]] ec_pair_common.sdc]
