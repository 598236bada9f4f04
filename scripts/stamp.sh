#!/bin/sh
set -eu
stamp=$1
shift
new="$stamp.new"
mkdir -p "$(dirname "$stamp")"
: > "$new"

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    printf 'word %s\n' "$1" >> "$new"
    shift
done
[ $# -gt 0 ] && shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        rm -f "$new"
        exit 1
    fi
    printf 'file %s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file" >> "$new"
done

# An unchanged stamp keeps its date, so that make rebuilds on content and not on dates
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
