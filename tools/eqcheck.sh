#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh: eqcheck proof of a synthesized netlist against the RTL
# ============================================================================

# tools/eqcheck.sh NETLIST FOLDER SOURCES...
set -u -o pipefail

fail() {
  echo "FAIL  $*"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 3 ] || fail "usage: tools/eqcheck.sh NETLIST FOLDER SOURCES..."
netlist=$1
folder=$2
shift 2
sources=("$@")
tools=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
budget=${BUDGET:-3600}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
start=$(date +%s)

for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
for path in "$netlist" "${sources[@]}"; do
  [ -f "$path" ] || fail "missing $path"
done
netlist=$(realpath "$netlist")

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs in in/.
mkdir -p "$folder"
folder=$(realpath "$folder")
mkdir -p "$folder/in" "$folder/out"
rm -f "$folder/out/"*

libs=$platform/lib/NLDM
liberty=()
for vt in LVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    liberty+=("$libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  liberty+=("$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
liberty+=("$libs/fakeram_256x64.lib" "$libs/fakeregfile_128x64.lib")
for path in "${liberty[@]}"; do
  [ -f "$path" ] || fail "missing $path"
done

# ----------------------------------------------------------------------------
# Stages of synthesis
# ----------------------------------------------------------------------------

# Synthesis runs again only when the sources or its script change.
stamp=$(cat "${sources[@]}" "$tools/synth.tcl" "$tools/eqcheck_synth.tcl" | sha256sum)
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
# Reference and job
# ----------------------------------------------------------------------------

gatesyn ref --top taranto_dsa $(printf -- '--lib %s ' "${liberty[@]}") \
  -I "$(dirname "$(realpath "${sources[0]}")")" -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" \
  "${sources[@]}" > "$folder/out/ref.log" 2>&1 || fail "the reference was not written, see $folder/out/ref.log"
grep -q '^stop' "$folder/in/findings.txt" && fail "the reference stopped, see $folder/in/findings.txt"
grep -q '^z' "$folder/in/findings.txt" && fail "the reference holds z, see $folder/in/findings.txt"

# An x of the RTL (a read past the end of a table) may take any value.
golden_x=free
grep -q -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt" && golden_x=dont_care

cp "$netlist" "$folder/in/netlist.v"
list=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@LIBERTY@|[${list%, }]|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$tools/eqcheck_job.yaml" > "$folder/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

proof_start=$(date +%s)
(cd "$folder" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$folder/out/run.log" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$folder/out/run.log" | tail -1 | cut -c1-200)
echo "eqcheck exit $status, proof $(( $(date +%s) - proof_start )) s of $(( $(date +%s) - start )) s:" \
  "${verdict:-no verdict, see $folder/out/run.log}"

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
if [ $status -eq 0 ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL  see $folder/out/run.log"
echo "0 passed, 1 failed"
exit 1
