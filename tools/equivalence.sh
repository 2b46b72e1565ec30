#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh
# eqcheck of a netlist against the RTL
# ==============================================================================
# Settings from tools.mk: TOP, SOURCES, NETLIST, STAGES, OUT, THREADS,
# PLATFORM_DIR. eqcheck refuses paths through links and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
set -euo pipefail

libs=$PLATFORM_DIR/lib/NLDM
mkdir -p "$OUT"
out=$(realpath "$OUT")
rm -rf "$out/in"
mkdir -p "$out/in"

liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
            "$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
            "$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
            "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64; do
  liberty+=("$libs/$macro.lib")
done

# Reference of the RTL, the netlist and the synthesis stages as hints
lib_words=()
for file in "${liberty[@]}"; do
  lib_words+=(--lib "$file")
done
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so they leave both sides; shift is checked by its own simulation.
# shellcheck disable=SC2086
gatesyn ref --top "$TOP" "${lib_words[@]}" -o "$out/in/reference.v" --remove-port scan_out \
  --findings "$out/in/reference.found" $SOURCES > "$out/reference.log" 2>&1
python3 - "$NETLIST" "$out/in/netlist.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module \S+\s*\((.*?)\);", text, re.S)
ports = ", ".join(p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out")
text = text[:header.start(1)] + ports + text[header.end(1):]
text = re.sub(r"^(\s*)output (\[15:0\] )?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
cp -r "$STAGES" "$out/in/stages"

# Scan enable held low: the scan flip-flops then load D as the RTL's registers
# do. Where the reference holds an x (an unset value of the RTL), the netlist
# may take any value there.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)[[:space:]]" "$out/in/reference.found"; then
  golden_x=dont_care
fi
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  printf "'%s', " "${liberty[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "eqcheck exit status $status"
exit $status
