#!/bin/sh
# ============================================================================
# rtl_files.sh : source files of a module and everything under it
# ============================================================================
# Usage: rtl_files.sh MODULE. Relies on one module per file, named after it.

set -eu
todo=$1
found=""
while [ -n "$todo" ]; do
    set -- $todo
    module=$1
    shift
    todo="$*"
    case " $found " in *" $module "*) continue ;; esac
    file=rtl/$module.sv
    if [ ! -f "$file" ]; then
        echo "rtl_files.sh: no $file" >&2
        exit 1
    fi
    found="$found $module"
    below=$(sed -n 's/^[[:space:]]*\(rx_timing_[A-Za-z0-9_]*\)[[:space:]]\{1,\}[#A-Za-z_].*/\1/p' "$file" | sort -u)
    # Unquoted, so that a leaf leaves no lone blank for the loop to read.
    todo=$(echo $todo $below)
done

echo rtl/rx_timing_pkg.sv
for module in $found; do echo rtl/$module.sv; done
