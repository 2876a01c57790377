#!/usr/bin/env bash
# ECO source copy
set -eu

top=$(cd "$(dirname "$0")/.." && pwd)
out=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the sources that a patch may change
cp -r "$top/rtl" "$top/tb" "$work/"

# Apply the patches in name order
for patch in "$top"/eco/*.patch; do
  [ -f "$patch" ] || continue
  echo "eco-src: applying ${patch#"$top"/}" >&2
  patch -s -p1 -d "$work" --no-backup-if-mismatch < "$patch"
done

# Rewrite only the files whose content changed, so the others keep their dates
mkdir -p "$out"
rsync -rc --delete "$work/" "$out/"
