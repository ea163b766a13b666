#!/bin/bash
set -u

out=build/tb/mutants
threads=${THREADS:-4}
test "$threads" -le 4 || threads=4
period=${BENCH_PERIOD:-1.111}
all="preferred_way_dropped"

# MUTANTS
describe() {
  case $1 in
    preferred_way_dropped) echo "way choice without the preference for ways other than the head close candidate's" ;;
  esac
}

# Each mutant runs only the runs whose steps are aimed at it
runs_of() {
  case $1 in
    preferred_way_dropped) echo "throughput" ;;
  esac
}

# The edit must change its file, so a mutant never runs as the unchanged RTL
mutate() {
  local dir=$1 file expression
  case $2 in
    preferred_way_dropped)
      file=rcc_lookup.sv
      expression='s/^ *preferred_way = free_way & ~\(close_head_valid \? \(4\x27b0001 << close_head_way\) : 4\x27b0000\);\n//m' ;;
    *)
      echo "unknown mutant $2"; return 1 ;;
  esac
  cp $dir/rtl/$file $dir/original.sv
  perl -0pi -e "$expression" $dir/rtl/$file
  if cmp -s $dir/rtl/$file $dir/original.sv; then
    echo "mutant $2 does not apply to $file"; return 1
  fi
  diff -u $dir/original.sv $dir/rtl/$file > $dir/mutant.diff
  return 0
}

# BUILD AND RUNS
mkdir -p $out
summary=$out/summary.txt
: > $summary
survivors=0
for name in ${@:-$all}; do
  test -n "$(runs_of $name)" || { echo "mutant $name has no runs"; exit 1; }
  dir=$out/$name
  rm -rf $dir
  mkdir -p $dir/rtl
  rtl=""
  for file in $BENCH_RTL; do
    case $file in
      rtl/*) cp $file $dir/rtl/ && rtl="$rtl $dir/rtl/$(basename $file)" ;;
      *) rtl="$rtl $file" ;;
    esac
  done
  mutate $dir $name || exit 1
  verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --top-module rcc_tb -Mdir $dir/obj -o Vrcc_tb $rtl $BENCH_FILES > $dir/build.log 2>&1 \
    || { tail -20 $dir/build.log; echo "mutant $name does not build"; exit 1; }

  failed=""
  first_error=""
  for run in $(runs_of $name); do
    args="+test=$(echo $run | sed 's/,/ +/g')"
    log=$dir/$(echo $run | tr ',=' '._').log
    $dir/obj/Vrcc_tb $args +period_ns=$period > $log 2>&1
    if grep -E '^BENCH ' $log | tail -n 1 | grep -q '^BENCH PASS$' && ! grep -Eq 'BENCH FAIL|^ERROR|%Error' $log; then
      :
    else
      failed="$failed $run"
      test -n "$first_error" || first_error="$run: $(grep -m 1 -E '^ERROR|%Error' $log)"
    fi
  done
  rm -rf $dir/obj
  if [ -z "$failed" ]; then
    verdict="SURVIVED"
    survivors=$((survivors + 1))
  else
    verdict="caught by$failed"
  fi
  printf '%-22s %-82s %s\n' "$name" "$(describe $name)" "$verdict" | tee -a $summary
  test -z "$first_error" || echo "  $first_error" | tee -a $summary
done
test $survivors -eq 0 || { echo "$survivors mutants survived"; exit 1; }
