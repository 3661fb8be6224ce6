#!/bin/sh
# ===========================================================================
# stamp.sh  -  content hash of a stage's inputs
# ===========================================================================

# Usage: stamp.sh OUT FILE... [-- SETTING...]
# OUT is rewritten only when the hash changes, so make redoes a stage on a
# change of content and never on a new date alone.
set -eu
out=$1
shift

hash=$(
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        if [ -e "$1" ]; then
            sha256sum "$1"
        else
            echo "missing $1"
        fi
        shift
    done
    [ $# -gt 0 ] && shift
    for setting in "$@"; do
        echo "setting $setting"
    done
)
new=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
    echo "$new" > "$out"
fi
