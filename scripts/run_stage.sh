#!/usr/bin/env bash
# Run a flow stage when its inputs change
#
# usage: run_stage.sh NAME STAMP INPUT... -- COMMAND...
# The stamp holds the SHA-256 of the inputs' names and contents. Include the
# previous stage's stamp among the inputs so that a change travels down. An
# input FILE@Section,Section counts only those sections of a settings file.
# A section starts at a line '# Section', for one of the stage names below,
# and ends at the next one.
# Beside the stamp, NAME.odb.sha256 holds the SHA-256 of each database that
# the stage wrote under the work folder above the stamp's folder, by its path
# from there, so that the records of two builds show the first stage whose
# databases differ.
set -euo pipefail

name=$1
stamp=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "run_stage: $name has no command" >&2
  exit 2
fi
shift

# Print the part of an input that counts
content() {
  local file=${1%%@*}
  if [ "$file" = "$1" ]; then
    cat "$file"
    return
  fi
  local sections=${1#*@}
  awk -v sections="$sections" '
    BEGIN { n = split(sections, wanted, ","); for (i = 1; i <= n; i++) keep["# " wanted[i]] = 1 }
    /^# (Design|Views|Synthesis|Floorplan|Placement|Clock tree|Routing|Detailed routing|ECO|GDS|Fix|Hold)$/ { inside = ($0 in keep); found += inside }
    inside { print }
    END { if (found != n) { print "run_stage: sections missing in " FILENAME > "/dev/stderr"; exit 1 } }
  ' "$file"
}

# Hash names and contents; a missing input stops here
for input in "${inputs[@]}"; do
  if [ ! -f "${input%%@*}" ]; then
    echo "[$name] missing input ${input%%@*}" >&2
    exit 1
  fi
done
hash=$(for input in "${inputs[@]}"; do
  printf '%s %s\n' "$input" "$(content "$input" | sha256sum | cut -d' ' -f1)"
done | sha256sum | cut -d' ' -f1)

databases=${stamp%.sha256}.odb.sha256
work=$(dirname "$(dirname "$stamp")")

# Print the database record
show_databases() {
  if [ -s "$databases" ]; then
    while read -r sum path; do
      echo "[$name] database SHA-256 $sum $path"
    done < "$databases"
  else
    echo "[$name] no database written"
  fi
}

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "[$name] inputs unchanged, skipped"
  if [ -f "$databases" ]; then
    show_databases
  fi
  exit 0
fi

# Run, then record the hash only on success
echo "[$name] running: $*"
rm -f "$stamp" "$databases"
mkdir -p "$work"
marker=$(mktemp "$work/.run_stage.XXXXXX")
trap 'rm -f "$marker"' EXIT
start=$(date +%s)
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"

# Hash the databases written since the start
(cd "$work" && find . -name '*.odb' -type f -newer "$(basename "$marker")" | sed 's|^\./||' | LC_ALL=C sort |
  while read -r path; do sha256sum "$path"; done) > "$databases.tmp"
mv "$databases.tmp" "$databases"
show_databases
echo "[$name] done in $(( $(date +%s) - start )) s"
