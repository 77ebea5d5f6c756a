#!/usr/bin/env bash
# Maps a small combinational module onto a restricted set of cells.
# usage: map_patch.sh MODULE.v TOP OUT.v LIBERTY_LIST DONT_USE_LIST
set -euo pipefail
module=$1 top=$2 out=$3 libraries=$4 dont_use=$5
arguments=(--top "$top")
while read -r library; do
  [ -n "$library" ] && arguments+=(--lib "$library")
done < "$libraries"
while read -r cell; do
  [ -n "$cell" ] && arguments+=(--dont-use "$cell")
done < "$dont_use"
exec gatesyn "${arguments[@]}" -o "$out" "$module"
