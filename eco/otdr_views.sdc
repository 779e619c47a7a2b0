# ============================================================================
# otdr_views.sdc    Constraints for the timing views of release 1.2
# ============================================================================

source [file join [file dirname [info script]] .. constraints otdr_views.sdc]
source [file join [file dirname [info script]] acc_sat.sdc]
