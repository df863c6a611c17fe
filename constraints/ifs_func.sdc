# Functional mode
set ifs_mode func
source [file join [file dirname [info script]] ifs_common.sdc]
