#!/bin/sh
# usage: stamp.sh STAMP FILE... [-- WORD...]
# Writes the hash of the files' contents and of the words into STAMP, and leaves STAMP untouched when the hash is
# unchanged, so that make redoes a stage only when the content of its inputs changes.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp: missing input $1" >&2
      exit 1
    fi
    printf '%s ' "$1"
    sha256sum < "$1"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
    printf '%s\n' "$@"
  fi
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
