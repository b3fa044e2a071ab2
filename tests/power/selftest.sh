#!/usr/bin/env bash
set -eu -o pipefail

cases=tests/cases/power
out=${1:-build/power/selftest}
python=${PYTHON:-/usr/bin/python3}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"

run() {
  PYTHONPATH=flow "$python" flow/power_groups.py --liberty "$liberty" --netlist "$1/netlist.v" \
    --power "$1/instances.tsv" --total "$1/total.txt" --title "Self-test" --out "$1/groups.rst"
}

run "$cases" > "$out/good.log" 2>&1 || { cat "$out/good.log"; echo "power-selftest: FAIL, the good case did not pass"; exit 1; }

while IFS=$'\t' read -r name message; do
  mkdir -p "$out/$name"
  for file in netlist.v instances.tsv total.txt; do
    kind=${file%%.*}
    [ "$kind" = instances ] && kind=table
    if [ -f "$cases/$name.$kind.sed" ]; then
      sed -f "$cases/$name.$kind.sed" "$cases/$file" > "$out/$name/$file"
      if cmp -s "$cases/$file" "$out/$name/$file"; then echo "power-selftest: FAIL, $name.$kind.sed changed nothing"; exit 1; fi
    else
      cp "$cases/$file" "$out/$name/$file"
    fi
  done
  [ "$name" = missing ] && rm "$out/$name/instances.tsv"

  status=0
  run "$out/$name" > "$out/$name/run.log" 2>&1 || status=$?
  if [ $status -ne 1 ] || ! grep -qF "$message" "$out/$name/run.log"; then
    cat "$out/$name/run.log"
    echo "power-selftest: FAIL, case $name ended with exit $status and without '$message'"
    exit 1
  fi
  echo "$name: $(grep -m 1 -F "$message" "$out/$name/run.log")"
done < "$cases/expected.txt"
echo "power-selftest: PASS"
