#!/bin/sh
# ============================================================================
# stage.sh - run a flow stage when its inputs' content changes
# ============================================================================
#
# usage: stage.sh OUTPUT INPUT... -- COMMAND [ARGUMENT...]
#
# The stage reruns when OUTPUT is missing or when the digest of the inputs'
# names and content, and of the command, differs from OUTPUT.hash. Dates are
# never compared.

set -e

output=$1
shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stage.sh: missing input $1" >&2
        exit 1
    fi
    inputs="$inputs $1"
    shift
done
if [ "$1" != "--" ]; then
    echo "stage.sh: no command after --" >&2
    exit 1
fi
shift

digest=$( { for file in $inputs; do echo "$file"; sha256sum < "$file"; done; echo "$*"; } | sha256sum | cut -d' ' -f1 )
stamp=$output.hash
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage.sh: $output is up to date"
    exit 0
fi

# The old output goes first, so that a command that writes none fails
# below instead of leaving the last run's output stamped as this one's
rm -f "$stamp" "$output"
mkdir -p "$(dirname "$output")"
"$@"
if [ ! -f "$output" ]; then
    echo "stage.sh: $* did not write $output" >&2
    exit 1
fi
echo "$digest" > "$stamp"
