#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh: eqcheck proofs of the synthesized and placed netlists
# ============================================================================

# tools/eqcheck.sh NETLIST PLACED FOLDER SOURCES...
set -u -o pipefail

fail() {
  echo "FAIL  $*"
  echo "0 passed, 2 failed"
  exit 1
}

[ $# -ge 4 ] || fail "usage: tools/eqcheck.sh NETLIST PLACED FOLDER SOURCES..."
netlist=$1
placed=$2
folder=$3
shift 3
sources=("$@")
tools=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
budget=${BUDGET:-600}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
start=$(date +%s)

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
for path in "$netlist" "$placed" "${sources[@]}"; do
  [ -f "$path" ] || fail "missing $path"
done
netlist=$(realpath "$netlist")
placed=$(realpath "$placed")

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs in in/.
mkdir -p "$folder"
folder=$(realpath "$folder")
mkdir -p "$folder/in" "$folder/out"
rm -rf "$folder/out/"*

# Macro masters and RTL defines of the configuration, as synthesis takes them
export SYNTH_MACROS=${SYNTH_MACROS:-fakeram_256x64 fakeregfile_128x64}
export SYNTH_DEFINES=${SYNTH_DEFINES:-}
defines=()
for define in $SYNTH_DEFINES; do
  defines+=(-D "$define")
done

libs=$platform/lib/NLDM
liberty=()
for vt in LVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    liberty+=("$libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  liberty+=("$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
for macro in $SYNTH_MACROS; do
  liberty+=("$libs/$macro.lib")
done
for path in "${liberty[@]}"; do
  [ -f "$path" ] || fail "missing $path"
done

# ----------------------------------------------------------------------------
# Stages of synthesis
# ----------------------------------------------------------------------------

# Synthesis runs again only when the sources or its script change. Both
# proofs need its stages: without them the placed proof gave no answer,
# having found no relation between the registers.
stamp=$({ cat "${sources[@]}" "$tools/synth.tcl" "$tools/eqcheck_synth.tcl"; [ -z "$SYNTH_DEFINES" ] || echo "$SYNTH_DEFINES $SYNTH_MACROS"; } | sha256sum)
if [ "$(cat "$folder/in/stages.sum" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$folder/in/stages" "$folder/in/stages.sum"
  mkdir -p "$folder/synth"
  PLATFORM_DIR=$platform SYNTH_THREADS=$threads RTL_DIR=$(dirname "$(realpath "${sources[0]}")") \
    SYNTH_SOURCES="${sources[*]}" SYNTH_SDC=$(realpath constraints/func.sdc) \
    SYNTH_REPORTS=$folder/synth SYNTH_NETLIST=$folder/in/synth.v SYNTH_STAGES=$folder/in/stages \
    gatesyn "$tools/eqcheck_synth.tcl" > "$folder/synth/synth.log" 2>&1 \
    || fail "synthesis with stages failed, see $folder/synth/synth.log"
  echo "$stamp" > "$folder/in/stages.sum"
fi
if ! cmp -s "$netlist" "$folder/in/synth.v"; then
  echo "note  $netlist differs from the netlist of the current RTL; its stages guide the proof"
fi

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

# ref.v has every port. ref_func.v lacks scan_out, which the RTL ties low
# and the placed netlist drives from the last flop of each chain.
reference() {
  local out=$1
  shift
  gatesyn ref --top taranto_dsa $(printf -- '--lib %s ' "${liberty[@]}") \
    -I "$(dirname "$(realpath "${sources[0]}")")" "${defines[@]}" -o "$folder/in/$out.v" --findings "$folder/in/$out.findings" \
    "$@" "${sources[@]}" > "$folder/out/$out.log" 2>&1 || fail "$out.v was not written, see $folder/out/$out.log"
  grep -q '^stop' "$folder/in/$out.findings" && fail "$out.v stopped, see $folder/in/$out.findings"
  grep -q '^z' "$folder/in/$out.findings" && fail "$out.v holds z, see $folder/in/$out.findings"
  return 0
}
reference ref
reference ref_func --remove-port scan_out
grep -q 'output .*scan_out;' "$folder/in/ref_func.v" && fail "ref_func.v still has scan_out"

# An x of the RTL (a read past the end of a table) may take any value.
golden_x=free
grep -q -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings" && golden_x=dont_care

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

cp "$netlist" "$folder/in/synth_netlist.v"

# The copy of the layout netlist loses scan_out from its port list, and
# the chain ends stay as plain wires. A spare flop that a metal patch put
# to use takes the name of the register it holds (REGISTERS lists them),
# since the proof pairs registers by name first; the pairing is proved,
# never assumed.
python3 - "$placed" "$folder/in/placed_func.v" "$netlist" "${REGISTERS:-}" << 'EOF' || fail "the functional copy of $placed was not written"
import re
import sys

text = open(sys.argv[1]).read()
if sys.argv[4]:
    reference = open(sys.argv[3]).read()
    for line in open(sys.argv[4]):
        if not line.strip() or line.startswith('#'):
            continue
        flop, register = line.split()
        names = re.findall(r'^\s*\S+\s+\\(' + re.escape(register) + r'\$\S+)\s', reference, re.M)
        if len(names) != 1:
            sys.exit(f'{register}: {len(names)} registers of that name in {sys.argv[3]}')
        text, count = re.subn(r'^(\s*SDF\w+\s+)' + re.escape(flop) + r'(\s)', lambda m: m.group(1) + '\\' + names[0] + ' ' + m.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f'{flop}: {count} flops of that name in {sys.argv[1]}')
        print(f'note  {flop} proved as {names[0]}')
header = re.search(r'^module\s+taranto_dsa\s*\((.*?)\);', text, re.M | re.S)
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('no scan_out port')
ports.remove('scan_out')
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)', r'\1wire\2', text, count=1, flags=re.M)
if count != 1:
    sys.exit('no scan_out declaration')
open(sys.argv[2], 'w').write(text)
EOF

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

list=$(printf "'%s', " "${liberty[@]}")
passed=0
failed=0

# Instances of a netlist
cells() {
  grep -c -E '^\s*[A-Za-z]\S*_ASAP7_75t_\S+\s+\S+\s*\(|^\s*fake(ram|regfile)_\S+\s+\S+\s*\(' "$1"
}

# Figures of a report, or nothing where it is missing or unreadable
figures() {
  python3 - "$1" 2> /dev/null << 'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report['counted']
print('points %d, outputs %d, macro pins %d, registers %d against %d, dropped %d' % (
    report['comparison']['compare_points_compared'], counted['outputs_compared'],
    counted['box_pins_compared'], counted['stores'][1], counted['stores'][0],
    sum(counted['instances_dropped'])))
EOF
}

# prove NAME REFERENCE NETLIST CONSTANTS
prove() {
  local name=$1 reference=$2 design=$3 constants=$4
  mkdir -p "$folder/out/$name"
  sed -e "s|@LIBERTY@|[${list%, }]|" -e "s|@GOLDEN_X@|$golden_x|" \
      -e "s|@REFERENCE@|$reference|g" -e "s|@NETLIST@|$design|" -e "s|@OUT@|out/$name|g" \
      -e "s|@CONSTANTS@|$constants|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
      "$tools/eqcheck_job.yaml" > "$folder/job_$name.yaml"

  local proof_start=$(date +%s)
  (cd "$folder" && timeout $((budget + 300)) eqcheck --config "job_$name.yaml") > "$folder/out/$name/run.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - proof_start ))
  local verdict=$(sed -n 's/.*\(Verdict: [A-Z-]* (exit [0-9]*)\).*/\1/p' "$folder/out/$name/run.log" | tail -1)
  local figures=$(figures "$folder/out/$name/report.json")
  echo "$name: $(cells "$folder/in/$design") cells, eqcheck exit $status in $seconds s," \
    "${verdict:-no verdict}${figures:+; $figures}"

  # Only exit 0 with its verdict is a proof; 2 (no answer) fails like a
  # difference.
  if [ $status -eq 0 ] && [ "$verdict" = "Verdict: EQUIVALENT (exit 0)" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL  $name, see $folder/out/$name/run.log"
  fi
}

prove synth ref synth_netlist.v "{}"
prove layout ref_func placed_func.v "{scan_en: 0, test_mode: 0}"

echo "equivalence took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
