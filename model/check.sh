#!/bin/sh
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the counterexample that the configuration must produce.
set -u

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}
mkdir -p "$out"
source_file=$out/$name.m
cp "$model" "$source_file"

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: FAIL, rumur is not installed (apt-get install rumur)"
  exit 1
fi

if ! rumur --threads 1 --output "$out/$name.c" "$source_file" >"$out/$name.gen.log" 2>&1; then
  echo "$name: FAIL, rumur could not translate the model (see $out/$name.gen.log)"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
  echo "$name: FAIL, the checker did not compile (see $out/$name.cc.log)"
  exit 1
fi

start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$out/$name" >"$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within ${MODEL_TIMEOUT:-300} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states states in $seconds s"
    exit 0
  fi
  reason=$(grep -A 2 "error trace for the error" "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  echo "$name: FAIL, ${reason:-exit status $status} (see $out/$name.log)"
  exit 1
fi

if [ "$status" -eq 1 ] && grep -A 2 "error trace for the error" "$out/$name.log" | grep -qF "$expect"; then
  echo "$name: expected counterexample, $expect ($states states in $seconds s, trace in $out/$name.log)"
  exit 0
fi
echo "$name: FAIL, expected the counterexample \"$expect\" but got exit status $status (see $out/$name.log)"
exit 1
