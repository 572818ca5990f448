#!/bin/bash
# check.sh BUILD_DIR NAME MODEL pass|MESSAGE [CONSTANT=VALUE ...]
# MESSAGE is a piece of the error with which a counterexample run must end
set -o pipefail

build=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$build"
source_file="$build/$name.m"
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "$name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source_file"
done

rumur --quiet --deadlock-detection stuck --threads "${MODEL_THREADS:-4}" \
  --output "$build/$name.c" "$source_file" || exit 1
${MODEL_CC:-cc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within ${MODEL_TIMEOUT:-300} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  grep -m1 -A1 'error trace for the error' "$build/$name.log"
  exit 1
fi

# a counterexample run passes when the model fails with the expected message
if [ $status -ne 0 ] && grep -A2 'error trace for the error' "$build/$name.log" | grep -q "$expect"; then
  echo "$name: counterexample found as expected ($expect), $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the counterexample \"$expect\", see $build/$name.log"
exit 1
