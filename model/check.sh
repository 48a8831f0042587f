#!/bin/sh
# Build and run one model: check.sh EXPECT MODEL NAME [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the run must stop with.
set -eu

expect=$1
model=$2
name=$3
shift 3
build=${BUILD:-../build/model}
mkdir -p "$build"

# model copy with its constants set
source="$build/$name.m"
cp "$model.m" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant:" "$source")" -ne 1 ]; then
    echo "$name: $model.m has no single constant $constant" >&2
    exit 1
  fi
  sed -i "s/^\(  $constant:\).*/\1 $value;/" "$source"
done

rumur --quiet --threads 1 --pack-state off --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1 || true)

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAILED after $seconds s, see $build/$name.log" >&2
    exit 1
  fi
  echo "$name: passed, $explored in $seconds s"
else
  if [ "$status" -eq 0 ]; then
    echo "$name: FAILED, no counterexample for a model built to give one" >&2
    exit 1
  fi
  if ! grep -qF "$expect" "$build/$name.log"; then
    echo "$name: FAILED, stopped for another reason than \"$expect\", see $build/$name.log" >&2
    exit 1
  fi
  echo "$name: counterexample as expected ($expect), $explored in $seconds s"
fi
