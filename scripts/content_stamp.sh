#!/usr/bin/env bash
# Rewrites a stamp with the hash of the named files and words, only when it changes
set -euo pipefail

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
fresh=$(
    for item in "$@"; do
        if [ -f "$item" ]; then
            printf 'file %s\n' "$item"
            sha256sum < "$item"
        else
            printf 'word %s\n' "$item"
        fi
    done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$fresh" ]; then
    echo "$fresh" > "$stamp"
    echo "inputs of $(basename "$stamp" .stamp) changed"
fi
