# Cell counts and areas from a flat cell usage report: all cells, logic cells (buffers, ties,
# macros and blocks aside), and the groups left out.
$3 ~ /^sg13g2_|^RM_IHPSG13_|^wrp_/ && $1 ~ /^[0-9]+$/ {
  count = $1
  area = ($2 ~ /^[0-9.]+$/) ? $2 : 0
  if ($3 ~ /^sg13g2_buf_/) group = "buffers"
  else if ($3 ~ /^sg13g2_tie/) group = "ties"
  else if ($3 ~ /^RM_IHPSG13_/) group = "macros"
  else if ($3 ~ /^wrp_/) group = "blocks"
  else group = "logic"
  cells[group] += count
  areas[group] += area
  if ($3 ~ /^sg13g2_s?df/) { cells["registers"] += count; areas["registers"] += area }
  if (group != "macros" && group != "blocks") { cells["standard"] += count; areas["standard"] += area }
}
END {
  printf "%-10s %8s %14s\n", "group", "cells", "area_um2"
  split("logic registers buffers ties standard macros blocks", order, " ")
  for (i = 1; i <= 7; i++)
    printf "%-10s %8d %14.1f\n", order[i], cells[order[i]], areas[order[i]]
}
