#!/bin/sh
# usage: tools/equiv.sh NAME NETLIST HINTS
set -eu

name=$1
netlist=$2
hints=$3
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-5400}
memory=${EQUIV_MEMORY_GB:-32}
file_list=${FILE_LIST:-rtl/files.f}
crc_slots=${CRC_SLOTS:-1}

# WORKING FOLDER
# eqcheck refuses paths through symbolic links (build may be one) and inputs
# in its own folder, so it runs in the resolved folder with the inputs in in/.
mkdir -p build/equiv/$name
work=$(realpath build/equiv/$name)
rm -rf "$work/in" "$work"/eqcheck.work.* "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# LIBRARIES
# The slow corner that synthesis reads, cells first and memories last.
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

# REFERENCE
# The RTL ties scan_out low and the layout stitches it to the chains, so the
# port leaves the reference and the netlist copy alike.
gatesyn ref --top llx_port -G CRC_SLOTS=$crc_slots $(for lib in $libs; do printf ' --lib %s' $lib; done) \
    --remove-port scan_out --threads $threads --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" -f $file_list > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST AND HINTS
python3 scripts/equiv_ports.py "$netlist" "$work/in/llx_port.v" --top llx_port --remove scan_out
cp -r "$hints" "$work/in/hints"

# JOB
# Three clocks enter the block (clk_half and clk_quarter are gated from
# clk_link inside), so the pulse rule is off and crossings go unchecked.
# The reference holds x where a read passes the end of a vector or a case
# has no default; synthesis may give these any value, hence dont_care.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/llx_port.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: llx_port"
    echo "verilog_design2_top: llx_port"
    printf "liberty_files: [%s]\n" "$(echo $libs | sed 's/ /, /g')"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk_link, clk_reg, scan_clk]"
    echo "control_rule: off"
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "budget_rss_gb: $memory"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 passes: 1 is a difference and 2 no answer.
cd "$work"
status=0
EQCHECK_VERBOSE=1 eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v '^eqcheck: the search is at work' run.log | tail -20
python3 -c "
import json
report = json.load(open('report.json'))
resources = report['resources']
print(f\"equiv $name: {report['verdict']}, exit $status, {resources['wall_s']:.0f} s, {resources['peak_rss_mb']} MB peak\")
" || echo "equiv $name: exit $status, no report"
exit $status
