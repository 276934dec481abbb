#!/usr/bin/env bash
# Cases of the repeat check's comparison (scripts/repeat_compare.py):
# good pairs of outputs must pass, and each bad pair must fail with its reason
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
work=build/repeat_tests
rm -rf "$work"
mkdir -p "$work/first" "$work/second"
command -v python3 > /dev/null || { echo "repeat_tests: python3 not found"; echo "REPEAT_TESTS FAIL"; exit 1; }

# Write the same outputs in both folders: a binary file and a SPEF
head -c 100000 /dev/urandom > "$work/first/6_cts.odb"
printf '*SPEF "ieee 1481-1999"\n*DESIGN "csce"\n*DATE "09:23:02 Monday December 28, 2026"\n*D_NET n1 0.5\n*END\n' > "$work/first/csce_ss.spef"
cp "$work/first/6_cts.odb" "$work/first/csce_ss.spef" "$work/second/"

missed=0
run() {
  local name=$1 want=$2 reason=$3 got=0
  shift 3
  python3 scripts/repeat_compare.py "$name" "$work/first" "$work/second" "$@" > "$work/$name.log" 2>&1 || got=$?
  last=$(tail -n 1 "$work/$name.log")
  if { [ "$want" = PASS ] && [ "$got" -eq 0 ] && [ "$last" = "repeat: $name: PASS" ]; } ||
    { [ "$want" = FAIL ] && [ "$got" -ne 0 ] && [[ "$last" == "repeat: $name: FAIL"* ]] && grep -q -- "$reason" "$work/$name.log"; }; then
    echo "repeat_tests: $name gave $want as expected"
  else
    echo "repeat_tests: $name gave status $got, '$last', expected $want ($reason), see $work/$name.log"
    missed=$((missed + 1))
  fi
}

run same PASS "" 6_cts.odb csce_ss.spef
run no_names FAIL "usage"
run missing_second FAIL "6_final.gds missing" 6_cts.odb 6_final.gds

# One byte changed in the middle of the binary file
cp "$work/second/6_cts.odb" "$work/keep.odb"
printf '\x5a' | dd of="$work/second/6_cts.odb" bs=1 seek=50000 conv=notrunc status=none
cmp -s "$work/first/6_cts.odb" "$work/second/6_cts.odb" && printf '\xa5' | dd of="$work/second/6_cts.odb" bs=1 seek=50000 conv=notrunc status=none
run byte_changed FAIL "6_cts.odb differs" 6_cts.odb csce_ss.spef
cp "$work/keep.odb" "$work/second/6_cts.odb"

# One byte more at the end
printf 'x' >> "$work/second/6_cts.odb"
run byte_added FAIL "6_cts.odb differs" 6_cts.odb
cp "$work/keep.odb" "$work/second/6_cts.odb"

# A SPEF that differs only in the time of writing is the same
sed -i 's/09:23:02/11:00:00/' "$work/second/csce_ss.spef"
run spef_date PASS "" csce_ss.spef

# A SPEF that differs in a value is not
sed -i 's/n1 0.5/n1 0.6/' "$work/second/csce_ss.spef"
run spef_value FAIL "csce_ss.spef differs" csce_ss.spef

# A binary file with a line that starts like the SPEF date is compared whole
printf '*DATE "a"\nrest\n' > "$work/first/notes.txt"
printf '*DATE "b"\nrest\n' > "$work/second/notes.txt"
run date_outside_spef FAIL "notes.txt differs" notes.txt

if [ "$missed" -ne 0 ]; then
  echo "repeat_tests: $missed cases missed"
  echo "REPEAT_TESTS FAIL"
  exit 1
fi
echo "REPEAT_TESTS PASS"
