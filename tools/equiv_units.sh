#!/bin/sh
# usage: tools/equiv_units.sh NAME NETLIST [UNIT [MODULE_FILE]]
set -eu

name=$1
netlist=$2
only=${3:-}
module_file=${4:-}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_UNIT_WALL_S:-900}
top_wall=${EQUIV_TOP_WALL_S:-$wall}
top_reset=${EQUIV_TOP_RESET:-}
top_reset_cycles=${EQUIV_TOP_RESET_CYCLES:-8}
keep=${EQUIV_KEEP:+--keep}
memory=${EQUIV_MEMORY_GB:-8}
file_list=${FILE_LIST:-rtl/files.f}
crc_slots=${CRC_SLOTS:-1}
top=llx_port
clocks="clk_link clk_reg scan_clk"
plan_script="python3 scripts/equiv_units.py"

# WORKING FOLDER
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each proof runs in a resolved folder with its inputs in in/.
mkdir -p build/equiv/$name
work=$(realpath build/equiv/$name)
rm -rf "$work"/*
summary=$work/summary.txt
: > "$summary"

# LIBRARIES
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)"
    for family in INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz)"
    done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64; do
    libs="$libs $lib_dir/$macro.lib"
done
lib_flags=$(for lib in $libs; do printf ' --lib %s' $lib; done)

# NETLIST
# A module file replaces the unit's module in a copy of the netlist.
if [ -n "$module_file" ]; then
    $plan_script replace "$netlist" "$module_file" "$work/netlist.v"
else
    cp "$netlist" "$work/netlist.v"
fi

# RTL TOP WITH THE UNITS AS BOXES
# The boxes' pins give the top's constants and drivers, and their comments
# the parameters of each unit.
modules=$($plan_script modules "$work/netlist.v" --top $top)
mkdir -p "$work/analysis/probes"
gatesyn ref --top $top -G CRC_SLOTS=$crc_slots $lib_flags \
    $(for module in $modules; do printf ' --blackbox %s' $module; done) --boxes-by-parameters \
    --threads $threads --json "$work/analysis/boxed.json" -o "$work/analysis/boxed.v" \
    -f $file_list > "$work/analysis/boxed.log" 2>&1 || {
    tail -20 "$work/analysis/boxed.log"; echo "FAIL set-up: no reference of the top with boxes"; exit 1; }

# UNIT PROBES
# The reference of each RTL unit alone shows the outputs that it ties.
for box in $($plan_script probes --boxed-json "$work/analysis/boxed.json" --out "$work/analysis/probes"); do
    gatesyn ref --top probe $lib_flags --threads $threads --json "$work/analysis/probes/$box.json" \
        -o "$work/analysis/probes/$box.v" -f $file_list "$work/analysis/probes/$box.sv" \
        > "$work/analysis/probes/$box.log" 2>&1 || {
        tail -20 "$work/analysis/probes/$box.log"; echo "FAIL set-up: no reference of $box"; exit 1; }
done

# WRAPPERS AND SHELLS
$plan_script plan --netlist "$work/netlist.v" --top $top --boxed-json "$work/analysis/boxed.json" \
    --probes "$work/analysis/probes" --liberty $libs --clock $clocks --hold scan_en=0 $keep \
    --out "$work/plan" > "$work/plan.txt" || { cat "$work/plan.txt"; echo "FAIL set-up: no wrappers"; exit 1; }

# JOB
# As for the whole block: free registers, x of the RTL as don't care, kit
# clock gates as enables. The pulse rule is off where several clocks enter.
write_job() {
    folder=$1
    top_name=$2
    clock_list=$3
    held=$4
    budget=${5:-$wall}
    reset=${6:-}
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: $top_name"
        echo "verilog_design2_top: $top_name"
        printf "liberty_files: [%s]\n" "$(echo $libs | sed 's/ /, /g')"
        echo "mode: replace"
        echo "golden_x: dont_care"
        echo "coarse_cells: true"
        echo "clock: [$(echo $clock_list | sed 's/ /, /g')]"
        [ $(echo $clock_list | wc -w) -gt 1 ] && echo "control_rule: off"
        echo "clock_gates: as_enables"
        [ -n "$held" ] && echo "constants: {$held}"
        [ -n "$reset" ] && echo "reset: {$reset}" && echo "reset_cycles: $top_reset_cycles"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "budget_rss_gb: $memory"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
    } > "$folder/job.yaml"
}

# PROOF
# Only exit 0 with a report passes; a difference (1), no answer (2), a crash,
# a time-out or a missing report fails the unit.
prove() {
    label=$1
    folder=$2
    budget=${3:-$wall}
    status=0
    (cd "$folder" && EQCHECK_VERBOSE=1 timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1 < /dev/null) || status=$?
    python3 - "$label" "$status" "$folder/report.json" >> "$summary" <<'EOF'
import json, sys
label, status, path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
verdicts = {0: "equivalent", 1: "differs", 2: "no answer", 124: "timed out"}
try:
    report = json.load(open(path))
    counted, resources = report["counted"], report["resources"]
    figures = (f"{counted['outputs_compared']} outputs and {counted['box_pins_compared']} box pins, "
               f"{resources['wall_s']:.0f} s, {resources['peak_rss_mb']} MB peak")
except (OSError, ValueError, KeyError):
    report, figures = None, "no report"
word = "PASS" if status == 0 and report is not None else "FAIL"
print(f"{word} {label}: {verdicts.get(status, 'crashed')} (exit {status}), {figures}")
EOF
    tail -1 "$summary"
}

# UNITS
while read -r instance module state reason; do
    [ "$instance" = top ] && continue
    [ -n "$only" ] && [ "$instance" != "$only" ] && continue
    echo "$instance ($module) $state $reason"
    if [ "$state" = "kept:" ]; then
        echo "KEPT $instance: in the proof of the top" | tee -a "$summary"
        continue
    fi
    if [ "$state" != "ready:" ]; then
        echo "FAIL $instance: not proved, $reason" | tee -a "$summary"
        continue
    fi
    folder=$work/$instance
    mkdir -p "$folder/in"
    gatesyn ref --top unit_wrapper $lib_flags --threads $threads --findings "$folder/in/ref.findings" \
        -o "$folder/in/ref.v" -f $file_list "$work/plan/$instance/golden.sv" > "$folder/ref.log" 2>&1 < /dev/null || {
        echo "FAIL $instance: no reference, $(tail -1 "$folder/ref.log")" | tee -a "$summary"
        continue
    }
    cp "$work/plan/$instance/candidate.v" "$folder/in/candidate.v"
    write_job "$folder" unit_wrapper "$(cat "$work/plan/$instance/clocks.txt")" "$(cat "$work/plan/$instance/held.txt")"
    prove "$instance" "$folder"
done < "$work/plan.txt"

# TOP WIRING
# The top against the RTL top with every unit as a box on both sides, or
# once for each group of kept units with those units as they are.
if [ -z "$only" ] || [ "$only" = top ]; then
    grep '^top ' "$work/plan.txt" | while read -r _ proof top_plan; do
        folder=$work/$proof
        label="top wiring"
        case "$top_plan" in
            *kept) group=${top_plan##*boxes, }; label="top wiring with ${group% kept}" ;;
        esac
        mkdir -p "$folder/in"
        echo "$label: $top_plan"
        box_modules=$(cat "$work/plan/$proof/boxes.txt")
        { $plan_script sources $file_list $(cat "$work/plan/$proof/shelled.txt"); echo "$work/plan/$proof/shells.sv"; } > "$folder/files.f"
        if [ "${top_plan%%:*}" != ready ]; then
            echo "FAIL $label: not proved, ${top_plan#problem }" | tee -a "$summary"
        elif gatesyn ref --top $top -G CRC_SLOTS=$crc_slots $lib_flags \
            $(for box in $box_modules; do printf ' --blackbox %s' $box; done) --threads $threads \
            --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" -f "$folder/files.f" > "$folder/ref.log" 2>&1 < /dev/null; then
            cp "$work/plan/$proof/candidate.v" "$folder/in/candidate.v"
            write_job "$folder" $top "$clocks" "scan_en: 0" $top_wall "$top_reset"
            prove "$label" "$folder" $top_wall
        else
            echo "FAIL $label: no reference, $(tail -1 "$folder/ref.log")" | tee -a "$summary"
        fi
    done
fi

# VERDICT
failed=$(grep -c '^FAIL' "$summary" || true)
passed=$(grep -c '^PASS' "$summary" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
