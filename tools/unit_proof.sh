#!/bin/bash
# unit, folder of the sources to prove, work folder, expected verdict; UNIT_PROOF_LIBS and UNIT_PROOF_THREADS from make
set -u
unit=$1
rtl=$2
work=$3
expect=$4
folder=$work/$unit
rm -rf "$folder" && mkdir -p "$folder/inputs" "$folder/logs" || exit 1

# reference from 4.1's sources, with the unit wrapped to take scan_en
python3 tests/unit_equiv/reference.py --unit "$unit" --work "$folder" || exit 1
libs=()
for lib in $UNIT_PROOF_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "reference_$unit" "${libs[@]}" --threads "$UNIT_PROOF_THREADS" -o "$folder/inputs/ref.v" \
  $(cat "$folder/reference_sources.txt") > "$folder/logs/ref.log" 2>&1 || { tail -5 "$folder/logs/ref.log"; exit 1; }

# the unit of the sources synthesized as the block is, with its stages as hints
sources=()
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$rtl/$(basename "$name")")
done
gatesyn --top "$unit" "${libs[@]}" --threads "$UNIT_PROOF_THREADS" --same-polarity --stages "$folder/stages" \
  -o "$folder/inputs/candidate.v" "${sources[@]}" > "$folder/logs/synth.log" 2>&1 \
  || { tail -5 "$folder/logs/synth.log"; exit 1; }

liberty=$(for lib in $UNIT_PROOF_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@UNIT@|$unit|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$(realpath "$folder/stages")|" \
  -e "s|@THREADS@|$UNIT_PROOF_THREADS|" tools/unit_proof_job.yaml > "$folder/inputs/job.yaml" || exit 1

# the checker runs in the real folder, with its inputs one folder below
cd "$(realpath "$folder")" || exit 1
eqcheck --config inputs/job.yaml > logs/eqcheck.out 2>&1
status=$?
verdict=$(grep -h -o 'Verdict: [A-Z-]*' logs/eqcheck.out | tail -1 | cut -d' ' -f2)
echo "unit-proof $unit: ${verdict:-none} (exit $status), expected $expect"
case "$expect:$status" in
  EQUIVALENT:0) exit 0 ;;
  NOT-EQUIVALENT:1) exit 0 ;;
esac
tail -3 logs/eqcheck.out
exit 1
