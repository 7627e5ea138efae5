#!/usr/bin/env bash
# Own sign-off checks on the final design
# Run from the repository root as: scripts/own/run_all.sh [BUILD_DIR]
set -uo pipefail
build=${1:-build/flow}
final=$build/6_final
grade=build/flow/grade/lib
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macro=RM_IHPSG13_1P_64x64_c2_bm_bist
mkdir -p build/own/logs
failed=()

# Run one check, keep its log and its verdict
check() {
    local name=$1
    shift
    echo "own: $name"
    if "$@" > build/own/logs/$name.log 2>&1; then
        tail -1 build/own/logs/$name.log
    else
        tail -3 build/own/logs/$name.log
        failed+=("$name")
    fi
}

# Clock trunk layers and widths
check clock_trunk scripts/own/clock_trunk.tcl db=$final.odb sdc=constraints/akita_cca_func.sdc \
    lib=$grade/sg13g2_stdcell_typ_1p20V_25C.lib

# Clock tree slew at each mode and corner
for mode in func shift; do
    for corner in slow_1p08V_125C:slow_1p08V_125C:slow typ_1p20V_25C:typ_1p20V_25C:typ fast_1p32V_m40C:fast_1p32V_m55C:fast; do
        IFS=: read -r name sram_name rc <<< "$corner"
        check clock_slew_${mode}_$name scripts/own/clock_slew.tcl db=$final.odb sdc=constraints/akita_cca_$mode.sdc \
            lib=$grade/sg13g2_stdcell_$name.lib lib=$grade/${macro}_$sram_name.lib \
            parasitics=${final}_$rc.spef mode=$mode corner=$name
    done
done

# Scan shift through every chain
check scan_shift scripts/own/scan_shift.py $final.v --top akita_cca \
    --liberty $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --model $sram/verilog/$macro.v --model $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    --clocks clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_apb \
    --set test_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_apb_n=1 \
    --work build/own/scan_shift

# No unknown control output after reset
check four_state scripts/own/four_state.py $final.v --top akita_cca \
    --liberty $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $sram/lib/${macro}_typ_1p20V_25C.lib \
    --model $cells/verilog/sg13g2_stdcell.v --model $cells/verilog/sg13g2_udp.v \
    --model $sram/verilog/$macro.v --model $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v --work build/own/four_state

# Utilization, outline, skew and insertion delay
check floorplan_figures scripts/own/floorplan_figures.tcl db=$final.odb scan_db=$build/2_floorplan.odb sdc=constraints/akita_cca_func.sdc \
    utilization=0.52 tolerance=0.03 \
    corner=slow_1p08V_125C:$grade/sg13g2_stdcell_slow_1p08V_125C.lib,$grade/${macro}_slow_1p08V_125C.lib \
    corner=typ_1p20V_25C:$grade/sg13g2_stdcell_typ_1p20V_25C.lib,$grade/${macro}_typ_1p20V_25C.lib \
    corner=fast_1p32V_m40C:$grade/sg13g2_stdcell_fast_1p32V_m40C.lib,$grade/${macro}_fast_1p32V_m55C.lib \
    parasitics=slow_1p08V_125C:${final}_slow.spef \
    parasitics=typ_1p20V_25C:${final}_typ.spef \
    parasitics=fast_1p32V_m40C:${final}_fast.spef

# No TopMetal2, and its spacing rule where any is drawn
check topmetal2 $PYTHON_EXE scripts/own/topmetal2.py $final.gds

# Hand-off views read back as an integrating level would
check handoff_views $PYTHON_EXE scripts/own/handoff_views.py $build/handoff --grade build/flow/grade --work build/own/handoff_views

# Power by group and unit, on sign-off's windowed power run
run=build/signoff/akita_cca
check power_breakdown scripts/own/power_breakdown.tcl db=$final.odb \
    lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib lib=$sram/lib/${macro}_typ_1p20V_25C.lib \
    sdc=constraints/akita_cca_func.sdc spef=$run/parasitics/typ_1p20V_25C.spef activity=$run/activity/activity.tcl \
    signoff=$run/report.json out=build/own/power_breakdown.txt

echo "own: ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
