#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

folder=$1
level=${folder%%/*}
stage=$2
output=$3
shift 3
[ "$1" = "--" ] || { echo "usage: flow/stage.sh FOLDER STAGE OUTPUT -- INPUT... -- COMMAND..." >&2; exit 2; }
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

out=build/$folder
mkdir -p "$out"
stamp=$out/$stage.hash
log=$out/$stage.log

# Hash the content of the inputs and the command
for input in "${inputs[@]}"; do
  [ -e "$input" ] || { echo "stage: $folder $stage is missing its input $input" >&2; exit 1; }
done
hash=$( { sha256sum "${inputs[@]}"; echo "$*"; } | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $folder $stage is up to date"
  exit 0
fi

# Run the stage and keep its log
echo "stage: $folder $stage running, log in $log"
rm -f "$stamp"
start=$SECONDS
if ! LEVEL=$level OUT=$out TMPDIR=/tmp "$@" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "stage: $folder $stage FAILED after $((SECONDS - start)) s"
  exit 1
fi
[ -e "$output" ] || { tail -n 20 "$log"; echo "stage: $folder $stage left no $output"; exit 1; }
echo "$hash" > "$stamp"
echo "$folder $stage $((SECONDS - start))" >> "$out/stage_times.txt"
echo "stage: $folder $stage done in $((SECONDS - start)) s"
