#!/bin/sh
# stamp.sh STAMP [NAME=VALUE...] -- FILE...
# Rewrites STAMP only when the hash of the values and file contents changes, so
# that make redoes a stage on new content and never on a new date alone.
stamp=$1
shift
values=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  values="$values $1"
  shift
done
shift
for file in "$@"; do
  [ -r "$file" ] || { echo "stamp: cannot read $file" >&2; exit 1; }
done
hash=$( { echo "$values"; for file in "$@"; do echo "== $file"; cat "$file"; done; } | md5sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
