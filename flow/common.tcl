# Shared stage setup

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the timing views
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

# Open a checkpoint of an earlier stage
proc open_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  puts "flow: opened $name.odb"
}
