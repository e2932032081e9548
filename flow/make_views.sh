#!/usr/bin/env bash
# Run-time copies of the SRAM views
set -euo pipefail

out=$1
source_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  # Drop the 0.04 ns input slew limit, which stops repair at the slow corner
  lib=${macro}_TT_1p8V_25C.lib
  sed '/max_transition *: *0\.04 *;/d' "$source_dir/lib/$lib" > "$out/$lib"
  if grep -q 'max_transition *: *0\.04' "$out/$lib"; then
    echo "make_views: slew limit left in $lib" >&2
    exit 1
  fi
  echo "make_views: $lib without the 0.04 ns pin limit"

  # Rename the fast corner's copy, since OpenSTA keeps one library of a name
  fast=${macro}_TT_1p8V_25C_fast.lib
  sed '1s/^library *( *\([A-Za-z0-9_]*\) *)/library (\1_fast)/' "$out/$lib" > "$out/$fast"
  if ! head -1 "$out/$fast" | grep -q '_fast)'; then
    echo "make_views: library line not renamed in $fast" >&2
    exit 1
  fi

  # Give every input an antenna gate area so that the flow protects it
  awk '
    /^ *PIN / { pin = $2 }
    { print }
    /DIRECTION INPUT/ && pin != "" { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
    END { if (added == 0) exit 1; print "make_views: " added " inputs with antenna gate area" > "/dev/stderr" }
  ' "$source_dir/lef/$macro.lef" > "$out/$macro.lef"
done
