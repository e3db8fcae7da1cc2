#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL

set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real output folder
# with every input copied one folder below.
out=$(realpath -m "$OUT")
inputs=$out/inputs
rm -rf "$inputs" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$inputs"

# Libraries of the cells, the macros and the hardened blocks
liberty=$(echo 'source flow/asap7.tcl; puts [concat $cell_libs(SS) $macro_libs]' | tclsh)
liberty="$liberty $BLOCK_LIBS"
lib_flags=()
for lib in $liberty; do
  lib_flags+=(--lib "$(realpath "$lib")")
done
parameter_flags=()
for parameter in $PARAMETERS; do
  parameter_flags+=(-G "$parameter")
done

# Reference from the RTL without its scan outputs, which the RTL ties low
echo "equivalence of $LEVEL: writing the reference"
gatesyn ref --top "$LEVEL" "${lib_flags[@]}" "${parameter_flags[@]}" --threads "$THREADS" \
  --remove-port scan_out --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL > "$out/reference.log" 2>&1 \
  || { tail -20 "$out/reference.log"; exit 1; }
echo "findings of the reference by kind:"
awk '{print $1}' "$inputs/findings.txt" | sort | uniq -c

# Copy of the netlist whose scan outputs are inner wires, as they are absent from the reference
echo "equivalence of $LEVEL: taking the scan outputs off $NETLIST"
python3 - "$NETLIST" "$inputs/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, header = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
if not header:
    text, header = re.subn(r"\(\s*scan_out\s*,", "(", text, count=1)
if not header:
    text, header = re.subn(r"\bscan_out\s*,\s*", "", text, count=1)
text, declaration = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if not (header and declaration):
    sys.exit("scan_out is not a port of the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$STAGES" "$inputs/stages"

# Job
quoted=$(for lib in $liberty; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@LEVEL@|$LEVEL|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@BUDGET@|$BUDGET|" -e "s|@THREADS@|$THREADS|" \
  tools/equivalence.yaml > "$out/job.yaml"

# Proof
# Only exit 0 is a proof; 2 (no answer) can hide a real difference and fails too.
echo "equivalence of $LEVEL: proving, at most $BUDGET s"
cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence of $LEVEL: FAILED (exit $status), see $out/run.log"
  exit 1
fi
echo "equivalence of $LEVEL: passed"
