#!/bin/sh
# Equivalence check of a layout netlist against the RTL
# Usage: tools/eqcheck.sh FILELIST STAGES NETLIST WORKDIR THREADS LIBS...
set -e
file_list=$1; stages=$2; netlist=$3; work=$4; threads=$5
shift 5
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

echo "eqcheck: writing the reference without the scan outputs"
lib_args=""
for lib in "$@"; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top ldc $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
    --threads "$threads" -o "$work/in/ref.v" $(grep -v '^ *$' "$file_list")

echo "eqcheck: copying the netlist without the scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(module\s+ldc\s*\()([^;]*)\)', lambda m: m.group(1) + ','.join(p for p in m.group(2).split(',') if p.strip() != 'scan_out') + ')', text, count=1)
text = re.sub(r'\boutput\s+(\[15:0\]\s+)?scan_out\s*;', r'wire \1scan_out;', text)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

libs=$(printf "'%s', " "$@" | sed 's/, $//')
sed -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$threads|" "$(dirname "$0")/eqcheck.yaml.in" > "$work/job.yaml"

echo "eqcheck: proving the netlist equal to the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status"
exit $status
