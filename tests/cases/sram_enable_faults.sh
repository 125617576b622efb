#!/bin/sh
# Lane netlist whose first reorder bank takes the enable of the first staging bank, so it reads
# at the staging bank's times, mostly words that hold nothing: tests/cases/sram_enable_faults.sh IN OUT
set -eu
enable=$(awk '/fakeram7_64x256 \\u_staging\.g_bank\[0\]\.u_bank\.u_sram /{found=1}
    found && /\.ce_in\(/ {sub(/.*\.ce_in\(/, ""); sub(/\).*/, ""); print; exit}' "$1")
test -n "$enable"
sed "/fakeram7_64x256 \\\\u_reorder\.g_bank\[0\]\.u_bank\.u_sram /,/;/s/\.ce_in([^)]*)/.ce_in($enable)/" "$1" > "$2"
! cmp -s "$1" "$2"
