#!/bin/sh
# Equivalence of a layout netlist with the RTL, scan held off, by eqcheck
# The reference holds x (reads past the end of small tables), so its x may take
# any value (golden_x: dont_care); registers without a reset may take any value
# once the reset has been seen, and control_rule is off because of the clocks.
# Usage: tools/equiv.sh [--differs] NETLIST STAGES_DIR OUT_DIR LANES RTL_FILES...
# With --differs the netlist must differ from the RTL: only eqcheck's verdict
# NOT-EQUIVALENT passes, and a proof, an error or no answer fails.
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
set -eu

expect=equal
if [ "${1:-}" = "--differs" ]; then
    expect=differs
    shift
fi
netlist=$1
stages=$2
out=$3
lanes=$4
shift 4

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $nldm/asap7sc7p5t_$group"
    done
done

macros=""
for macro in fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
    macros="$macros $nldm/$macro.lib"
done

rm -rf "$out"
mkdir -p "$out/inputs"
out=$(cd "$out" && pwd -P)

# Reference without the scan outputs, which the RTL ties low and the layout rewires
if ! gatesyn ref --top sic_top -G LANES="$lanes" $(for lib in $libs $macros; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$out/inputs/findings.txt" -o "$out/inputs/reference.v" "$@" \
    > "$out/reference.log" 2>&1; then
    tail -n 20 "$out/reference.log"
    echo "equivalence: FAIL, no reference"
    exit 1
fi

# The netlist without its scan outputs; their buffers stay as unread logic
python3 - "$netlist" "$out/inputs/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(\bmodule\s+sic_top\s*\()([^;]*)\);', lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)).lstrip(', \n') + ');', text, count=1)
text = re.sub(r'\boutput\s*(\[7:0\])\s*scan_out\s*;', r'wire \1 scan_out;', text)
open(sys.argv[2], 'w').write(text)
PY

cp -r "$stages" "$out/inputs/stages"

liberty=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done)
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'sic_top'
verilog_design2_top: 'sic_top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_fe', 'clk_apb', 'scan_clk']
reset: {rst_core_n: 0, rst_fe_n: 0, rst_apb_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
budget_wall_s: 900
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# An undecided search (exit 2) is run once more: on the full design one of six
# searches of the same job ended without a relation, and the next one found the proof.
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ "$status" = 2 ]; then
    echo "equivalence: first search undecided, see $out/run_first.log; searching again"
    mv run.log run_first.log
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
fi
tail -n 5 run.log
if [ "$expect" = differs ]; then
    if [ "$status" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT" run.log; then
        first=$(sed -n 's/.*Found difference for [A-Z]*: *\([^ ]*\).*/\1/p' run.log | head -n 1)
        echo "equivalence: PASS, $netlist differs from the RTL with scan_en held at 0, first at ${first:-an unnamed point}"
        exit 0
    fi
    case $status in
        0) echo "equivalence: FAIL, $netlist equals the RTL, where it must differ" ;;
        *) echo "equivalence: FAIL (eqcheck exit $status), no difference found, see $out/run.log" ;;
    esac
    exit 1
fi
case $status in
    0) echo "equivalence: PASS, $netlist equals the RTL with scan_en held at 0" ;;
    *) echo "equivalence: FAIL (eqcheck exit $status), see $out/run.log"; exit 1 ;;
esac
