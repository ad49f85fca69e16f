#!/bin/sh
# Prove a netlist equal to the RTL with eqcheck
# Words: work folder, netlist, hints folder (- for none), scan (yes or no), LANES (- for the
# RTL's default), threads, RTL files in order.
set -eu
work=$1 netlist=$2 hints=$3 scan=$4 lanes=$5 threads=$6
shift 6

synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Liberty of every Vt at the slow corner, macros last
libs=""
for vt in LVT SLVT RVT; do
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib"

# Reference from the RTL
ref_options="--top tx_ifft --threads $threads"
[ "$lanes" = "-" ] || ref_options="$ref_options -G LANES=$lanes"
[ "$scan" = "yes" ] && ref_options="$ref_options --remove-port scan_out"
ref_libs=""
for lib in $libs; do ref_libs="$ref_libs --lib $lib"; done
$synth ref $ref_options $ref_libs -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
  > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }

# Findings of the reference
# An x of the RTL (an x constant, a read past the end of an array) may take any value in the
# netlist, so those findings turn golden_x to dont_care and are printed with the verdict.
# Three-state nets, latches and a refused reference stop the script.
if grep -E "^(z|latch|stop) " "$work/in/findings.txt"; then
  echo "eqcheck.sh: the reference has findings that the proof cannot take, listed above" >&2
  exit 1
fi
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck.sh: open values of the RTL, taken as don't care:"
  grep -E "^(x|undriven|full_case|parallel_case|warning) " "$work/in/findings.txt"
fi

# Netlist, with the scan outputs taken off
if [ "$scan" = "yes" ]; then
  perl -0pe 's/(module tx_ifft\s*\([^;]*?),\s*scan_out\s*\)/$1)/s; s/^(\s*)output\s+(\[15:0\]\s*)?scan_out\s*;/$1wire $2scan_out;/m' \
    "$netlist" > "$work/in/net.v"
  if grep -q "output.*scan_out" "$work/in/net.v"; then
    echo "eqcheck.sh: scan_out is still a port of the netlist copy" >&2
    exit 1
  fi
else
  cp "$netlist" "$work/in/net.v"
fi

hint_line=""
if [ "$hints" != "-" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

constant_line=""
[ "$scan" = "yes" ] && constant_line="constants: {scan_en: 0}"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tx_ifft'
verilog_design2_top: 'tx_ifft'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
$constant_line
$hint_line
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
$eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -5 run.log
exit $status
