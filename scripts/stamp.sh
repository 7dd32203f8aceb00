#!/bin/bash
# ==========================================================================
# stamp.sh  Content stamp of a flow stage's inputs
# ==========================================================================
# stamp.sh STAMP [FILES..] [-- WORDS..]: the stamp is rewritten only when the
# names, contents or words change, so make reruns a stage on content alone.
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do files+=("$1"); shift; done
[ $# -gt 0 ] && shift
mkdir -p "$(dirname "$stamp")"
{
    for file in "${files[@]}"; do
        if [ ! -f "$file" ]; then echo "stamp: missing input $file" >&2; exit 1; fi
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    printf 'words %s\n' "$*"
} | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
