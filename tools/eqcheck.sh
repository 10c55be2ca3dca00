#!/bin/bash
# ============================================================================
# eqcheck.sh  Prove a netlist equal to the RTL
# ============================================================================
#
# Settings come from tools.mk. eqcheck refuses links in its paths and inputs
# in its own folder, so it runs in the resolved build folder with the inputs
# one level below.

set -euo pipefail

root=$(pwd)
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# Libraries
libs=()
for vt in $SYNTH_VT; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        libs+=($PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*)
    done
done
macros=($PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib)

# Reference
ref_options=()
for setting in $SYNTH_PARAMS; do
    ref_options+=(-G "$setting")
done
constants=""
if [ "$EQUIV_SCAN" = 1 ]; then
    ref_options+=(--remove-port scan_out)
    constants="scan_en: 0"
fi
$SYNTH ref --top "$SYNTH_TOP" "${ref_options[@]}" \
    $(printf -- '--lib %s ' "${libs[@]}" "${macros[@]}") \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $SYNTH_RTL > "$work/ref.log" 2>&1

# Netlist, with scan_out turned into a wire where the chains are stitched
if [ "$EQUIV_SCAN" = 1 ]; then
    python3 - "$EQUIV_NETLIST" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
else
    cp "$EQUIV_NETLIST" "$work/in/net.v"
fi

# An x that the reference keeps (a read past the end of an array, say) may
# take any value in the netlist, so such findings call for dont_care.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "reference holds x, job uses golden_x: dont_care"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"
fi

# Hints
hints=""
if [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$work/in/stages"
    hints="'in/stages'"
fi

# Job
lib_list=$(printf "'%s', " "${libs[@]}" "${macros[@]}")
sed -e "s|@TOP@|$SYNTH_TOP|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$SYNTH_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" \
    "$root/tools/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s, log in $work/run.log"
tail -5 run.log
exit $status
