#!/bin/bash
# ============================================================================
# digest.sh
# Rewrites a stage's input digest only when it changes
# ============================================================================
# usage: digest.sh DIGEST_FILE FILE... [-- SETTING...]
set -euo pipefail

target=$1
shift
files=()
while (($#)) && [[ $1 != -- ]]; do
  files+=("$1")
  shift
done
[[ ${1:-} == -- ]] && shift

mkdir -p "$(dirname "$target")"
fresh=$(mktemp "$target.XXXXXX")
{
  sha256sum "${files[@]}"
  printf 'setting %s\n' "$@"
} > "$fresh"

# make compares times, so an unchanged digest keeps its old time
if cmp -s "$fresh" "$target"; then
  rm -f "$fresh"
else
  mv "$fresh" "$target"
fi
