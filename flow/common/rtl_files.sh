#!/bin/bash
# ============================================================================
# rtl_files.sh
# Lists the RTL files under one top module
# ============================================================================
# usage: rtl_files.sh RTL_DIR TOP
set -euo pipefail

rtl_dir=$1
top=$2

declare -A file_of
packages=()
for file in "$rtl_dir"/*.sv; do
  while read -r name; do
    file_of[$name]=$file
  done < <(sed -nE 's/^\s*module\s+(\w+).*/\1/p' "$file")
  if grep -qE '^\s*package\s' "$file"; then
    packages+=("$file")
  fi
done

# walk the instances from the top
declare -A seen
queue=("$top")
files=()
while ((${#queue[@]})); do
  module=${queue[0]}
  queue=("${queue[@]:1}")
  [[ -n ${seen[$module]:-} ]] && continue
  seen[$module]=1
  file=${file_of[$module]:-}
  [[ -z $file ]] && continue
  files+=("$file")
  while read -r child; do
    queue+=("$child")
  done < <(grep -oE '^\s*\w+\s+(#|\w+\s*\()' "$file" | awk '{print $1}' | sort -u)
done

if [[ -z ${seen[$top]:-} || ${#files[@]} -eq 0 ]]; then
  echo "rtl_files.sh: no module $top in $rtl_dir" >&2
  exit 1
fi

printf '%s\n' "${packages[@]}" "${files[@]}" | awk '!done[$0]++'
