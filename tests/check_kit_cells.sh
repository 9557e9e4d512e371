#!/bin/sh
# Fails when a kit cell name appears in Verilog outside rtl/ihp and rtl/sky130.
# Usage: tests/check_kit_cells.sh [FILE_OR_FOLDER ...]   (default: rtl)

pattern='(sg13g2_|RM_IHPSG13_|sky130_)[A-Za-z0-9_]*'
found=0

if [ $# -eq 0 ]; then
    set -- rtl
fi

files=$(find "$@" -type f \( -name '*.v' -o -name '*.sv' -o -name '*.vh' -o -name '*.svh' \) | sort)
if [ -z "$files" ]; then
    echo "check_kit_cells: no Verilog found in $*" >&2
    exit 2
fi

for file in $files; do
    case "/$file" in
        */rtl/ihp/*|*/rtl/sky130/*)
            continue
            ;;
    esac
    if grep -nE "$pattern" "$file" >/dev/null; then
        grep -nE "$pattern" "$file" | sed "s|^|$file:|"
        found=1
    fi
done

if [ $found -ne 0 ]; then
    echo "check_kit_cells: FAIL, kit cells outside the wrapper folders"
    exit 1
fi
echo "check_kit_cells: PASS, $(echo "$files" | wc -l) files"
