#!/bin/bash
# Proves the netlist of the placement step equal to the RTL with eqcheck.
# Environment: DLT_DESIGN_JSON, DLT_NETLIST, DLT_HINTS, DLT_WORK, DLT_THREADS, PLATFORM_DIR.
set -euo pipefail

here=$(dirname "$(readlink -f "$0")")
mkdir -p "$DLT_WORK"
work=$(readlink -f "$DLT_WORK")
rm -rf "$work/in"
mkdir -p "$work/in"

# RTL sources, include folders and top from design.json
root=$(dirname "$(readlink -f "$DLT_DESIGN_JSON")")
mapfile -t sources < <(python3 -c 'import json,sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$DLT_DESIGN_JSON")
mapfile -t includes < <(python3 -c 'import json,sys; [print("-I"+f) for f in json.load(open(sys.argv[1]))["inc"]]' "$DLT_DESIGN_JSON")

# Slow-corner cell libraries; the SRAMs stay boxes and are compared at their pins
libraries=()
for vt in L R SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)")
  done
done
lib_args=()
for lib in "${libraries[@]}"; do
  lib_args+=(--lib "$lib")
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_64x64; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
  lib_args+=(--lib "$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

# Reference without the scan outputs, which the layout drives
(cd "$root" && gatesyn ref --top dlt "${lib_args[@]}" "${includes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}") > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy without the scan outputs and the tap cells
python3 - "$DLT_NETLIST" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(');') + 2
head, body = text[:head_end], text[head_end:]
ports = [p.strip() for p in head[head.index('(') + 1:-2].split(',')]
ports = [p for p in ports if p != 'scan_out']
head = head[:head.index('(') + 1] + ',\n    '.join(ports) + ');'
body = re.sub(r'^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;', r' wire \1scan_out;', body, flags=re.M)
body = re.sub(r'^\s*TAPCELL_\w+\s+\S+\s*\(\s*\)\s*;\n', '', body, flags=re.M)
open(sys.argv[2], 'w').write(head + body)
PYTHON

cp -r "$DLT_HINTS" "$work/in/hints"

quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$DLT_THREADS|" "$here/job.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence not proved (exit $status)" >&2
  exit 1
fi
