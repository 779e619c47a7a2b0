# ============================================================================
# remove_spare_cluster.tcl    Deliberate test bug: one spare cluster removed
# ============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Every cell of the named cluster goes, with its tie nets. Spares are
# dont_touch, which the database enforces, so the mark is cleared first.
set cluster $::env(FAULT_CLUSTER)
foreach suffix {lo hi} {
  set net [$block findNet ${cluster}_$suffix]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match "${cluster}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach suffix {lo hi} {
  set net [$block findNet ${cluster}_$suffix]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  error "no cell of cluster $cluster"
}
puts "removed $removed cells of cluster $cluster"

write_db $::env(FAULT_DB)
