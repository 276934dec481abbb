# Shared parts of the own checks' case runners
# A runner sets repo, suite (its log prefix, as clock_slew), check (the
# script under test) and threads, and sources this file.

fail() {
  echo "${suite}_tests: $*"
  echo "${suite^^}_TESTS FAIL"
  exit 1
}

# Run the check and compare its last line, then look for the reason
missed=0
expect() {
  local name=$1 reason=$2 got=0
  shift 2
  env "$@" openroad -no_init -no_splash -exit -threads "$threads" "$check" > "$work/$name.log" 2>&1 || got=$?
  if [ "$got" -ne 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "${suite^^} FAIL" ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "${suite}_tests: $name failed with '$reason' as expected"
  else
    echo "${suite}_tests: $name gave status $got without '$reason', see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Read --db and --work, check the tools and the database, and empty the work folder
start_on_database() {
  work=$repo/build/${suite}_tests
  database=$repo/build/csce/5_cts.odb
  while [ $# -gt 0 ]; do
    case $1 in
      --db) database=${2:?}; shift 2 ;;
      --work) work=${2:?}; shift 2 ;;
      *) echo "usage: $0 [--db FILE] [--work DIR]"; exit 2 ;;
    esac
  done
  command -v openroad > /dev/null || fail "openroad not found"
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  [ -f "$database" ] || fail "missing $database"
  rm -rf "$work"
  mkdir -p "$work"
}
