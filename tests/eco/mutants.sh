#!/bin/bash
# Usage: tests/eco/mutants.sh SOURCE BUILD [PATCHES]
set -u

source_dir=${1:-}
build_dir=${2:-}
repository=$(cd "$(dirname "$0")/../.." && pwd)
patch_dir=${3:-$repository/eco/n1_mutants}
jobs=${JOBS:-4}
run_seconds=${RUN_SECONDS:-300}

fail() {
  echo "MUTANTS FAIL: $*"
  exit 1
}

# INPUTS
[ -n "$source_dir" ] && [ -n "$build_dir" ] || fail "usage: $0 SOURCE BUILD [PATCHES]"
for path in rtl tb/mgu_tb.sv tb/models design.json tests/cases; do
  [ -e "$source_dir/$path" ] || fail "$source_dir/$path is missing"
done
for tool in verilator patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
patches=("$patch_dir"/*.patch)
[ -f "${patches[0]}" ] || fail "no patch in $patch_dir"
source_dir=$(cd "$source_dir" && pwd)
mkdir -p "$build_dir/mutants" || fail "cannot create $build_dir/mutants"
build_dir=$(cd "$build_dir" && pwd)/mutants

design=$(cd "$source_dir" && python3 -c 'import json; design = json.load(open("design.json")); \
  print(design["clocks"][0]["period_ns"], " ".join(design["files"]))') || fail "cannot read design.json"
read -r period files <<< "$design"
[ -n "$files" ] || fail "design.json lists no RTL"

# The bench is built as make bench-checks builds it, but without the bound checkers, so that a mutant is caught
# only by what the N1 case sees at the ports. The run must end in a BENCH line of its own; a crash, a time-out or a
# build error is no verdict.
run_case() {
  local tree=$1
  local log=$tree/done.log
  local sources=()
  local status
  local last

  for file in $files; do
    sources+=("$tree/$file")
  done
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module mgu_tb -Mdir "$tree/obj" -o bench "$source_dir/tb/mgu_tb.sv" "${sources[@]}" \
      "$source_dir"/tb/models/*.v > "$tree/build.log" 2>&1; then
    echo "error build failed ($tree/build.log)"
    return
  fi
  (cd "$source_dir" && timeout "$run_seconds" "$tree/obj/bench" +test=done "+period_ns=$period") > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    echo "error exit $status ($log)"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass"
  elif [[ $last == "BENCH FAIL done: "* ]]; then
    echo "fail $(grep -m 1 'BENCH FAIL' "$log")"
  else
    echo "error no verdict ($log)"
  fi
}

copy_rtl() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$source_dir/rtl" "$1/rtl"
}

# UNPATCHED RTL
copy_rtl "$build_dir/clean"
verdict=$(run_case "$build_dir/clean")
[ "$verdict" = "pass" ] || fail "the N1 case does not pass on the unpatched RTL: $verdict"
echo "clean RTL: N1 case passes"

# MUTANTS
caught=0
survived=0
broken=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  tree=$build_dir/$name
  copy_rtl "$tree"
  if ! head -1 "$patch_file" | grep -q 'deliberate test bug'; then
    echo "error $name: first line does not say deliberate test bug"
    broken=$((broken + 1))
    continue
  fi
  if ! (cd "$tree" && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file" > patch.log 2>&1); then
    echo "error $name: patch does not apply ($tree/patch.log)"
    broken=$((broken + 1))
    continue
  fi
  verdict=$(run_case "$tree")
  case $verdict in
    fail*)
      echo "caught $name: ${verdict#fail }"
      caught=$((caught + 1))
      ;;
    pass)
      echo "survived $name"
      survived=$((survived + 1))
      ;;
    *)
      echo "error $name: ${verdict#error }"
      broken=$((broken + 1))
      ;;
  esac
done

total=${#patches[@]}
if [ $caught -eq "$total" ]; then
  echo "MUTANTS PASS $caught of $total caught"
else
  echo "MUTANTS FAIL $caught of $total caught, $survived survived, $broken could not run"
  exit 1
fi
