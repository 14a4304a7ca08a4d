#!/bin/bash
# Manifest of a hand-off folder: handoff_manifest.sh FOLDER REVISION DATABASE
set -euo pipefail
cd "$1"
revision=$2
database=$3

openroad_version=$(openroad -version | tr -d " ")
klayout_version=$(klayout -v)

views=(
    "ouray_mer.gds|layout, streamed from the final database|all|$klayout_version (flow's GDS step)"
    "ouray_mer.v|gate netlist with antenna diodes, no supply pins|all|OpenROAD $openroad_version write_verilog"
    "ouray_mer.lef|abstract LEF, occupied layers bloated|all|OpenROAD $openroad_version write_abstract_lef"
    "ouray_mer_scan.txt|scan chains, scan_in to scan_out|shift|OpenROAD $openroad_version (handoff_block.tcl)"
)
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    views+=("ouray_mer_$corner.spef|parasitics of every net|$corner|OpenROAD $openroad_version extract_parasitics (OpenRCX)")
    views+=("ouray_mer_$corner.lib|Liberty timing model, functional mode|$corner, func|OpenROAD $openroad_version write_timing_model")
done
for mode in func shift; do
    views+=("ouray_mer_$mode.sdc|constraints with port budgets on leaf clock pins|$mode|OpenROAD $openroad_version write_sdc")
done

echo "ouray_mer, revision $revision, from $database"
echo
printf '%-28s %-50s %-20s %s\n' file content "corner, mode" "written by"
for view in "${views[@]}"; do
    IFS='|' read -r file content scope tool <<< "$view"
    if [ ! -s "$file" ]; then
        echo "handoff_manifest: $file is missing or empty" >&2
        exit 1
    fi
    printf '%-28s %-50s %-20s %s\n' "$file" "$content" "$scope" "$tool"
done
