#!/bin/bash
# ==============================================================================
# prove_equal.sh: eqcheck of a layout netlist against the RTL
# ==============================================================================
# usage: prove_equal.sh NETLIST SYNTH_DIR WORK THREADS
set -euo pipefail

netlist=$(realpath "$1")
synth=$(realpath "$2")
threads=$4
top=amo_proxy

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with every input one level below.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cd "$work"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The layout's repair may add SLVT cells, so all three sets are read.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram7_64x256 fakeram_256x64 fakeram7_256x32; do
    libs+=("$lib_dir/$macro.lib")
done

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The scan chains exist only in the layout, so scan_out becomes an inner wire
# that nothing reads, in the reference and in a copy of the netlist.
without_scan_out() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+amo_proxy\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
declared = re.search(r"^\s*wire(\s*\[\d+:\d+\])?\s+scan_out\s*;", text, re.M)
wire = "" if declared else r"\1wire\2 scan_out;"
text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", wire, text, flags=re.M)
if count != 1:
    sys.exit(f"prove_equal: no output scan_out in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
EOF
}

without_scan_out "$synth/reference.v" in/ref.v
cp "$synth/reference.v.boxes" in/ref.v.boxes
without_scan_out "$netlist" in/net.v
cp -r "$synth/stages" in/stages

# The netlist must agree with the RTL whatever value an x of the RTL takes.
# An x that reaches a register or an output can then fail the proof or leave
# it without an answer, so the findings that name one are shown first.
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$synth/reference.findings"; then
    echo "prove_equal: the RTL leaves these values open:"
    grep -E "^(x|undriven|full_case|parallel_case) " "$synth/reference.findings"
fi

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > job.yaml

# Only exit 0 is a proof. A real fault can also end as 2, with no answer.
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "prove_equal: $(basename "$netlist") is equal to the RTL" ;;
    1) echo "prove_equal: not equal, see $work/out" >&2 ;;
    2) echo "prove_equal: no answer within the budget, see $work/out" >&2 ;;
    *) echo "prove_equal: eqcheck could not run (exit $status), see $work/out" >&2 ;;
esac
exit $status
