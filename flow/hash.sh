#!/bin/sh
# Content stamp: rewrite STAMP only when the contents of its inputs change, so that make reruns a stage
# on a real change and never on a new date alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
