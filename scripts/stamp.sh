#!/usr/bin/env bash
# =============================================================================
# stamp.sh
# Content stamp of a stage's inputs
# =============================================================================
# stamp.sh STAMP [WORD..] -- FILE..
# Writes the words and the sha256 of each file to STAMP, and touches STAMP only
# when that text changes, so make reruns a stage on new content and never on a
# new date alone.
set -euo pipefail

stamp=$1
shift
words=()
while [[ $# -gt 0 && $1 != -- ]]; do
    words+=("$1")
    shift
done
[[ $# -gt 0 ]] && shift

mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT
{
    printf '%s\n' "${words[@]}"
    for file in "$@"; do
        if [[ -f $file ]]; then
            sha256sum "$file"
        else
            echo "missing $file"
        fi
    done
} >"$next"

if ! cmp -s "$next" "$stamp"; then
    mv "$next" "$stamp"
fi
