#!/bin/sh
# Threshold mix of a netlist, by cell name suffix; fails at 32% SLVT and above.
grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_(SL|L|R) ' "$1" | awk '
  { n = split($1, part, "_"); vt = part[n]; count[vt]++; total++ }
  END {
    printf "cells %d  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%\n", total,
      100 * count["L"] / total, 100 * count["R"] / total, 100 * count["SL"] / total
    if (count["SL"] >= 0.32 * total) { print "SLVT share at or over 32%"; exit 1 }
  }'
