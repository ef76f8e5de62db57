# NETS NAMED LIKE CELLS
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename "${name}_out"
    incr renamed
  }
}
utl::info FLW 966 "Renamed $renamed nets named like cells."
