# ============================================================================
# otdr_func.sdc    Functional mode constraints of release 1.2
# ============================================================================

source [file join [file dirname [info script]] .. constraints otdr_func.sdc]
source [file join [file dirname [info script]] acc_sat.sdc]
