# Net and cell names that the SPEF reader takes

# Repeat the final stage's two renames on the database in memory, so that a
# placed or tree database gives a SPEF whose every net can be read.
set block [ord::get_db_block]

# Take out each backslash that escapes no bracket, dot or slash
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regexp {\\[^\]\[./]} $name]} {
    set plain [regsub -all {\\([^\]\[./])} $name {\1}]
    if {![$object rename $plain]} {
      puts "rename_apart: cannot rename $name to $plain"
      exit 1
    }
    incr renamed
  }
}
puts "rename_apart: $renamed names without stray backslashes"

# Rename each net that shares a cell's name
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $cells $name]} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      puts "rename_apart: cannot rename net $name to ${name}_net"
      exit 1
    }
    incr renamed
  }
}
puts "rename_apart: $renamed nets renamed apart from cells"
