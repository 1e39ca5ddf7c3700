# Last fixes on the routed database

# Move cells whose pin access breaks a rule that the router does not check
# The moves belong to one layout, so each outline's settings list its own in last_fix_moves.
foreach move $last_fix_moves {
  lassign $move name dx dy
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: FAIL, no cell $name to move"
    exit 1
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  lappend changed $inst
  puts "eco: moved $name by $dx $dy"
}
check_placement -verbose
