# u_loop2 turned so that its pins face the east edge of the core
set position [lsearch -exact $macro_places u_loop2]
set macro_places [lreplace $macro_places [expr {$position + 4}] [expr {$position + 5}] MY east]
