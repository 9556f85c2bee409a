# Cells of each unit in a netlist of path-named cells

# Count each cell under its unit, the engines together
/^  [A-Za-z0-9_]+ .*\($/ && $1 != "wire" {
  name = $2
  sub(/^\\/, "", name)
  parts = split(name, level, ".")
  unit = "(top)"
  if (parts > 1) {
    unit = level[1]
  }
  if (level[1] ~ /^g_engine/ && parts > 3) {
    unit = "engine." level[3]
  } else if (level[1] ~ /^g_engine/) {
    unit = "engine"
  }
  gsub(/\[[0-9]+\]/, "", unit)
  cells[unit]++
  total++
  if ($1 ~ /^DFF/) {
    registers[unit]++
    all_registers++
  }
  if ($1 ~ /_SL$/) {
    slvt++
  }
}

# Print the units, largest first, then the totals
END {
  printf "%-24s %9s %9s\n", "unit", "cells", "registers"
  for (unit in cells) {
    printf "%-24s %9d %9d\n", unit, cells[unit], registers[unit] | "sort -k2 -n -r"
  }
  close("sort -k2 -n -r")
  printf "%-24s %9d %9d\n", "all", total, all_registers
  printf "SLVT cells %d of %d (%.1f%%)\n", slvt, total, 100 * slvt / total
}
