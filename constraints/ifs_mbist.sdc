# Memory BIST mode
set ifs_mode mbist
source [file join [file dirname [info script]] ifs_common.sdc]
