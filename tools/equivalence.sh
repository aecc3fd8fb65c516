#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# Usage: equivalence.sh WORK_DIR NETLIST STAGES_DIR LANES RTL_FILES...
set -euo pipefail

work=$1
netlist=$2
stages=$3
lanes=$4
shift 4

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libs+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses links and inputs in its own folder, so the inputs are
# copied one folder below a real working folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top moers_dms -G "LANES=$lanes" "${lib_args[@]}" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'moers_dms'
verilog_design2_top: 'moers_dms'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, smp_clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: pass" ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL"; exit 1 ;;
    *) echo "equivalence: FAIL, no answer (exit $status)"; exit 1 ;;
esac
