# u_queue_loop's macro taken out of the database, as a layout that lost a macro would be
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_queue_loop[./]} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 1} {
  error "case: $removed macros of u_queue_loop removed"
}
