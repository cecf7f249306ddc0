#!/usr/bin/env bash
# Content-stamped flow stage

set -eo pipefail

name=$1
inputs=$2
outputs=$3
command=$4
stamp_dir=${STAMP_DIR:-build/stamps}
stamp=$stamp_dir/$name.sha256

# Digest the inputs
for file in $inputs; do
    if [[ ! -f $file ]]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done
digest=$( { sha256sum $inputs; echo "$command"; } | sha256sum | cut -d' ' -f1 )

# Skip the stage while its outputs exist and its input contents and command are unchanged.
# Dates are never compared, so a build folder restored beside a fresh checkout is trusted.
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    complete=1
    for file in $outputs; do
        [[ -f $file ]] || complete=0
    done
    if (( complete )); then
        echo "$name: inputs unchanged, skipped"
        exit 0
    fi
fi

# Run it
mkdir -p "$stamp_dir"
rm -f "$stamp"
echo "$name: running"
start=$SECONDS
bash -eo pipefail -c "$command"
for file in $outputs; do
    if [[ ! -f $file ]]; then
        echo "$name: the stage did not write $file" >&2
        exit 1
    fi
done
echo "$digest" > "$stamp"
echo "$name: done in $((SECONDS - start)) s"
