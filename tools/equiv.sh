#!/bin/bash
# usage: tools/equiv.sh synth NETLIST OUT_DIR QUEUE_DEPTH THREADS RTL_FILES..
#        tools/equiv.sh netlist NETLIST OUT_DIR QUEUE_DEPTH THREADS SYNTHESIZED_NETLIST
set -euo pipefail

kind=$1
netlist=$(readlink -f "$2")
out_dir=$3
queue_depth=$4
threads=$5
shift 5
rtl_files=$(for file in "$@"; do readlink -f "$file"; done)
tools_dir=$(dirname "$(readlink -f "$0")")
project=$(dirname "$tools_dir")
cells=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$out_dir"
work=$(readlink -f "$out_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# libraries, slow corner
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls $cells/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libraries+=("$cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46; do
  libraries+=("$cells/$macro.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

parameter=()
if [ "$queue_depth" != default ]; then
  parameter=(-G "QUEUE_DEPTH=$queue_depth")
fi

# reference and netlist
constants=""
hints=""
if [ "$kind" = synth ]; then
  gatesyn ref --top bonito_bpu "${library_flags[@]}" "${parameter[@]}" \
    -o in/reference.v --findings in/findings.txt $rtl_files 2> in/reference.log
  cp "$netlist" in/netlist.v
  cp -r "$(dirname "$netlist")/stages" in/stages
  hints="hints: ['in/stages']"
elif [ "$kind" = netlist ]; then
  # Once the chains are stitched, scan_out carries the chain ends, which the
  # synthesized netlist ties low, so the port is taken off both designs and
  # scan_en is held at 0.
  # A register that an ECO moved into a spare flop takes the spare's name in
  # the reference, a renaming that leaves its function as it is.
  if [ -n "${EQUIV_REGISTER_NAMES:-}" ]; then
    python3 "$tools_dir/remove_port.py" scan_out < $rtl_files | python3 "$tools_dir/rename_registers.py" "$EQUIV_REGISTER_NAMES" > in/reference.v
  else
    python3 "$tools_dir/remove_port.py" scan_out < $rtl_files > in/reference.v
  fi
  echo "/* no boxes beyond the libraries */" > in/reference.v.boxes
  python3 "$tools_dir/remove_port.py" scan_out < "$netlist" > in/netlist.v
  constants="constants: {scan_en: 0}"
else
  echo "equiv.sh: unknown kind $kind"
  exit 4
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CONSTANTS@|$constants|" -e "s|@HINTS@|$hints|" \
  -e "s|@BUDGET@|${EQUIV_BUDGET:-3600}|" -e "s|@THREADS@|$threads|" \
  "$tools_dir/equiv.yaml.in" > job.yaml

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 'Verdict' eqcheck.out || tail -5 eqcheck.out
exit $status
