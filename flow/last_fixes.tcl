# Last fixes on the routed database

# Move cells whose pin access breaks a rule that the router does not check
# Sign-off's DRC found V0.M1.AUX.3 at (39.61, 81.95) um, where the router's M1 joins the A2 pin of this cell
# off the width of the cell's V0. The site to its west is fill, so the cell moves one site west and its nets
# are routed again from new access points.
set moves {
  {u_ingest_a._2939_ -54 0}
}
foreach move $moves {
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
