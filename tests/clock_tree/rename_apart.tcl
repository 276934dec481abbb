# Net and cell names that the SPEF reader takes

# Repeat the final stage's renames on the database in memory, so that a
# placed or tree database gives a SPEF whose every net can be read
source [file join [file dirname [info script]] .. .. flow names.tcl]
if {[catch {rename_for_readers rename_apart} message]} {
  puts $message
  exit 1
}
