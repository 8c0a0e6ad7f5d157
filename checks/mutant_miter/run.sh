#!/bin/bash
# usage: run.sh FOLDER PATCH TOP RTL...
# settings: MITER_FREE, MITER_INVARIANTS, MITER_EXTRA, MITER_PARAMETERS, MITER_WALL
set -uo pipefail
folder=$1
patch_file=$2
top=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
patch_file=$(realpath "$patch_file")
invariants=${MITER_INVARIANTS:+$(realpath "$MITER_INVARIANTS")}
extra=$(for file in ${MITER_EXTRA:-}; do realpath "$file"; done)
rm -rf "$folder"
mkdir -p "$folder/original/rtl" "$folder/mutant/rtl"
cp "$@" "$folder/original/rtl/"
cp "$@" "$folder/mutant/rtl/"
cd "$folder" || exit 1
export TMPDIR=/tmp

# the two copies
patch -s -d mutant -p1 < "$patch_file" || exit 1
if diff -q -r original mutant > /dev/null; then
  echo "$patch_file changes nothing"
  exit 1
fi
for copy in original mutant; do
  sources="$here/clock_gate.sv $here/sram_macro.sv $extra"
  for file in "$@"; do
    [ "$(basename "$file")" = ble_clock_gate.sv ] || sources="$sources $copy/rtl/$(basename "$file")"
  done
  name=gold
  [ $copy = mutant ] && name=gate
  MITER_TOP=$top MITER_SOURCES="$sources" MITER_NAME=$name MITER_OUTPUT=$copy.il \
    yosys -q -l $copy.log -y "$here/unit.py" || { tail -20 $copy.log; exit 1; }
done

# miter, with new internal names numbered clear of those that the two copies keep
MITER_GOLD=original.il MITER_GATE=mutant.il MITER_RESET=rst_n MITER_INVARIANTS="$invariants" \
  MITER_OUTPUT=miter.il yosys --autoidx 1000000000 -q -l miter.log -y "$here/miter.py" || { tail -20 miter.log; exit 1; }
grep '^MITER' miter.log

# unbounded proof
cat > proof.sby <<EOF
[options]
mode prove
timeout ${MITER_WALL:-1800}

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
EOF
start=$(date +%s)
sby -f proof.sby > proof.log 2>&1
status=$?
result=$(grep -o 'DONE (.*' proof.log | tail -1)
echo "exit $status after $(( $(date +%s) - start )) s: ${result:-no result}" > verdict.txt
if [ -f proof/engine_0/trace.vcd ]; then
  step=$(grep -o 'Checking assertions in step [0-9]*' proof.log | tail -1 | grep -o '[0-9]*$')
  python3 "$here/trace.py" proof/engine_0/trace.vcd "${step:-unknown}" >> verdict.txt 2>&1
fi
cat verdict.txt
