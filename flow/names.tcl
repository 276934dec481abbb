# Names that the SPEF and Verilog readers take

# Rename the objects of the block whose names the readers refuse
# flow/fanout.tcl names its branch nets and buffers after the net that
# they split, with brackets and dots mapped to underscores but the
# escaping backslashes kept (u_sss_slot_present\_0\__tree0_9). The
# parasitics reader stops on such a name in a SPEF (STA-1670, run V1),
# so each backslash that escapes no bracket, dot or slash is removed.
# The tree stage names some buffers and their output nets alike
# (_42999__copy14_skew0), which no Verilog netlist can hold: sign-off's
# reading of V1's netlist stopped on it. Such a net gets the suffix _net.
proc rename_for_readers {prefix} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[regexp {\\[^\]\[./]} $name]} {
      set plain [regsub -all {\\([^\]\[./])} $name {\1}]
      if {![$object rename $plain]} {
        error "$prefix: cannot rename $name to $plain"
      }
      incr renamed
    }
  }
  puts "$prefix: $renamed names without stray backslashes"

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $cells $name]} {
      if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
        error "$prefix: cannot rename net $name to ${name}_net"
      }
      incr renamed
    }
  }
  puts "$prefix: $renamed nets renamed apart from cells"
}
