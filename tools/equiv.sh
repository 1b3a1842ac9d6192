#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
#   tools/equiv.sh FILE_LIST NETLIST FOLDER THREADS
set -euo pipefail

file_list=$1
netlist=$2
folder=$3
threads=$4

# The checker refuses inputs behind a symbolic link or in its own folder
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference from $file_list"
sources=$(grep -v '^\s*\(#\|//\|$\)' "$file_list")
gatesyn ref --top spume_msd $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $sources > "$folder/reference.log" 2>&1

# Take the scan outputs off a copy of the netlist
echo "equiv: candidate $netlist"
python3 scripts/remove_ports.py "$netlist" "$folder/in/net.v" scan_out

# Compare with scan held off
# The lockup latches have no partner in the RTL, so registers are matched freely (mode settled).
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: spume_msd"
    echo "verilog_design2_top: spume_msd"
    printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "mode: settled"
    echo "clock: [core_clk, fabric_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$folder/job.yaml"

echo "equiv: proving in $folder"
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -1
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $folder/run.log"
    exit 1
fi
echo "equiv: PASS"
