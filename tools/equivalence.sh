#!/bin/sh
set -eu
netlist=$(realpath "$1")
work=$2
stages=$(realpath "$3")
shift 3
for file do
  set -- "$@" "$(realpath "$file")"
  shift
done

mkdir -p "$work/in"
cd "$(realpath "$work")"
rm -rf in/stages
cp -r "$stages" in/stages

libs=$(ls "$ASAP7_LIB_DIR"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
          "$ASAP7_LIB_DIR"/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
          "$ASAP7_LIB_DIR"/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
macros="$ASAP7_LIB_DIR/fakeram_256x128.lib $ASAP7_LIB_DIR/fakeram_256x64.lib $ASAP7_LIB_DIR/fakeram7_256x32.lib"

# REFERENCE
# The RTL ties scan_out low until the chains are stitched, so both sides drop
# those ports, and scan_enable and test_mode are held at 0.
lib_flags=""
for lib in $libs $macros; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top woodrush_psd $lib_flags --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "$@"

python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(');')
head = re.sub(r'\s*,\s*scan_out\b|\bscan_out\s*,\s*', '', text[:head_end], count=1)
body = re.sub(r'\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;', r'wire \1scan_out;', text[head_end:], count=1)
open(sys.argv[2], 'w').write(head + body)
PY

# JOB
lib_list=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'woodrush_psd'
verilog_design2_top: 'woodrush_psd'
liberty_files: [${lib_list%, }]
mode: replace
coarse_cells: true
golden_x: dont_care
clock: [cap_g5_clk, cap_g4_clk, scan_clk, ring_clk]
control_rule: off
constants: {scan_enable: 0, test_mode: 0}
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 3600
YAML

eqcheck --config job.yaml
