#!/usr/bin/env bash
# Stamp for make: the SHA-256 of every input, rewritten only when one of them changed
set -euo pipefail

stamp=${1:?usage: content_hash.sh STAMP [--text STRING | FILE | DIRECTORY]...}
shift
mkdir -p "$(dirname "$stamp")"
# a file of its own, since two makes side by side may hash one stamp
fresh=$(mktemp "$stamp.new.XXXXXX")

{
    while [ $# -gt 0 ]; do
        if [ "$1" = --text ]; then
            printf '%s  text\n' "$(printf '%s' "${2:?--text needs a string}" | sha256sum | cut -d' ' -f1)"
            shift 2
            continue
        fi
        if [ -d "$1" ]; then
            find "$1" -type f -print0 | sort -z | xargs -0 sha256sum
        elif [ -f "$1" ]; then
            sha256sum "$1"
        else
            echo "content_hash: input $1 does not exist" >&2
            exit 1
        fi
        shift
    done
} > "$fresh"

if cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
else
    chmod 644 "$fresh"
    mv -f "$fresh" "$stamp"
fi
