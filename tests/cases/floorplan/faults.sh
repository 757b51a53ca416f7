#!/usr/bin/env bash
# Bad inputs that the floorplan check must fail on, made from the placed bank:
# a data macro turned by 90 degrees, and a request pin moved to the north edge.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
placed=${1:-$root/build/flow_bank/tywyn_bank_placed.def}
work=$root/build/flow_bank/faults
mkdir -p "$work"
if [ ! -f "$placed" ]; then
  echo "no placed bank at $placed"
  echo "0 passed, 1 failed"
  exit 1
fi

sed -E 's/^( *- u_data\.g_way\\\[0\\\]\.u_data\.u_macro fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \) )FN ;/\1E ;/' \
  "$placed" > "$work/rotated_macro.def"
awk '/^DIEAREA/ { top = $8 }
     /^ *- req_valid \+ NET/ { pin = 1 }
     pin && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ [0-9]+ \) N/, "( 40716 " (top - 96) " ) S"); pin = 0 }
     { print }' "$placed" > "$work/moved_pin.def"

passed=0
failed=0
expect_failure() {
  local name=$1 rule=$2
  if cmp -s "$placed" "$work/$name.def"; then
    echo "FAIL $name: the fault was not written into the DEF"
    failed=$((failed + 1))
    return
  fi
  make -s -C "$root" -f flow/bank.mk bank-check CHECK_DEF="$work/$name.def" BANK_DIR="$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $rule:" "$work/$name.log"; then
    echo "PASS $name: the check failed on rule $rule"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check did not fail on rule $rule"
    failed=$((failed + 1))
  fi
}

expect_failure rotated_macro data_orientation
expect_failure moved_pin pins
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
