#!/bin/sh
# ==============================================================================
# keyfile.sh                    Content key of a build stage's inputs
# ==============================================================================
# keyfile.sh KEY FILE..  rewrites KEY only when the digest of the named files
# and of $KEY_EXTRA changes, so make reruns a stage on content, not on dates.

set -e

key=$1
shift

mkdir -p "$(dirname "$key")"

digest=$( {
    printf '%s\n' "$KEY_EXTRA"
    for file in "$@"; do
        printf '== %s\n' "$file"
        cat "$file"
    done
} | sha256sum | cut -d' ' -f1)

if [ -f "$key" ] && [ "$(cat "$key")" = "$digest" ]; then
    exit 0
fi

echo "$digest" > "$key"
echo "keyfile: $key changed"
