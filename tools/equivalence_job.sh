#!/usr/bin/env bash
# Equivalence job
set -u

# Table of finished jobs, which fails unless every job passed
# A job that left no result counts as failed.
if [ "$1" = --table ]; then
  table=$2
  shift 2
  for dir in "$@"; do
    cat "$dir/result.tsv" 2>/dev/null || printf '%s\tFAIL\tnone\t-\n' "$dir"
  done > "$table"
  awk -F'\t' '{ printf "equivalence: %-40s %s, exit %s, %s s\n", $1, $2, $3, $4; if ($2 != "PASS") failed++ }
    END { printf "equivalence: %d of %d jobs passed\n", NR - failed, NR; exit (failed > 0 || NR == 0) }' "$table"
  exit
fi

# One job on DIR/in, from a template that the EQUIV_ variables fill
name=$1
dir=$2
template=$3

# Quote the lists for the job file
quoted() {
  local item list=""
  for item in $1; do
    list="$list${list:+, }'$item'"
  done
  echo "$list"
}

# Write the job
# More than one clock needs control_rule off, so crossings between them go unchecked.
control_rule=""
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi
sed -e "s/@TOP@/$EQUIV_TOP/" -e "s|@LIBS@|$(quoted "$EQUIV_LIBS")|" -e "s/@CLOCKS@/$(quoted "$EQUIV_CLOCKS")/" \
  -e "s/@CONTROL_RULE@/$control_rule/" -e "s/@THREADS@/$EQUIV_THREADS/" -e "s/@BUDGET@/$EQUIV_BUDGET_S/" \
  "$template" > "$dir/job.yaml"
rm -f "$dir/result.tsv"

# Run in the real folder, because eqcheck refuses a path through a link and inputs in its own folder
echo "equivalence: $name, eqcheck in $dir, budget $EQUIV_BUDGET_S s"
cd "$(realpath "$dir")" || exit 1
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Only exit 0 passes. Exit 1 is a difference, 2 no answer, and 3 to 5 a refused or failed run.
grep "Verdict\|diagnosis" run.log | sed -e 's/^.*\] //' -e 's/^/equivalence: /' | cut -c1-400
if [ "$status" = 0 ]; then
  verdict=PASS
else
  verdict=FAIL
fi
printf '%s\t%s\t%s\t%s\n' "$name" "$verdict" "$status" "$seconds" > result.tsv
echo "equivalence: $verdict $name, exit $status in $seconds s"
[ "$status" = 0 ]
