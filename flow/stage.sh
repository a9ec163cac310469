#!/usr/bin/env bash
# Flow stage runner keyed on input content
set -euo pipefail

design=$1
stage=$2
upstream=$3
output=$4
shift 4
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

# A design name keeps its stamps under build/, and a work folder (a path) keeps them in itself.
if [[ $design == */* ]]; then
    stamps=$design/stamps
    design=$(basename "$design")
else
    stamps=build/$design/stamps
fi
mkdir -p "$stamps"

# Refuse to run without the upstream stage's stamp
if [ -n "$upstream" ] && [ ! -f "$stamps/$upstream.hash" ]; then
    echo "$design $stage: no stamp for $upstream in $stamps" >&2
    exit 1
fi

# Hash the inputs, the settings and the upstream stamp
# A stage is redone when what it reads changes, whatever the file dates say.
hash=$(
    {
        if [ -n "$upstream" ]; then cat "$stamps/$upstream.hash"; fi
        sha256sum "${inputs[@]}"
        echo "${FLOW_SETTINGS:-}"
    } | sha256sum | cut -c1-16
)

# Skip an unchanged stage
if [ -f "$stamps/$stage.hash" ] && [ "$(cat "$stamps/$stage.hash")" = "$hash" ] && [ -e "$output" ]; then
    echo "$design $stage: inputs unchanged ($hash), skipped"
    exit 0
fi

# Run the stage and stamp it only when it succeeds
echo "$design $stage: running ($hash)"
rm -f "$stamps/$stage.hash"
"$@"
if [ ! -e "$output" ]; then
    echo "$design $stage: $output was not written" >&2
    exit 1
fi
echo "$hash" > "$stamps/$stage.hash"
echo "$design $stage: done"
