#!/bin/bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: check.sh BUILD NAME MODEL SECONDS pass|ERROR [CONSTANT=VALUE ...]" >&2
  exit 2
fi

build=$1
name=$2
model=$3
limit=$4
expected=$5
shift 5

if ! command -v rumur >/dev/null; then
  echo "$name: rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# variant constants
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i -E "s/^(  $constant: *)[^;]+;/\1$value;/" "$source"
  if ! grep -Eq "^  $constant: *$value;" "$source"; then
    echo "$name: no constant $constant in $model" >&2
    exit 1
  fi
done

rumur --quiet --threads 2 --pack-state off --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s" >&2
  exit 1
fi

if [ "$expected" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    grep -A3 'error trace for' "$build/$name.log" >&2 || true
    echo "$name: FAIL, see $build/$name.log" >&2
    exit 1
  fi
  echo "$name: pass, $states in $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -Fq "$expected" "$build/$name.log"; then
    echo "$name: FAIL, expected the error '$expected', see $build/$name.log" >&2
    exit 1
  fi
  echo "$name: fails as expected ($expected), $states in $seconds s"
fi
