#!/usr/bin/env bash
# usage: scripts/stage.sh KEY_FILE [INPUT | NAME=VALUE | out:OUTPUT]... -- COMMAND...
# Runs COMMAND unless the inputs' content and every named value equal those of its last good run and every output exists.
set -euo pipefail

key_file=$1
shift
inputs=()
outputs=()
values=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case $1 in
        out:*) outputs+=("${1#out:}") ;;
        *=*) values+=("$1") ;;
        *) inputs+=("$1") ;;
    esac
    shift
done
[ $# -gt 0 ] || { echo "stage.sh: no command after --" >&2; exit 2; }
shift

# CONTENT KEY
key=$(
    {
        printf '%s\n' "${values[@]+"${values[@]}"}"
        for input in "${inputs[@]+"${inputs[@]}"}"; do
            [ -e "$input" ] || { echo "stage.sh: missing input $input" >&2; exit 2; }
            find -L "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
        done
    } | sha256sum | cut -c1-64
)

complete=1
for output in "${outputs[@]+"${outputs[@]}"}"; do
    [ -e "$output" ] || complete=0
done
if [ $complete = 1 ] && [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
    echo "stage $(basename "$key_file" .key): inputs unchanged, kept"
    exit 0
fi

# RUN
mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
"$@"
echo "$key" > "$key_file"
