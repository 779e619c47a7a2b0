#!/bin/sh
# ============================================================================
# eqcheck.sh    Equivalence of the netlists with the RTL
# ============================================================================
#
# tools/eqcheck.sh WORK SYNTH_NETLIST PLACED_NETLIST
# The synthesized netlist is proved against the RTL with the synthesis stages
# as hints, then the placed netlist against the synthesized one, in capture
# mode. Exit 0 only if both proofs pass. EQUIV_RTL names other RTL sources
# (default rtl/*.sv).

set -eu

root=$(pwd)
platform=${PLATFORM_DIR:?}
top=${FLOW_TOP:?}
mkdir -p "$1"
work=$(cd "$1" && pwd -P)
synth=$(realpath "$2")
placed=$(realpath "$3")
stages=$(dirname "$synth")/stages

# eqcheck refuses inputs in its own folder and paths through links, so the
# inputs are copied one folder down in the real path.
rm -rf "$work/in"
mkdir -p "$work/in/lib"

libs=""
lib_files=""
for vt in RVT LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123 INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 \
      AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    source_lib=$(ls "$platform/lib/NLDM/asap7sc7p5t_$group.lib"* | head -1)
    case $source_lib in
      *.gz) gzip -dc "$source_lib" > "$work/in/lib/$group.lib" ;;
      *)    cp "$source_lib" "$work/in/lib/$group.lib" ;;
    esac
    lib_files="$lib_files $work/in/lib/$group.lib"
    libs="$libs'in/lib/$group.lib', "
  done
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64; do
  cp "$platform/lib/NLDM/$macro.lib" "$work/in/lib/$macro.lib"
  lib_files="$lib_files $work/in/lib/$macro.lib"
  libs="$libs'in/lib/$macro.lib', "
done
libs=${libs%, }
lib_args=$(for lib in $lib_files; do printf ' --lib %s' "$lib"; done)

# Reference of the RTL, and of the synthesized netlist without the scan outputs
cd "$root"
gatesyn ref --top "$top" $lib_args -o "$work/in/rtl_ref.v" \
  --findings "$work/in/rtl_ref.findings" ${EQUIV_RTL:-rtl/*.sv}
gatesyn ref --top "$top" $lib_args -o "$work/in/synth_ref.v" \
  --findings "$work/in/synth_ref.findings" --remove-port scan_out "$synth"

# The scan outputs of the placed netlist become inner wires.
cp "$synth" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"
python3 - "$placed" "$work/in/placed.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(module\s+\w+\s*\()([^;]*)\);', lambda m: m.group(1) + ','.join(
    p for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');', text, count=1)
text = re.sub(r'^(\s*)output\s+(\[7:0\]\s+scan_out\s*;)', r'\1wire \2', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
PYTHON

job() {
  sed -e "s|@GOLDEN@|$2|g" -e "s|@CANDIDATE@|$3|g" -e "s|@TOP@|$top|g" \
      -e "s|@LIBS@|$libs|" -e "s|@HINTS@|$4|" -e "s|@NAME@|$1|g" \
      "$root/tools/eqcheck/job.yaml" > "$work/$1.yaml"
  (cd "$work" && eqcheck --config "$1.yaml")
}

job rtl_synth rtl_ref.v synth.v "'in/stages'"
job synth_placed synth_ref.v placed.v ""
