# ============================================================================
# otdr_shift.sdc    Scan shift mode constraints of release 1.2
# ============================================================================

source [file join [file dirname [info script]] .. constraints otdr_shift.sdc]
source [file join [file dirname [info script]] acc_sat.sdc]
