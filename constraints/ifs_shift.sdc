# Scan shift mode
set ifs_mode shift
source [file join [file dirname [info script]] ifs_common.sdc]
